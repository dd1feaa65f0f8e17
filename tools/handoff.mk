# Hand-off views of one level, built by the router's sessions from the level's routed build, included from
# the top Makefile after flow.mk. LEVEL names the level; its build, sign-off run and constraints are variables
# of their own, so that an ECO level only sets its folders.

A0_BUILD ?= build/ffa_engine
A0_STAGE ?= final
A0_SIGNOFF ?= build/signoff/ffa_engine
A0_SDC_DIR ?= constraints
A0_CONFIG ?= signoff/ffa_engine.toml

# B0's folders follow the ECO's make include, and its whole sign-off run the name of its configuration
B0_BUILD ?= $(B0_DIR)
B0_STAGE ?= final
B0_SIGNOFF ?= build/signoff/ffa_engine_b0
B0_SDC_DIR ?= $(B0_BUILD)/constraints
B0_CONFIG ?= signoff/ffa_engine_b0.toml

# C0 is laid out anew in its own build folder, with its own constraints and configuration
C0_BUILD ?= build/ffa_engine_c0
C0_STAGE ?= final
C0_SIGNOFF ?= build/signoff/ffa_engine_c0
C0_SDC_DIR ?= $(C0_BUILD)/constraints
C0_CONFIG ?= signoff/ffa_engine_c0.toml

# C1 is a metal change of C0 in its own build folder, under C0's constraints and its own configuration
C1_BUILD ?= build/ffa_engine_c1
C1_STAGE ?= final
C1_SIGNOFF ?= build/signoff/ffa_engine_c1
C1_SDC_DIR ?= build/ffa_engine_c0/constraints
C1_CONFIG ?= signoff/ffa_engine_c1.toml
# C1's workload runs under its own threshold rule, with its patched bench
C1_DESIGN ?= design_c1.json

# D0 is laid out anew in its own build folder, with its own constraints, configuration and source copy
D0_BUILD ?= build/ffa_engine_d0
D0_STAGE ?= final
D0_SIGNOFF ?= build/signoff/ffa_engine_d0
D0_SDC_DIR ?= $(D0_BUILD)/constraints
D0_CONFIG ?= signoff/ffa_engine_d0.toml
D0_DESIGN ?= design_d0.json

# A level's SIGNOFF_ARGS, such as -D layout=NAME, go to sign-off's parasitics run of its DEF.
LEVEL ?= A0
LEVEL_BUILD = $($(LEVEL)_BUILD)
LEVEL_STAGE = $($(LEVEL)_STAGE)
LEVEL_SIGNOFF = $($(LEVEL)_SIGNOFF)
LEVEL_SDC_DIR = $($(LEVEL)_SDC_DIR)
LEVEL_CONFIG = $($(LEVEL)_CONFIG)
LEVEL_DESIGN = $(or $($(LEVEL)_DESIGN),design.json)
LEVEL_SIGNOFF_ARGS = $($(LEVEL)_SIGNOFF_ARGS)
HANDOFF_DIR = build/handoff/$(LEVEL)
HANDOFF_THREADS ?= 3
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODEL_CORNERS := SS FF
HANDOFF_MODEL_MODES := func shift
# the functional model keeps the name that it had before the shift model came
model_file = $(H)/ffa_engine_$(if $(filter func,$(1)),,$(1)_)$(2).lib
HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(call model_file,$(mode),$(corner))))
# the shift model's second writing, for its reset pin
reset_model = $(if $(filter shift,$(1)),$(H)/work/models/$(1)_$(2).reset.lib)

H := $(HANDOFF_DIR)
HANDOFF_COMMON := handoff/common.tcl flow/settings.tcl tools/handoff_timer.tcl
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(H)/reports/timing/$(mode)_$(corner).summary.txt))
HANDOFF_VIEWS := $(H)/ffa_engine.odb $(H)/ffa_engine.def $(H)/ffa_engine.gds $(H)/ffa_engine.lef \
  $(HANDOFF_MODELS) \
  $(foreach mode,$(HANDOFF_MODES),$(H)/ffa_engine_$(mode).sdc) $(H)/reports/timing/summary.txt \
  $(H)/reports/power/window.txt $(H)/reports/scan/chains.txt $(H)/reports/signoff/report.json \
  $(H)/reports/readback/summary.txt

