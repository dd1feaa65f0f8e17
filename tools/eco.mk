# Command lines of the B0 hold and slew ECO, included from the top Makefile after flow.mk, route.mk and checks.mk.
# B0_START names the A0 build to start from; it is copied first, so a later A0 build leaves B0 as it was.

B0_DIR ?= build/b0
B0_START := $(BUILD_DIR)
B0_THREADS ?= $(THREADS)
B0_LAYOUT = $(patsubst build/%,%,$(B0_DIR))/start

b0_timed = @mkdir -p $(B0_DIR)/logs; start=$$(date +%s); $($(2)); status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(B0_DIR)/logs/times.txt; exit $$status

.PHONY: b0-equiv b0-equiv-fault b0-checks b0-checks-faults b0-signoff

# A0's repaired database, its netlist and its synthesized netlist, copied when their content changes
$(B0_DIR)/sums/start.sum: $(B0_START)/final.odb $(B0_START)/synth/ffa_engine.v FORCE
	@mkdir -p $(@D)
	@sha256sum $(B0_START)/final.odb $(B0_START)/final.def $(B0_START)/final.v $(B0_START)/synth/ffa_engine.v \
	  | sed 's| .*/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B0_DIR)/start/final.odb: $(B0_DIR)/sums/start.sum
	mkdir -p $(B0_DIR)/start/synth
	cp $(B0_START)/final.def $(B0_START)/final.v $(B0_DIR)/start/
	cp $(B0_START)/synth/ffa_engine.v $(B0_DIR)/start/synth/
	cp $(B0_START)/final.odb $@

# sign-off's own parasitics of A0, one file a corner
B0_SPEF_DIR = $(B0_DIR)/start/signoff/parasitics
$(B0_SPEF_DIR)/SS.spef: $(B0_DIR)/start/final.odb
	rm -rf $(B0_DIR)/start/signoff
	signoff run signoff/ffa_engine.toml -D layout=$(B0_LAYOUT) --only parasitics -j $(B0_THREADS) \
	  --out $(B0_DIR)/start/signoff > $(B0_DIR)/start/signoff.log 2>&1; \
	  status=$$?; tail -3 $(B0_DIR)/start/signoff.log; test $$status -eq 0 || exit 1; \
	  test -s $@ || { echo "no parasitics in $(B0_SPEF_DIR)"; exit 1; }

# the B0 constraints: A0's with the review's patches; patch writes to its output only, since it refuses a path through a link
$(B0_DIR)/constraints/%.sdc: constraints/%.sdc eco/%.sdc.patch
	@mkdir -p $(@D)
	patch --quiet -F0 -o - constraints/$*.sdc eco/$*.sdc.patch > $@.new && mv $@.new $@

B0_INPUTS = $(B0_DIR)/start/final.odb $(B0_SPEF_DIR)/SS.spef $(B0_DIR)/constraints/func.sdc $(B0_DIR)/constraints/shift.sdc \
  eco/b0.tcl flow/settings.tcl flow/stage.tcl
