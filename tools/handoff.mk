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

# A level's SIGNOFF_ARGS, such as -D layout=NAME, go to sign-off's parasitics run of its DEF.
LEVEL ?= A0
LEVEL_BUILD = $($(LEVEL)_BUILD)
LEVEL_STAGE = $($(LEVEL)_STAGE)
LEVEL_SIGNOFF = $($(LEVEL)_SIGNOFF)
LEVEL_SDC_DIR = $($(LEVEL)_SDC_DIR)
LEVEL_CONFIG = $($(LEVEL)_CONFIG)
LEVEL_SIGNOFF_ARGS = $($(LEVEL)_SIGNOFF_ARGS)
HANDOFF_DIR = build/handoff/$(LEVEL)
HANDOFF_THREADS ?= 3
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODEL_CORNERS := SS FF

H := $(HANDOFF_DIR)
HANDOFF_COMMON := handoff/common.tcl flow/settings.tcl
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(H)/reports/timing/$(mode)_$(corner).summary.txt))
HANDOFF_VIEWS := $(H)/ffa_engine.odb $(H)/ffa_engine.def $(H)/ffa_engine.gds $(H)/ffa_engine.lef \
  $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(H)/ffa_engine_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(H)/ffa_engine_$(mode).sdc) $(H)/reports/timing/summary.txt \
  $(H)/reports/power/window.txt $(H)/reports/scan/chains.txt $(H)/reports/signoff/report.json \
  $(H)/reports/readback/summary.txt $(H)/reports/flat/summary.txt

.PHONY: handoff-level handoff-inputs handoff-flat handoff-faults handoff-sdc-fault handoff-readback-fault handoff-signoff-fault
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(H)/sums/sdc_$(mode).sum) \
  $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(H)/sums/liberty_$(corner).sum)

handoff-level: handoff-inputs $(HANDOFF_VIEWS)
	cd $(H) && find . -path ./work -prune -o -path ./sums -prune -o -path ./logs -prune -o -type f -print | \
	  sort | sed 's|^\./||' | grep -v '^SHA256SUMS$$' | xargs sha256sum > SHA256SUMS
	@cat $(H)/reports/timing/summary.txt $(H)/reports/readback/summary.txt $(H)/reports/flat/summary.txt
	@grep -E '^check|^IDLE POWER' $(H)/reports/power/window.txt
	@cat $(H)/reports/scan/shift.txt
	@echo "hand-off of $(LEVEL) from $(LEVEL_BUILD) in $(H)"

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
  $(3) LEVEL_DB=$(H)/ffa_engine.odb HANDOFF_DIR=$(H) VT_TAGS="$(VT_TAGS)" \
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

$(H)/sums/parasitics.sum: $(H)/ffa_engine.def $(LEVEL_CONFIG) FORCE
	$(call handoff_sums,$(LEVEL_CONFIG) $(LEVEL_SIGNOFF_ARGS))

$(HANDOFF_SPEF) &: $(H)/sums/parasitics.sum handoff/signoff_run.py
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

# timing models, one corner a session
$(H)/sums/liberty_%.sum: $(H)/ffa_engine_func.sdc $(H)/ffa_engine.v $(H)/ffa_engine_%.spef $(HANDOFF_COMMON) handoff/liberty.tcl FORCE
	$(call handoff_sums,VT_LIST=$(VT_LIST))

$(H)/ffa_engine_%.lib: $(H)/sums/liberty_%.sum
	$(call handoff_session,liberty,liberty_$*,CORNER=$*)

# power of the workload's busy and idle windows at the typical corner, by the project's idle-power check
HANDOFF_CHECKS = $(H)/work/checks

$(H)/reports/power/window.txt: $(H)/ffa_engine.def $(H)/ffa_engine_TT.spef scripts/window_power.tcl scripts/power_dump.sv
	@mkdir -p $(@D)
	rm -f $(HANDOFF_CHECKS)/power/window.txt
	start=$$(date +%s); \
	$(MAKE) --no-print-directory idle-power CHECK_DEF=$(H)/ffa_engine.def CHECK_SPEF=$(H)/ffa_engine_TT.spef \
	  CHECK_DIR=$(HANDOFF_CHECKS) CHECK_THREADS=$(HANDOFF_THREADS) > $(H)/logs/power.log 2>&1; \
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