.PHONY: handoff-level handoff-inputs handoff-flat handoff-faults handoff-sdc-fault handoff-readback-fault handoff-signoff-fault \
  handoff-model-fault handoff-reset-fault
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(H)/sums/sdc_$(mode).sum) \
  $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(H)/sums/liberty_$(mode)_$(corner).sum \
    $(H)/work/models/$(mode)_$(corner).raw.lib $(H)/sums/flat_$(mode)_$(corner).sum)) \
  $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(call reset_model,shift,$(corner)))

# The model check runs after every view is built and its reports are summed with them; the level then
# fails if any model failed it.
handoff-level: handoff-inputs $(HANDOFF_VIEWS)
	@status=0; $(MAKE) --no-print-directory -k handoff-flat > $(H)/logs/model_check.log 2>&1 || status=1; \
	  cd $(H) && find . -path ./work -prune -o -path ./sums -prune -o -path ./logs -prune -o -type f -print | \
	  sort | sed 's|^\./||' | grep -v '^SHA256SUMS$$' | xargs sha256sum > SHA256SUMS; cd - > /dev/null; \
	  cat $(H)/reports/timing/summary.txt $(H)/reports/readback/summary.txt; \
	  grep -h -E '^model check .* FAIL|^MODEL CHECK' $(H)/logs/model_check.log; \
	  grep -E '^check|^IDLE POWER' $(H)/reports/power/window.txt; cat $(H)/reports/scan/shift.txt; \
	  echo "hand-off of $(LEVEL) from $(LEVEL_BUILD) in $(H), model check status $$status"; exit $$status

# every file of the level must be there
handoff-inputs:
	@test -n "$(LEVEL_BUILD)" || { echo "handoff: $(LEVEL)_BUILD names no build folder for level $(LEVEL)"; exit 1; }
	@test -n "$(LEVEL_SIGNOFF)" || { echo "handoff: $(LEVEL)_SIGNOFF names no sign-off run for level $(LEVEL)"; exit 1; }
	@test -n "$(LEVEL_SDC_DIR)" || { echo "handoff: $(LEVEL)_SDC_DIR names no constraints for level $(LEVEL)"; exit 1; }
	@for file in $(LEVEL_LAYOUT) $(LEVEL_CONFIG) \
	    $(LEVEL_SIGNOFF)/report.json $(foreach mode,$(HANDOFF_MODES),$(LEVEL_SDC_DIR)/$(mode).sdc); do \
	  test -f $$file || { echo "handoff: $$file is missing for level $(LEVEL)"; exit 1; }; done

# $(call handoff_sums,SETTINGS,FILES) records the sums of the rule's inputs and of the level's files, which
# are read but never made here; the sum file changes only when one of them does
define handoff_sums
	@mkdir -p $(@D) $(H)/logs
	@{ echo '$(1)'; sha256sum $(filter-out FORCE handoff-inputs,$^) $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call handoff_session,SCRIPT,LOG,SETTINGS) runs one session of the router on the level's database
handoff_session = start=$$(date +%s); \
  $(3) LEVEL_DB=$(H)/ffa_engine.odb HANDOFF_DIR=$(H) VT_TAGS="$(VT_TAGS)" TIMER_SETUP=tools/handoff_timer.tcl \
  laypnr -threads $(HANDOFF_THREADS) -no_splash -exit handoff/$(1).tcl > $(H)/logs/$(2).log 2>&1; status=$$?; \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(H)/logs/times.txt; \
  test $$status -eq 0 || { rm -f $@; tail -n 20 $(H)/logs/$(2).log; exit 1; }

# copies of the routed database, its DEF and GDS, as the level's build holds them
LEVEL_LAYOUT = $(LEVEL_BUILD)/$(LEVEL_STAGE).odb $(LEVEL_BUILD)/$(LEVEL_STAGE).def $(LEVEL_BUILD)/ffa_engine.gds