$(B0_DIR)/sums/eco.sum: $(B0_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ echo VT_LIST=$(VT_LIST); sha256sum $(filter-out FORCE,$^) $(wildcard $(B0_SPEF_DIR)/*.spef); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Three rounds of the ECO, each on sign-off's own parasitics of its start: A0's, then each round's,
# and a last step that changes only the thresholds of drivers, on sign-off's parasitics of the third
# round, which it leaves valid. The ECO's own extraction reads slew worse than sign-off does at 90 ps
# (787 pins against 158 at SS), and a second round on it resized 541 drivers and left 1,785 router
# markers. A round that finds nothing over a limit writes its start unchanged.
# $(call eco_round,START_DB,SPEF_DIR,SPEF_NAME,RESULTS_DIR[,STEP])
eco_round = mkdir -p $(4)/reports && VT_TAGS="$(VT_TAGS)" START_DB=$(1) SPEF_DIR=$(2) SPEF_NAME=$(3) \
  SDC_DIR=$(B0_DIR)/constraints RESULTS_DIR=$(4) REPORTS_DIR=$(4)/reports ECO_STEP=$(or $(5),round) \
  laypnr -threads $(B0_THREADS) -no_splash -exit eco/b0.tcl > $(4)/reports/eco.log 2>&1
eco_round1_command = $(call eco_round,$(B0_DIR)/start/final.odb,$(B0_SPEF_DIR),CORNER.spef,$(B0_DIR)/round1)
eco_round2_command = $(call eco_round,$(B0_DIR)/round1/final.odb,$(B0_DIR)/round1/signoff/parasitics,CORNER.spef,$(B0_DIR)/round2)
eco_round3_command = $(call eco_round,$(B0_DIR)/round2/final.odb,$(B0_DIR)/round2/signoff/parasitics,CORNER.spef,$(B0_DIR)/round3)
eco_final_command = $(call eco_round,$(B0_DIR)/round3/final.odb,$(B0_DIR)/round3/signoff/parasitics,CORNER.spef,$(B0_DIR),swap)

$(B0_DIR)/round1/final.odb: $(B0_DIR)/sums/eco.sum
	$(call b0_timed,eco_round1,eco_round1_command)

$(B0_DIR)/round2/final.odb: $(B0_DIR)/round1/signoff/parasitics/SS.spef
	$(call b0_timed,eco_round2,eco_round2_command)

$(B0_DIR)/round3/final.odb: $(B0_DIR)/round2/signoff/parasitics/SS.spef
	$(call b0_timed,eco_round3,eco_round3_command)

# sign-off's parasitics of a round, extracted as A0's are
$(B0_DIR)/round%/signoff/parasitics/SS.spef: $(B0_DIR)/round%/final.odb
	rm -rf $(B0_DIR)/round$*/signoff && mkdir -p $(B0_DIR)/round$*/synth && \
	  cp $(B0_DIR)/start/synth/ffa_engine.v $(B0_DIR)/round$*/synth/
	signoff run signoff/ffa_engine.toml -D layout=$(patsubst build/%,%,$(B0_DIR))/round$* --only parasitics \
	  -j $(B0_THREADS) --out $(B0_DIR)/round$*/signoff > $(B0_DIR)/round$*/signoff.log 2>&1; \
	  status=$$?; tail -3 $(B0_DIR)/round$*/signoff.log; test $$status -eq 0 || exit 1; \
	  test -s $@ || { echo "no parasitics in $(B0_DIR)/round$*/signoff/parasitics"; exit 1; }

$(B0_DIR)/sums/swap.sum: eco/swap.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum eco/swap.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B0_DIR)/final.odb: $(B0_DIR)/round3/signoff/parasitics/SS.spef $(B0_DIR)/sums/swap.sum
	$(call b0_timed,eco_final,eco_final_command)

# the GDS as A0's gds stage streams it, from the ECO's DEF
$(B0_DIR)/ffa_engine.gds: private BUILD_DIR = $(B0_DIR)
$(B0_DIR)/ffa_engine.gds: $(B0_DIR)/final.odb flow/stream_gds.py
	$(call b0_timed,gds,gds_command)

# A0's netlist against B0's, register by register, in functional mode. The checker refuses paths through
# links and inputs in its own folder, so it runs in the real build folder with its inputs one level down.
# $(call b0_equiv,CANDIDATE_NETLIST,FOLDER)
b0_equiv = rm -rf $(2) && mkdir -p $(2)/in && \
  cp $(B0_DIR)/start/final.v $(2)/in/a0.v && cp $(1) $(2)/in/b0.v && \
  printf '%s\n' \
    "input_paths: [in/a0.v, in/b0.v]" "verilog_design1_top: ffa_engine" "verilog_design2_top: ffa_engine" \
    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]" \
    "registers: paired" "clock: [clk]" "constants: {scan_en: 0}" \
    "threads: $(B0_THREADS)" "budget_wall_s: 3600" \
    "report_json: report.json" "log_file: eqcheck.log" > $(2)/job.yaml && \
  (cd $(2) && eqcheck --config job.yaml > eqcheck.out 2>&1)