# the abstract and the models read back into a small chip top, as integration reads them
READBACK_DIR = $(H)/reports/readback
readback_session = mkdir -p $(READBACK_DIR) && \
  CORNER=$(1) HANDOFF_DIR=$(H) TOP_NETLIST=$(H)/work/chip_top.v TOP_SDC=tests/handoff_top/top.sdc \
  REPORT_PREFIX=$(2)/$(1) $(3) openroad -threads $(HANDOFF_THREADS) -no_splash -exit tests/handoff_top/readback.tcl \
  > $(2)/$(1).log 2>&1

$(H)/work/chip_top.v: tests/handoff_top/make_top.py
	@mkdir -p $(@D)
	python3 $< --out $@

$(READBACK_DIR)/summary.txt: $(H)/ffa_engine.lef $(H)/ffa_engine.def $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(H)/ffa_engine_$(corner).lib) \
    $(H)/work/chip_top.v tests/handoff_top/readback.tcl tests/handoff_top/top.sdc
	@mkdir -p $(@D)
	status=0; for corner in $(HANDOFF_MODEL_CORNERS); do \
	  $(call readback_session,$$corner,$(READBACK_DIR)) || status=1; done; \
	cat $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(READBACK_DIR)/$(corner).summary.txt) > $@.new; \
	cat $@.new; test $$status -eq 0 && mv $@.new $@

# The same chip top timed without wires of its own, once with the models and once flat with the
# engine's netlist and parasitics, to measure what the models leave out; a measurement, not a check,
# which fails only when a session or the comparison can't run.
FLAT_DIR = $(H)/reports/flat
flat_session = CORNER=$(1) ENGINE_VIEW=$(2) HANDOFF_DIR=$(H) TOP_NETLIST=$(H)/work/chip_top.v \
  TOP_SDC=tests/handoff_top/top.sdc REPORT_PREFIX=$(FLAT_DIR)/$(2)_$(1) \
  openroad -threads $(HANDOFF_THREADS) -no_splash -exit tests/handoff_top/flat.tcl > $(FLAT_DIR)/$(2)_$(1).log 2>&1

$(FLAT_DIR)/summary.txt: $(H)/ffa_engine.v $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(H)/ffa_engine_$(corner).lib) \
    $(HANDOFF_SPEF) $(H)/work/chip_top.v tests/handoff_top/flat.tcl tests/handoff_top/pin_slack.tcl \
    tests/handoff_top/top.sdc tests/handoff_top/compare_slack.py
	@mkdir -p $(@D)
	rm -f $@.new
	for corner in $(HANDOFF_MODEL_CORNERS); do \
	  $(call flat_session,$$corner,model) && $(call flat_session,$$corner,netlist) && \
	  python3 tests/handoff_top/compare_slack.py --corner $$corner --model $(FLAT_DIR)/model_$$corner.slack.txt \
	    --flat $(FLAT_DIR)/netlist_$$corner.slack.txt >> $@.new || exit 1; \
	done
	mv $@.new $@
	cat $@

handoff-flat: $(FLAT_DIR)/summary.txt

# Faults the checks above must refuse: the project's own constraints, which source the sign-off
# installation, read as hand-off constraints; an abstract with one scan output taken out; and a sign-off
# report whose input sums name other files.
HANDOFF_FAULT_DIR = $(H)/work/faults

handoff-faults: handoff-sdc-fault handoff-readback-fault handoff-signoff-fault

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
	if $(call readback_session,SS,$(HANDOFF_FAULT_DIR),BLOCK_LEF=$(HANDOFF_FAULT_DIR)/ffa_engine.lef); then \
	  echo "the read-back passed an abstract without scan_out[3]"; exit 1; fi
	grep 'FAIL' $(HANDOFF_FAULT_DIR)/SS.summary.txt
	grep -q 'scan_out\[3\] is in the timing model and not in the abstract' $(HANDOFF_FAULT_DIR)/SS.summary.txt

handoff-signoff-fault: handoff-inputs $(H)/ffa_engine.def handoff/signoff_run.py
	@mkdir -p $(HANDOFF_FAULT_DIR)
	sed -E 's/"[0-9a-f]{64}"/"$(shell printf '0%.0s' $$(seq 64))"/' $(LEVEL_SIGNOFF)/report.json > $(HANDOFF_FAULT_DIR)/report.json
	if python3 handoff/signoff_run.py --report $(HANDOFF_FAULT_DIR)/report.json --def $(H)/ffa_engine.def \
	    > $(HANDOFF_FAULT_DIR)/signoff.txt; then \
	  echo "the report check passed a run of other files"; exit 1; fi
	grep FAIL $(HANDOFF_FAULT_DIR)/signoff.txt
	grep -q 'whose content is not that of' $(HANDOFF_FAULT_DIR)/signoff.txt