$(H)/sums/copies.sum: handoff-inputs FORCE
	$(call handoff_sums,$(LEVEL_BUILD) $(LEVEL_STAGE),$(LEVEL_LAYOUT))

$(H)/ffa_engine.odb: $(H)/sums/copies.sum
	cp $(LEVEL_BUILD)/$(LEVEL_STAGE).odb $@
$(H)/ffa_engine.def: $(H)/sums/copies.sum
	cp $(LEVEL_BUILD)/$(LEVEL_STAGE).def $@
$(H)/ffa_engine.gds: $(H)/sums/copies.sum
	cp $(LEVEL_BUILD)/ffa_engine.gds $@

# abstract and netlists
$(H)/sums/layout.sum: $(H)/ffa_engine.odb $(HANDOFF_COMMON) handoff/layout.tcl FORCE
	$(call handoff_sums,VT_LIST=$(VT_LIST))

$(H)/ffa_engine.lef $(H)/ffa_engine.v $(H)/ffa_engine_pg.v &: $(H)/sums/layout.sum
	$(call handoff_session,layout,layout)

# The parasitics are those that sign-off extracts from the level's DEF, so that the hand-off's timing is
# sign-off's; sign-off's extraction reads about 11% less capacitance than the router's on the median net.
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(H)/ffa_engine_$(corner).spef)
PARASITICS_RUN = $(H)/work/signoff

$(H)/sums/parasitics.sum: $(H)/ffa_engine.def $(LEVEL_CONFIG) handoff/signoff_run.py FORCE
	$(call handoff_sums,$(LEVEL_CONFIG) $(LEVEL_SIGNOFF_ARGS))

$(HANDOFF_SPEF) &: $(H)/sums/parasitics.sum
	start=$$(date +%s); \
	signoff run $(LEVEL_CONFIG) $(LEVEL_SIGNOFF_ARGS) --only parasitics -j $(HANDOFF_THREADS) --out $(PARASITICS_RUN) \
	  > $(H)/logs/parasitics.log 2>&1; \
	echo "parasitics $$(( $$(date +%s) - start )) s" >> $(H)/logs/times.txt
	python3 handoff/signoff_run.py --report $(PARASITICS_RUN)/report.json --def $(H)/ffa_engine.def \
	  > $(H)/logs/parasitics_check.txt; status=$$?; cat $(H)/logs/parasitics_check.txt; exit $$status
	for corner in $(HANDOFF_CORNERS); do cp $(PARASITICS_RUN)/parasitics/$$corner.spef $(H)/ffa_engine_$$corner.spef; done

# constraints of each mode, as the timer holds them after the tree
$(H)/sums/sdc_%.sum: $(H)/ffa_engine.v $(HANDOFF_SPEF) $(LEVEL_SDC_DIR)/%.sdc $(HANDOFF_COMMON) handoff/constraints.tcl FORCE
	$(call handoff_sums,VT_LIST=$(VT_LIST))

$(H)/ffa_engine_%.sdc: $(H)/sums/sdc_%.sum
	$(call handoff_session,constraints,sdc_$*,MODE=$* SDC_DIR=$(LEVEL_SDC_DIR))

# timing of each mode and corner in a session of its own, from the hand-off constraints alone
define handoff_timing_rule
$(H)/sums/timing_$(1)_$(2).sum: $(H)/ffa_engine_$(1).sdc $(H)/ffa_engine.v $(H)/ffa_engine_$(2).spef $(HANDOFF_COMMON) handoff/timing.tcl FORCE
	$$(call handoff_sums,VT_LIST=$(VT_LIST))

$(H)/reports/timing/$(1)_$(2).summary.txt: $(H)/sums/timing_$(1)_$(2).sum
	$$(call handoff_session,timing,timing_$(1)_$(2),MODE=$(1) CORNER=$(2))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing_rule,$(mode),$(corner)))))

$(H)/reports/timing/summary.txt: $(HANDOFF_TIMING)
	cat $^ > $@

