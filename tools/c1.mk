# Stepping C1: the metal-only patch of eco/c1_patch.txt on C0's routed design, in a folder of its own.
# The router works in a scratch design where every other wire is held; scripts/c1_splice.py cuts the
# branches that lead to pins leaving their nets, and splices the new wire into a copy of C0's DEF.

C1_DIR := build/ffa_engine_c1
C1_START := build/ffa_engine_c0
C1_THREADS := 4
C1_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
C1_CELL_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
C1_SPLICE = python3 scripts/c1_splice.py --lef $(C1_LEFS) --cells $(C1_CELL_LEFS) --start $(C1_START)/final.def \
  --patch eco/c1_patch.txt

c1_timed = @mkdir -p $(C1_DIR)/logs $(C1_DIR)/reports $(C1_DIR)/route; start=$$(date +%s); $($(2)); status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(C1_DIR)/logs/times.txt; exit $$status

.PHONY: c1 c1-layout

# Under STEPPING=C1 the top Makefile's own stages name the same folder; only C1's synthesis runs there,
# so this make include's layout rules stand aside.
ifneq ($(STEPPING),C1)

$(C1_DIR)/sums/patch.sum: $(C1_START)/final.def eco/c1_patch.txt flow/c1_route.tcl scripts/c1_splice.py FORCE
	@mkdir -p $(@D)
	@{ echo VT_LIST=$(VT_LIST) C1_THREADS=$(C1_THREADS); sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# prepare, route the new wire in the scratch design, splice
c1_patch_command = $(C1_SPLICE) prepare --output $(C1_DIR)/route/start.def --hold $(C1_DIR)/route/hold.txt \
    > $(C1_DIR)/logs/c1_prepare.log 2>&1 && \
  VT_TAGS="$(VT_TAGS)" START_DEF=$(C1_DIR)/route/start.def PATCH_FILE=eco/c1_patch.txt HOLD_FILE=$(C1_DIR)/route/hold.txt \
    RESULTS_DIR=$(C1_DIR)/route ROUTED_DEF=$(C1_DIR)/route/routed.def THREADS=$(C1_THREADS) \
    laypnr -threads $(C1_THREADS) -no_splash -exit flow/c1_route.tcl > $(C1_DIR)/logs/c1_route.log 2>&1 && \
  $(C1_SPLICE) splice --routed $(C1_DIR)/route/routed.def --output $(C1_DIR)/final.def \
    --report $(C1_DIR)/reports/splice.txt > $(C1_DIR)/logs/c1_splice.log 2>&1; \
  status=$$?; cat $(C1_DIR)/logs/c1_prepare.log; tail -2 $(C1_DIR)/logs/c1_splice.log; test $$status -eq 0

$(C1_DIR)/final.def: $(C1_DIR)/sums/patch.sum
	$(call c1_timed,patch,c1_patch_command)

$(C1_DIR)/sums/finish.sum: $(C1_DIR)/final.def flow/c1_finish.tcl flow/settings.tcl flow/stage.tcl flow/c0.tcl \
    flow/c0_stage.tcl scripts/extract_def.tcl $(C1_START)/constraints/func.sdc tools/handoff_timer.tcl FORCE
	@mkdir -p $(@D)
	@{ echo VT_LIST=$(VT_LIST); sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

c1_finish_command = STEPPING_SETTINGS=flow/c0.tcl STEPPING_STAGE=flow/c0_stage.tcl SDC_DIR=$(C1_START)/constraints \
  TIMER_SETUP=tools/handoff_timer.tcl VT_TAGS="$(VT_TAGS)" RESULTS_DIR=$(C1_DIR) REPORTS_DIR=$(C1_DIR)/reports \
  PATCH_FILE=eco/c1_patch.txt THREADS=$(C1_THREADS) \
  laypnr -threads $(C1_THREADS) -no_splash -exit flow/c1_finish.tcl > $(C1_DIR)/logs/c1_finish.log 2>&1; \
  status=$$?; cat $(C1_DIR)/reports/final_summary.txt; test $$status -eq 0

$(C1_DIR)/final.odb: $(C1_DIR)/sums/finish.sum
	$(call c1_timed,finish,c1_finish_command)

$(C1_DIR)/ffa_engine.gds: private BUILD_DIR = $(C1_DIR)
$(C1_DIR)/ffa_engine.gds: $(C1_DIR)/final.def flow/stream_gds.py
	$(call c1_timed,gds,gds_command)

# the patch's own wires over the cells around it (the other nets' wires left out), in um
C1_PICTURE_AREA := 10 92 50 120
c1_picture_command = python3 scripts/c1_splice.py show --lef $(C1_LEFS) --cells $(C1_CELL_LEFS) \
    --start $(C1_DIR)/final.def --patch eco/c1_patch.txt --output $(C1_DIR)/reports/patch_only.def && \
  QT_QPA_PLATFORM=offscreen VT_TAGS="$(VT_TAGS)" DEF_FILE=$(C1_DIR)/reports/patch_only.def PICTURE_KIND=patch \
  PICTURE_AREA="$(C1_PICTURE_AREA)" IMAGE_FILE=$(C1_DIR)/reports/patch.png \
  openroad -no_splash -exit flow/picture.tcl > $(C1_DIR)/logs/picture_patch.log 2>&1
$(C1_DIR)/reports/patch.png: $(C1_DIR)/final.def flow/picture.tcl scripts/c1_splice.py
	$(call c1_timed,picture,c1_picture_command)

c1-layout: $(C1_DIR)/final.odb $(C1_DIR)/ffa_engine.gds $(C1_DIR)/reports/patch.png
endif

# C0's routed design and C1's synthesis first, each in its own make
c1:
	$(MAKE) --no-print-directory finish gds STEPPING=C0 THREADS=$(THREADS)
	$(MAKE) --no-print-directory synth STEPPING=C1 THREADS=$(THREADS)
	$(MAKE) --no-print-directory c1-layout

# C1 against C0 with the equivalence tool, scan held off and the scan outputs taken off both, as for C0
# against A0. A sweep lists the points left, which must be exactly the registers of eco/c1_registers.txt;
# a second proof, with those registers' data pins cut to free inputs in both netlists, must find the rest
# equal. $(call c1_against_c0,C1_NETLIST,FOLDER,SEARCH,CUT)
C1_REGISTERS = $(shell grep -v '^\#' eco/c1_registers.txt)
c1_against_c0 = rm -rf $(2) && mkdir -p $(2)/in && \
  python3 scripts/drop_outputs.py $(C1_START)/final.v $(2)/in/c0_full.v --port scan_out --tie-cell $(LOCKUP_CELL):Q && \
  python3 scripts/drop_outputs.py $(1) $(2)/in/c1_full.v --port scan_out \
    $(if $(filter %/synth/ffa_engine.v,$(1)),,--tie-cell $(LOCKUP_CELL):Q) && \
  if [ "$(4)" = cut ]; then \
    python3 scripts/cut_registers.py $(2)/in/c0_full.v $(2)/in/c0.v $(foreach name,$(C1_REGISTERS),--register '$(name)') && \
    python3 scripts/cut_registers.py $(2)/in/c1_full.v $(2)/in/c1.v $(foreach name,$(C1_REGISTERS),--register '$(name)'); \
  else mv $(2)/in/c0_full.v $(2)/in/c0.v && mv $(2)/in/c1_full.v $(2)/in/c1.v; fi && \
  rm -f $(2)/in/*_full.v && \
  printf '%s\n' \
    "input_paths: [in/c0.v, in/c1.v]" "verilog_design1_top: ffa_engine" "verilog_design2_top: ffa_engine" \
    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]" \
    "registers: paired" "clock: [clk]" "constants: {scan_en: 0, scan_mode: 0}" $(if $(3),"search: $(3)") \
    "max_reported_differences: 64" "threads: $(C1_THREADS)" "budget_wall_s: 3600" \
    "report_json: report.json" "log_file: eqcheck.log" > $(2)/job.yaml && \
  (cd $(2) && eqcheck --config job.yaml > eqcheck.out 2>&1; echo "exit $$?" >> eqcheck.out)

C1_EQUIV_DIR = $(realpath $(C1_DIR))/equiv_c0
.PHONY: c1-equiv-c0 c1-equiv-c0-fault c1-diff-synth

# C1's routed netlist against C0's: the nine registers differ, every other one is equal
c1-equiv-c0: $(C1_DIR)/final.odb scripts/drop_outputs.py scripts/cut_registers.py scripts/eco_points.py eco/c1_registers.txt
	$(call c1_against_c0,$(C1_DIR)/final.v,$(C1_EQUIV_DIR)/points,points,)
	grep -h 'Verdict' $(C1_EQUIV_DIR)/points/eqcheck.out
	python3 scripts/eco_points.py --report $(C1_EQUIV_DIR)/points/report.json --expect eco/c1_registers.txt
	$(call c1_against_c0,$(C1_DIR)/final.v,$(C1_EQUIV_DIR)/cut,,cut)
	grep -h 'Verdict' $(C1_EQUIV_DIR)/cut/eqcheck.out
	grep -q '^exit 0$$' $(C1_EQUIV_DIR)/cut/eqcheck.out

# a copy of C1's netlist with one more register's data pin tied low, which the sweep must name
C1_EQUIV_FAULT_DIR = $(realpath $(C1_DIR))/equiv_c0_fault
c1-equiv-c0-fault: $(C1_DIR)/final.odb scripts/netlist_fault.py scripts/eco_points.py
	mkdir -p $(C1_EQUIV_FAULT_DIR)
	python3 scripts/netlist_fault.py $(C1_DIR)/final.v $(C1_EQUIV_FAULT_DIR).v \
	  --instance 'u_out.m_axis_tdata[37]$$_DFFE_PP_' --pin D --value "1'b0"
	$(call c1_against_c0,$(C1_EQUIV_FAULT_DIR).v,$(C1_EQUIV_FAULT_DIR),points,)
	if python3 scripts/eco_points.py --report $(C1_EQUIV_FAULT_DIR)/report.json --expect eco/c1_registers.txt \
	  > $(C1_EQUIV_FAULT_DIR)/points.txt; then echo "the comparison passed an extra change"; exit 1; fi
	cat $(C1_EQUIV_FAULT_DIR)/points.txt
	grep -q 'u_out.m_axis_tdata\[37\]$$_DFFE_PP_ differs, which is not listed' $(C1_EQUIV_FAULT_DIR)/points.txt

# C1's synthesized netlist against C0's routed one: the registers that the patch must change
c1-diff-synth: $(C1_DIR)/synth/ffa_engine.v scripts/drop_outputs.py scripts/eco_points.py eco/c1_registers.txt
	$(call c1_against_c0,$(C1_DIR)/synth/ffa_engine.v,$(realpath $(C1_DIR))/diff_synth,points,)
	grep -h 'Verdict' $(realpath $(C1_DIR))/diff_synth/eqcheck.out
	python3 scripts/eco_points.py --report $(realpath $(C1_DIR))/diff_synth/report.json --expect eco/c1_registers.txt