B0_EQUIV_DIR = $(realpath $(B0_DIR))/equiv
b0_equiv_command = $(call b0_equiv,$(B0_DIR)/final.v,$(B0_EQUIV_DIR)); status=$$?; \
  tail -1 $(B0_EQUIV_DIR)/eqcheck.out; exit $$status

b0-equiv: $(B0_DIR)/final.odb
	$(call b0_timed,equiv,b0_equiv_command)

# a copy of B0's netlist with one output register's data pin tied low, which must not prove equal
B0_EQUIV_FAULT_DIR = $(realpath $(B0_DIR))/equiv_fault
b0-equiv-fault: $(B0_DIR)/final.odb scripts/netlist_fault.py
	mkdir -p $(B0_EQUIV_FAULT_DIR)
	python3 scripts/netlist_fault.py $(B0_DIR)/final.v $(B0_EQUIV_FAULT_DIR).v \
	  --instance 'u_out.m_axis_tdata[37]$$_DFFE_PP_' --pin D --value "1'b0"
	if $(call b0_equiv,$(B0_EQUIV_FAULT_DIR).v,$(B0_EQUIV_FAULT_DIR)); then \
	  echo "the equivalence check passed a netlist with a register's data tied low"; exit 1; fi
	tail -1 $(B0_EQUIV_FAULT_DIR)/eqcheck.out
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(B0_EQUIV_FAULT_DIR)/eqcheck.out

# the ECO against A0: share of changed cells, largest move, frozen cells; then scan shift, the cell and power limits
b0-checks: $(B0_DIR)/final.odb
	python3 scripts/eco_compare.py check --start $(B0_DIR)/start/final.def --final $(B0_DIR)/final.def
	$(MAKE) --no-print-directory layout-checks CHECK_DEF=$(B0_DIR)/final.def CHECK_SPEF=$(B0_DIR)/final.spef \
	  CHECK_DIR=$(B0_DIR)/checks CHECK_THREADS=$(B0_THREADS)

# spoiled copies of the B0 DEF, each of which the comparison must fail, and the limits' own fault runs on B0
B0_FAULT_DIR = $(B0_DIR)/checks/compare_fault
b0-checks-faults: $(B0_DIR)/final.odb scripts/eco_compare.py
	rm -rf $(B0_FAULT_DIR) && mkdir -p $(B0_FAULT_DIR)
	for kind in register macro tree move resize; do \
	  python3 scripts/eco_compare.py spoil --def $(B0_DIR)/final.def --out $(B0_FAULT_DIR)/$$kind.def --kind $$kind || exit 1; \
	  if python3 scripts/eco_compare.py check --start $(B0_DIR)/start/final.def --final $(B0_FAULT_DIR)/$$kind.def \
	    > $(B0_FAULT_DIR)/$$kind.txt; then echo "the comparison passed the $$kind fault"; exit 1; fi; \
	  grep 'compare: FAIL' $(B0_FAULT_DIR)/$$kind.txt | head -2; \
	  rm $(B0_FAULT_DIR)/$$kind.def; \
	done
	grep -q '^compare: FAIL register ' $(B0_FAULT_DIR)/register.txt
	grep -q '^compare: FAIL macro ' $(B0_FAULT_DIR)/macro.txt
	grep -q '^compare: FAIL clock tree ' $(B0_FAULT_DIR)/tree.txt
	grep -q '^check largest_move_um .* FAIL' $(B0_FAULT_DIR)/move.txt
	grep -q '^check changed_share_pct .* FAIL' $(B0_FAULT_DIR)/resize.txt
	$(MAKE) --no-print-directory cell-stats-fault idle-power-fault CHECK_DEF=$(B0_DIR)/final.def \
	  CHECK_SPEF=$(B0_DIR)/final.spef CHECK_DIR=$(B0_DIR)/checks CHECK_THREADS=$(B0_THREADS)

# sign-off's timing and frozen checks of B0
b0-signoff: $(B0_DIR)/ffa_engine.gds
	signoff run signoff/ffa_engine_b0.toml -D eco=$(patsubst build/%,%,$(B0_DIR)) \
	  --only slack,electrical,clocks,frozen,placement,goals -j $(B0_THREADS) --out $(B0_DIR)/signoff