# Timing models, one mode and corner a session. The model writer leaves the constraints' derates out of
# the clock-to-output and clock-tree arcs, so a generator scales those arcs by them and gives the cell
# the die's outline as its area. In shift the session also writes the reset pin with scan_mode cut by a
# false path instead of held, and the generator takes rst_n from that second model.
define handoff_model_rule
$(H)/sums/liberty_$(1)_$(2).sum: $(H)/ffa_engine_$(1).sdc $(H)/ffa_engine.v $(H)/ffa_engine_$(2).spef $(HANDOFF_COMMON) handoff/liberty.tcl FORCE
	$$(call handoff_sums,VT_LIST=$(VT_LIST))

$(H)/work/models/$(1)_$(2).raw.lib $(call reset_model,$(1),$(2)) &: $(H)/sums/liberty_$(1)_$(2).sum
	@mkdir -p $$(@D)
	$$(call handoff_session,liberty,liberty_$(1)_$(2),MODE=$(1) CORNER=$(2) \
	  MODEL_FILE=$(H)/work/models/$(1)_$(2).raw.lib RESET_MODEL_FILE=$(call reset_model,$(1),$(2)))

$(call model_file,$(1),$(2)): $(H)/work/models/$(1)_$(2).raw.lib $(call reset_model,$(1),$(2)) $(H)/ffa_engine_$(1).sdc \
    $(H)/ffa_engine.def handoff/model_derates.py
	python3 handoff/model_derates.py --model $$< --sdc $(H)/ffa_engine_$(1).sdc --def $(H)/ffa_engine.def \
	  $(if $(call reset_model,$(1),$(2)),--pin-model rst_n=$(call reset_model,$(1),$(2))) --out $$@.new
	mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(eval $(call handoff_model_rule,$(mode),$(corner)))))

# power of the workload's busy and idle windows at the typical corner, by the project's idle-power check
HANDOFF_CHECKS = $(H)/work/checks

$(H)/reports/power/window.txt: $(H)/ffa_engine.def $(H)/ffa_engine_TT.spef scripts/window_power.tcl scripts/power_dump.sv
	@mkdir -p $(@D)
	rm -f $(HANDOFF_CHECKS)/power/window.txt
	start=$$(date +%s); \
	$(MAKE) --no-print-directory idle-power CHECK_DEF=$(H)/ffa_engine.def CHECK_SPEF=$(H)/ffa_engine_TT.spef \
	  CHECK_DIR=$(HANDOFF_CHECKS) CHECK_DESIGN=$(LEVEL_DESIGN) CHECK_THREADS=$(HANDOFF_THREADS) > $(H)/logs/power.log 2>&1; \
	echo "power $$(( $$(date +%s) - start )) s" >> $(H)/logs/times.txt
	grep -q '^IDLE POWER' $(HANDOFF_CHECKS)/power/window.txt
	cp $(HANDOFF_CHECKS)/power/window.txt $(HANDOFF_CHECKS)/power/window_busy.power.txt \
	  $(HANDOFF_CHECKS)/power/window_idle.power.txt $(@D)/

# scan chains traced in the netlist and flushed in simulation, by the project's scan-shift check
$(H)/reports/scan/chains.txt: $(H)/ffa_engine.def scripts/scan_chains.py scripts/scan_shift_tb.sv
	@mkdir -p $(@D)
	rm -f $(HANDOFF_CHECKS)/scan/run.log
	start=$$(date +%s); \
	$(MAKE) --no-print-directory scan-shift CHECK_DEF=$(H)/ffa_engine.def CHECK_DIR=$(HANDOFF_CHECKS) \
	  CHECK_THREADS=$(HANDOFF_THREADS) > $(H)/logs/scan.log 2>&1; \
	echo "scan $$(( $$(date +%s) - start )) s" >> $(H)/logs/times.txt
	grep -E '^SCAN SHIFT (PASS|FAIL)' $(HANDOFF_CHECKS)/scan/run.log > $(@D)/shift.txt
	cp $(HANDOFF_CHECKS)/scan/chains.txt $@

# the report of the level's last whole sign-off run, which must have judged the hand-off's DEF
$(H)/reports/signoff/report.json: handoff-inputs $(H)/ffa_engine.def handoff/signoff_run.py
	@mkdir -p $(@D)
	python3 handoff/signoff_run.py --report $(LEVEL_SIGNOFF)/report.json --def $(H)/ffa_engine.def --whole \
	  > $(@D)/check.txt; status=$$?; cat $(@D)/check.txt; exit $$status
	cp $(LEVEL_SIGNOFF)/report.json $@

# the abstract and the models read back into a small chip top, as integration reads them, with the chip's
# constraints of each mode
READBACK_DIR = $(H)/reports/readback
model_library = ffa_engine_$(if $(filter func,$(1)),,$(1)_)$(2)
readback_session = mkdir -p $(3) && \
  MODE=$(1) CORNER=$(2) HANDOFF_DIR=$(H) MODEL_LIB=$(call model_file,$(1),$(2)) MODEL_LIBRARY=$(call model_library,$(1),$(2)) \
  TOP_NETLIST=$(H)/work/chip_top.v TOP_SDC=tests/cases/handoff_top_$(1).sdc REPORT_PREFIX=$(3)/$(1)_$(2) $(4) \
  openroad -threads $(HANDOFF_THREADS) -no_splash -exit tests/handoff_top/readback.tcl > $(3)/$(1)_$(2).log 2>&1

$(H)/work/chip_top.v: tests/handoff_top/make_top.py
	@mkdir -p $(@D)
	python3 $< --out $@

HANDOFF_CASES := $(foreach mode,$(HANDOFF_MODEL_MODES),tests/cases/handoff_top_$(mode).sdc)
$(READBACK_DIR)/summary.txt: $(H)/ffa_engine.lef $(H)/ffa_engine.def $(HANDOFF_MODELS) $(H)/work/chip_top.v \
    tests/handoff_top/readback.tcl tests/handoff_top/pin_slack.tcl $(HANDOFF_CASES)
	@mkdir -p $(@D)
	status=0; \
	$(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS),\
	  $(call readback_session,$(mode),$(corner),$(READBACK_DIR)) || status=1;)) \
	cat $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(READBACK_DIR)/$(mode)_$(corner).summary.txt)) > $@.new; \
	cat $@.new; test $$status -eq 0 && mv $@.new $@

# The model check: the same chip top timed without wires of its own, once with a model and once flat with
# the engine's netlist, sign-off's parasitics and its port nets written as the top's, at each mode and
# corner. A pin whose slack the model gives more than 2 ps better, or 20 ps worse, than flat timing fails.
FLAT_DIR = $(H)/reports/flat
MODEL_OPTIMISM_PS ?= 2
MODEL_PESSIMISM_PS ?= 20
flat_session = MODE=$(1) CORNER=$(2) ENGINE_VIEW=$(3) HANDOFF_DIR=$(H) TOP_NETLIST=$(H)/work/chip_top.v \
  TOP_SDC=tests/cases/handoff_top_$(1).sdc TOP_SPEF=$(H)/work/chip_top_$(2).spef REPORT_PREFIX=$(4) $(5) \
  sta -threads $(HANDOFF_THREADS) -no_splash -exit tests/handoff_top/flat.tcl > $(4).log 2>&1
compare_models = python3 tests/handoff_top/compare_slack.py --model $(1) --flat $(2) --label "$(LEVEL) $(3)" \
  --optimistic $(MODEL_OPTIMISM_PS) --pessimistic $(MODEL_PESSIMISM_PS)

$(H)/work/chip_top_%.spef: $(H)/ffa_engine_%.spef $(H)/work/chip_top.v tests/handoff_top/port_parasitics.py
	python3 tests/handoff_top/port_parasitics.py --spef $< --top $(H)/work/chip_top.v --out $@.new
	mv $@.new $@

FLAT_COMMON := $(H)/ffa_engine.v $(H)/work/chip_top.v tests/handoff_top/flat.tcl tests/handoff_top/pin_slack.tcl
define handoff_flat_rule
$(H)/sums/flat_$(1)_$(2).sum: $(FLAT_COMMON) $(H)/ffa_engine_$(1).sdc $(H)/ffa_engine_$(2).spef \
    $(H)/work/chip_top_$(2).spef tests/cases/handoff_top_$(1).sdc FORCE
	$$(call handoff_sums,flat)

$(FLAT_DIR)/netlist_$(1)_$(2).slack.txt: $(H)/sums/flat_$(1)_$(2).sum
	@mkdir -p $$(@D)
	$$(call flat_session,$(1),$(2),netlist,$$(basename $$(basename $$@)))

$(FLAT_DIR)/model_$(1)_$(2).slack.txt: $(FLAT_COMMON) $(H)/ffa_engine_$(1).sdc $(call model_file,$(1),$(2)) tests/cases/handoff_top_$(1).sdc
	@mkdir -p $$(@D)
	$$(call flat_session,$(1),$(2),model,$$(basename $$(basename $$@)),MODEL_LIB=$(call model_file,$(1),$(2)))

$(FLAT_DIR)/$(1)_$(2).check.txt: $(FLAT_DIR)/model_$(1)_$(2).slack.txt $(FLAT_DIR)/netlist_$(1)_$(2).slack.txt tests/handoff_top/compare_slack.py
	$$(call compare_models,$$<,$(FLAT_DIR)/netlist_$(1)_$(2).slack.txt,$(1) $(2)) > $$@.new; \
	  status=$$$$?; cat $$@.new; test $$$$status -eq 0 && mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(eval $(call handoff_flat_rule,$(mode),$(corner)))))

FLAT_CHECKS := $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).check.txt))
$(FLAT_DIR)/summary.txt: $(FLAT_CHECKS)
	cat $^ > $@.new
	grep -h '^MODEL CHECK' $@.new
	! grep -q '^MODEL CHECK .* FAIL' $@.new
	mv $@.new $@

handoff-flat: $(FLAT_DIR)/summary.txt

# The cause of the models' old error, shown at SS: a model written with no derates against flat timing with
# none, where only the timers' own differences are left. A measurement, which fails only if it can't run.
CAUSE_DIR = $(H)/work/cause
handoff-model-cause: $(FLAT_COMMON) $(H)/ffa_engine_func.sdc $(H)/ffa_engine_SS.spef $(H)/work/chip_top_SS.spef
	@mkdir -p $(CAUSE_DIR)
	rm -f $(CAUSE_DIR)/*.slack.txt
	$(call handoff_session,liberty,liberty_cause,MODE=func CORNER=SS MODEL_DERATES=none MODEL_FILE=$(CAUSE_DIR)/underated.lib)
	$(call flat_session,func,SS,model,$(CAUSE_DIR)/model,FLAT_DERATES=none MODEL_LIB=$(CAUSE_DIR)/underated.lib)
	$(call flat_session,func,SS,netlist,$(CAUSE_DIR)/netlist,FLAT_DERATES=none)
	python3 tests/handoff_top/compare_slack.py --model $(CAUSE_DIR)/model.slack.txt --flat $(CAUSE_DIR)/netlist.slack.txt \
	  --label "$(LEVEL) func SS, no derates" --measure | tee $(CAUSE_DIR)/compare.txt

# Faults the checks above must refuse: the project's own constraints, which source the sign-off
# installation, read as hand-off constraints; an abstract with one scan output taken out; a sign-off
# report whose input sums name other files; and models that the model check must fail.
HANDOFF_FAULT_DIR = $(H)/work/faults

handoff-faults: handoff-sdc-fault handoff-readback-fault handoff-signoff-fault handoff-model-fault handoff-reset-fault

handoff-sdc-fault: $(H)/ffa_engine.v $(H)/ffa_engine_SS.spef
	@mkdir -p $(HANDOFF_FAULT_DIR)
	if ($(call handoff_session,timing,timing_fault,MODE=fault CORNER=SS SDC_FILE=$(LEVEL_SDC_DIR)/func.sdc)); then \
	  echo "the stand-alone read passed constraints that source another file"; exit 1; fi
	grep -q 'which the hand-off does not carry' $(H)/logs/timing_fault.log

handoff-readback-fault: $(READBACK_DIR)/summary.txt
	@mkdir -p $(HANDOFF_FAULT_DIR)
	awk '/^  PIN scan_out\[3\]$$/ {skip = 1} !skip {print} /^  END scan_out\[3\]$$/ {skip = 0}' \
	  $(H)/ffa_engine.lef > $(HANDOFF_FAULT_DIR)/ffa_engine.lef
	! grep -q 'scan_out\[3\]' $(HANDOFF_FAULT_DIR)/ffa_engine.lef
	if $(call readback_session,func,SS,$(HANDOFF_FAULT_DIR),BLOCK_LEF=$(HANDOFF_FAULT_DIR)/ffa_engine.lef); then \
	  echo "the read-back passed an abstract without scan_out[3]"; exit 1; fi
	grep 'FAIL' $(HANDOFF_FAULT_DIR)/func_SS.summary.txt
	grep -q 'scan_out\[3\] is in the timing model and not in the abstract' $(HANDOFF_FAULT_DIR)/func_SS.summary.txt

# $(call model_fault,MODE,MODEL,NAME,LABEL,PATTERN) times MODEL at SS and passes only where the model check
# fails it with a line that matches PATTERN
define model_fault
	@mkdir -p $(HANDOFF_FAULT_DIR)
	$(call flat_session,$(1),SS,model,$(HANDOFF_FAULT_DIR)/$(3),MODEL_LIB=$(2))
	if $(call compare_models,$(HANDOFF_FAULT_DIR)/$(3).slack.txt,$(FLAT_DIR)/netlist_$(1)_SS.slack.txt,$(4)) \
	    > $(HANDOFF_FAULT_DIR)/$(3).txt; then \
	  echo "the model check passed $(4)"; exit 1; fi
	grep -E 'FAIL|CHECK' $(HANDOFF_FAULT_DIR)/$(3).txt | tail -n 5
	grep -q '$(5)' $(HANDOFF_FAULT_DIR)/$(3).txt
endef

# the model as the writer left it, before its derates were put in, must fail the model check
handoff-model-fault: $(FLAT_DIR)/netlist_func_SS.slack.txt $(H)/work/models/func_SS.raw.lib
	$(call model_fault,func,$(H)/work/models/func_SS.raw.lib,model_raw,func SS as written,FAIL m_axis_tdata.* optimistic)

# so must the shift model with its derates but the reset pin as written with scan_mode held
handoff-reset-fault: $(FLAT_DIR)/netlist_shift_SS.slack.txt $(H)/work/models/shift_SS.raw.lib
	@mkdir -p $(HANDOFF_FAULT_DIR)
	python3 handoff/model_derates.py --model $(H)/work/models/shift_SS.raw.lib --sdc $(H)/ffa_engine_shift.sdc \
	  --def $(H)/ffa_engine.def --out $(HANDOFF_FAULT_DIR)/shift_SS_held_reset.lib
	$(call model_fault,shift,$(HANDOFF_FAULT_DIR)/shift_SS_held_reset.lib,model_held_reset,shift SS with rst_n held,FAIL rst_n setup.* optimistic)

handoff-signoff-fault: handoff-inputs $(H)/ffa_engine.def handoff/signoff_run.py
	@mkdir -p $(HANDOFF_FAULT_DIR)
	sed -E 's/"[0-9a-f]{64}"/"$(shell printf '0%.0s' $$(seq 64))"/' $(LEVEL_SIGNOFF)/report.json > $(HANDOFF_FAULT_DIR)/report.json
	if python3 handoff/signoff_run.py --report $(HANDOFF_FAULT_DIR)/report.json --def $(H)/ffa_engine.def \
	    > $(HANDOFF_FAULT_DIR)/signoff.txt; then \
	  echo "the report check passed a run of other files"; exit 1; fi
	grep FAIL $(HANDOFF_FAULT_DIR)/signoff.txt
	grep -q 'whose content is not that of' $(HANDOFF_FAULT_DIR)/signoff.txt
