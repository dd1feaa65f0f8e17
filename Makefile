# Jember-FFA engine: synthesis and layout stages

LANES ?= 16
THREADS ?= 4
VT_LIST ?= RVT LVT SLVT

# STEPPING=C0 lays out the same engine again on A0's footprint, in a folder of its own, with its settings
# and constraints read over A0's; A0's build and settings are left as released
STEPPING ?= A0
ifeq ($(STEPPING),C0)
BUILD_DIR ?= build/ffa_engine_c0
STEPPING_SETTINGS := flow/c0.tcl
STEPPING_STAGE := flow/c0_stage.tcl
SYNTH_SETTINGS := tools/synth_c0.tcl
SDC_DIR := $(BUILD_DIR)/constraints
SIGNOFF_CONFIG := signoff/ffa_engine_c0.toml
STEPPING_INPUTS := $(STEPPING_SETTINGS) $(STEPPING_STAGE) scripts/extract_def.tcl $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc tools/handoff_timer.tcl
endif
# STEPPING=C1 synthesizes C1's patched copy of the RTL with C0's settings; its layout is the metal-only
# change 'make c1' on C0's routed design, not a layout of its own
ifeq ($(STEPPING),C1)
BUILD_DIR ?= build/ffa_engine_c1
DESIGN_FILE := design_c1.json
SYNTH_SETTINGS := tools/synth_c0.tcl
endif
# STEPPING=D0 is the 1.2 GHz speed grade of C1: D0's source copy (C1's, with the units of rtl_d0/ in place of
# C1's), synthesized with C0's settings at D0's period and laid out anew in a folder of its own
ifeq ($(STEPPING),D0)
BUILD_DIR ?= build/ffa_engine_d0
DESIGN_FILE := design_d0.json
SYNTH_SETTINGS := tools/synth_d0.tcl
SDC_DIR := $(BUILD_DIR)/constraints
SIGNOFF_CONFIG := signoff/ffa_engine_d0.toml
D0_SDC := $(SDC_DIR)/func.sdc
STEPPING_SETTINGS := flow/d0.tcl
STEPPING_STAGE := flow/c0_stage.tcl
STEPPING_INPUTS := flow/c0.tcl flow/d0.tcl flow/d0_pins.tsv $(STEPPING_STAGE) scripts/extract_def.tcl \
  $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc tools/handoff_timer.tcl
endif
DESIGN_FILE ?= design.json
BUILD_DIR ?= build/ffa_engine$(if $(filter-out 16,$(LANES)),_lanes$(LANES))
SIGNOFF_CONFIG ?= signoff/ffa_engine.toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
# D0's source copy may be made elsewhere (D0_SOURCE), such as a trial with some of rtl_d0/'s units (D0_UNITS)
D0_SOURCE ?= build/ffa_engine_d0/source
ifeq ($(STEPPING),D0)
RTL_FILES := $(patsubst build/ffa_engine_d0/source/%,$(D0_SOURCE)/%,$(RTL_FILES))
endif
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(SYNTH_SETTINGS) constraints/func.sdc $(D0_SDC)
LAYOUT_COMMON := flow/settings.tcl constraints/func.sdc $(STEPPING_INPUTS)
FLOORPLAN_INPUTS := $(BUILD_DIR)/synth/ffa_engine.v $(LAYOUT_COMMON) flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl
PLACE_INPUTS := $(BUILD_DIR)/floorplan.odb $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl
CTS_INPUTS := $(BUILD_DIR)/place.odb $(LAYOUT_COMMON) flow/stage.tcl flow/cts.tcl
ROUTE_INPUTS := $(BUILD_DIR)/cts.odb $(LAYOUT_COMMON) flow/stage.tcl flow/route.tcl
REPAIR_INPUTS := $(BUILD_DIR)/route.odb $(LAYOUT_COMMON) flow/stage.tcl flow/repair.tcl
FINISH_INPUTS := $(BUILD_DIR)/final.odb $(LAYOUT_COMMON) flow/stage.tcl flow/finish.tcl
GDS_INPUTS := $(BUILD_DIR)/final.odb flow/stream_gds.py

include tools/flow.mk tools/route.mk

# C1's sources: copies of the RTL and the bench with the patches of eco/ applied, made again when the
# content of either changes. The released rtl/ and tb/ stay as they are.
C1_SOURCE := build/ffa_engine_c1/source
C1_PATCHES := eco/c1_rtl.patch $(wildcard eco/c1_model.patch eco/c1_bench.patch)
C1_SOURCE_FILES := $(shell python3 -c 'import json; d = json.load(open("design_c1.json")); \
  print(" ".join(f for f in d["files"] + d["bench"]["files"] if f.startswith("$(C1_SOURCE)/")))')
$(C1_SOURCE)/sources.sum: $(wildcard rtl/*.sv tb/*.sv) $(C1_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  rm -rf $(C1_SOURCE)/rtl $(C1_SOURCE)/tb && cp -r rtl tb $(C1_SOURCE)/ && \
	  for patch in $(C1_PATCHES); do \
	    (cd $(C1_SOURCE) && patch --quiet --no-backup-if-mismatch -F0 -p1) < $$patch || exit 1; \
	  done && mv $@.new $@ && echo "C1 sources patched: $(C1_PATCHES)"; fi
$(C1_SOURCE_FILES): $(C1_SOURCE)/sources.sum ;
.PHONY: c1-source
c1-source: $(C1_SOURCE)/sources.sum

# D0's sources: C1's patched copy with D0's whole units of rtl_d0/ in place of C1's, made again when the
# content of either changes. 'make d0-source' prints each unit's difference from C1's copy.
D0_UNITS ?= $(wildcard rtl_d0/*.sv)
$(D0_SOURCE)/sources.sum: $(C1_SOURCE)/sources.sum $(D0_UNITS) FORCE
	@mkdir -p $(@D)
	@{ echo 'D0_UNITS=$(D0_UNITS)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  rm -rf $(D0_SOURCE)/rtl $(D0_SOURCE)/tb && cp -r $(C1_SOURCE)/rtl $(C1_SOURCE)/tb $(D0_SOURCE)/ && \
	  $(if $(D0_UNITS),cp $(D0_UNITS) $(D0_SOURCE)/rtl/ &&) mv $@.new $@ && echo "D0 sources: C1's copy with $(D0_UNITS)"; fi
.PHONY: d0-source
d0-source: $(D0_SOURCE)/sources.sum
	@for unit in $(D0_UNITS); do name=$$(basename $$unit); \
	  diff -u --new-file --label c1/rtl/$$name --label $$unit $(C1_SOURCE)/rtl/$$name $$unit; done; true

# C0's constraints: A0's with the reliability review's hold uncertainty and data transition, as B0's;
# D0's: C0's at D0's period
ifeq ($(STEPPING),C0)
$(SDC_DIR)/%.sdc: constraints/%.sdc eco/%.sdc.patch
	@mkdir -p $(@D)
	patch --quiet -F0 -o - constraints/$*.sdc eco/$*.sdc.patch > $@.new && mv $@.new $@
endif
ifeq ($(STEPPING),D0)
$(SDC_DIR)/func.sdc: constraints/func.sdc eco/func.sdc.patch eco/d0_func.sdc.patch
	@mkdir -p $(@D)
	patch --quiet -F0 -o - constraints/func.sdc eco/func.sdc.patch > $@.c0 && \
	  patch --quiet -F0 -o - $@.c0 eco/d0_func.sdc.patch > $@.new && rm $@.c0 && mv $@.new $@
$(SDC_DIR)/shift.sdc: constraints/shift.sdc eco/shift.sdc.patch
	@mkdir -p $(@D)
	patch --quiet -F0 -o - constraints/shift.sdc eco/shift.sdc.patch > $@.new && mv $@.new $@
$(RTL_FILES): $(D0_SOURCE)/sources.sum ;
endif

.PHONY: all synth units floorplan place cts route repair finish gds signoff place-checks place-checks-faults picture check check-faults early early-c0 equiv ci function function-c1 function-d0 d0-reset-x clean FORCE
all: place

synth: $(BUILD_DIR)/synth/ffa_engine.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
repair: $(BUILD_DIR)/final.odb
finish: $(BUILD_DIR)/final.spef
gds: $(BUILD_DIR)/ffa_engine.gds

# A stage runs again when the content of its inputs changes, not their dates: its sum file is
# rewritten only when a sum or a setting differs.
define record_sums
	@mkdir -p $(@D) $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD_DIR)/sums/synth.sum: $(SYNTH_INPUTS) FORCE
	$(call record_sums,LANES=$(LANES) VT_LIST=$(VT_LIST) RTL_FILES=$(RTL_FILES))

$(BUILD_DIR)/sums/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(call record_sums,VT_LIST=$(VT_LIST))

$(BUILD_DIR)/sums/place.sum: $(PLACE_INPUTS) FORCE
	$(call record_sums,VT_LIST=$(VT_LIST))

$(BUILD_DIR)/sums/cts.sum: $(CTS_INPUTS) FORCE
	$(call record_sums,VT_LIST=$(VT_LIST) CTS_ARGS=$(CTS_ARGS))

$(BUILD_DIR)/sums/route.sum: $(ROUTE_INPUTS) FORCE
	$(call record_sums,VT_LIST=$(VT_LIST))

# the last repair may read a sign-off run's parasitics of the routed database (SIGNOFF_SPEF)
SIGNOFF_SPEF ?=
$(BUILD_DIR)/sums/repair.sum: $(REPAIR_INPUTS) $(SIGNOFF_SPEF) FORCE
	$(call record_sums,VT_LIST=$(VT_LIST) SIGNOFF_SPEF=$(SIGNOFF_SPEF))

$(BUILD_DIR)/sums/finish.sum: $(FINISH_INPUTS) FORCE
	$(call record_sums,VT_LIST=$(VT_LIST))

$(BUILD_DIR)/sums/gds.sum: $(GDS_INPUTS) FORCE
	$(call record_sums,VT_LIST=$(VT_LIST))

$(BUILD_DIR)/synth/ffa_engine.v: $(BUILD_DIR)/sums/synth.sum
	@mkdir -p $(@D)
	$(synthesize)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/sums/floorplan.sum
	$(call lay_out,floorplan)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/sums/place.sum
	$(call lay_out,place)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/sums/cts.sum
	$(call lay_out,cts)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/sums/route.sum
	$(call lay_out,route)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/sums/repair.sum
	$(call lay_out,repair)

$(BUILD_DIR)/final.spef: $(BUILD_DIR)/sums/finish.sum
	$(call lay_out,finish)

$(BUILD_DIR)/ffa_engine.gds: $(BUILD_DIR)/sums/gds.sum
	$(stream_gds)

# The whole sign-off runs outside CI and judges every level. A0, C0 and D0 are built side by side, then C1's
# metal change on C0's routed design. A0 is judged while the B0 ECO is built from A0's routed design, then
# B0, C0, C1 and D0 in turn, each with the project's checks on its routed layout (B0's equivalence with A0,
# C0's with A0, C1's comparison with C0, D0's proof against its RTL). A0's and B0's whole runs take turns
# (a lock file), since each can take most of the machine's memory. Every level is judged, and the target
# fails if any failed. By default each run renews its level's figures in runs/signoff.csv, which is then
# committed. A release compares with that committed record and can't write it: 'make signoff SIGNOFF_RECORD=
# SIGNOFF_FLAGS=--release', or per level, such as 'SIGNOFF_A0_ARGS=--release' while B0 is still recorded.
SIGNOFF_RECORD ?= --record
SIGNOFF_FLAGS ?=
SIGNOFF_A0_ARGS ?= $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS)
SIGNOFF_B0_ARGS ?= $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS)
SIGNOFF_JOBS ?= $(THREADS)
A0_CHECK_DIR = $(BUILD_DIR)/checks_routed
.PHONY: signoff-a0 signoff-b0 signoff-builds build-a0 build-c0 build-d0
signoff:
	$(MAKE) -j3 --no-print-directory signoff-builds THREADS=$(THREADS)
	$(MAKE) --no-print-directory c1 THREADS=$(THREADS)
	@mkdir -p build/signoff
	@start=$$(date +%s); status=0; \
	  $(MAKE) -j2 --no-print-directory signoff-a0 signoff-b0 THREADS=$(THREADS) || status=1; \
	  for level in c0 c1 d0; do $(MAKE) --no-print-directory signoff-$$level THREADS=$(THREADS) || status=1; done; \
	  echo "every level judged in $$(( $$(date +%s) - start )) s, status $$status"; \
	  grep -h '^SIGNOFF' build/signoff/a0.log build/signoff/b0.log build/signoff/c0.log build/signoff/c1.log \
	    build/signoff/d0.log; exit $$status

# the three laid-out levels; they share no build folder or source copy
signoff-builds: build-a0 build-c0 build-d0
build-a0:
	$(MAKE) --no-print-directory gds finish THREADS=$(THREADS)
build-c0:
	$(MAKE) --no-print-directory gds finish picture STEPPING=C0 THREADS=$(THREADS)
build-d0:
	$(MAKE) --no-print-directory gds finish picture STEPPING=D0 THREADS=$(THREADS)

signoff-a0:
	@status=0; \
	  flock build/signoff/whole.lock signoff run signoff/ffa_engine.toml -j $(SIGNOFF_JOBS) --out build/signoff/ffa_engine $(SIGNOFF_A0_ARGS) \
	    > build/signoff/a0.log 2>&1 || status=1; tail -1 build/signoff/a0.log; \
	  $(MAKE) --no-print-directory layout-checks CHECK_DEF=$(BUILD_DIR)/final.def CHECK_SPEF=$(BUILD_DIR)/final.spef \
	    CHECK_DIR=$(A0_CHECK_DIR) CHECK_THREADS=$(THREADS) > build/signoff/a0_checks.log 2>&1 || status=1; \
	  grep -E '^(check |[A-Z ]+ (PASS|FAIL))' build/signoff/a0_checks.log; echo "A0 judged, status $$status"; \
	  exit $$status

# Stepping C0 alone: its build beside A0's, its whole sign-off run, the project's checks on its routed layout
# and its equivalence with A0. A release: 'make signoff-c0 SIGNOFF_RECORD= SIGNOFF_FLAGS=--release'.
SIGNOFF_C0_ARGS ?= $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS)
C0_CHECK_DIR = build/ffa_engine_c0/checks_routed
.PHONY: signoff-c0
signoff-c0:
	$(MAKE) gds finish picture STEPPING=C0 THREADS=$(THREADS)
	$(MAKE) gds finish THREADS=$(THREADS)
	@mkdir -p build/signoff
	@status=0; \
	  signoff run signoff/ffa_engine_c0.toml -j $(SIGNOFF_JOBS) --out build/signoff/ffa_engine_c0 $(SIGNOFF_C0_ARGS) \
	    > build/signoff/c0.log 2>&1 || status=1; tail -1 build/signoff/c0.log; \
	  $(MAKE) --no-print-directory layout-checks CHECK_DEF=build/ffa_engine_c0/final.def \
	    CHECK_SPEF=build/ffa_engine_c0/final.spef CHECK_DIR=$(C0_CHECK_DIR) CHECK_THREADS=$(THREADS) \
	    > build/signoff/c0_checks.log 2>&1 || status=1; \
	  $(MAKE) --no-print-directory check STEPPING=C0 >> build/signoff/c0_checks.log 2>&1 || status=1; \
	  $(MAKE) --no-print-directory check-routed STEPPING=C0 >> build/signoff/c0_checks.log 2>&1 || status=1; \
	  $(MAKE) --no-print-directory c0-equiv THREADS=$(THREADS) >> build/signoff/c0_checks.log 2>&1 || status=1; \
	  grep -E '^(check |[A-Z ]+ (PASS|FAIL))|Verdict:|passed, .* failed' build/signoff/c0_checks.log; \
	  echo "C0 judged, status $$status"; exit $$status

# Stepping C1 alone: the patch on C0's routed design, its whole sign-off run, the project's checks on its
# routed layout, the floorplan check on its routed DEF, and its comparison with C0. A release:
# 'make signoff-c1 SIGNOFF_RECORD= SIGNOFF_FLAGS=--release'.
SIGNOFF_C1_ARGS ?= $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS)
C1_CHECK_DIR = build/ffa_engine_c1/checks_routed
.PHONY: signoff-c1
signoff-c1:
	$(MAKE) c1 THREADS=$(THREADS)
	@mkdir -p build/signoff
	@status=0; \
	  signoff run signoff/ffa_engine_c1.toml -j $(SIGNOFF_JOBS) --out build/signoff/ffa_engine_c1 $(SIGNOFF_C1_ARGS) \
	    > build/signoff/c1.log 2>&1 || status=1; tail -1 build/signoff/c1.log; \
	  $(MAKE) --no-print-directory layout-checks CHECK_DEF=build/ffa_engine_c1/final.def \
	    CHECK_SPEF=build/ffa_engine_c1/final.spef CHECK_DIR=$(C1_CHECK_DIR) CHECK_DESIGN=design_c1.json CHECK_THREADS=$(THREADS) \
	    > build/signoff/c1_checks.log 2>&1 || status=1; \
	  $(MAKE) --no-print-directory check-routed CHECK_ROUTED_DEF=build/ffa_engine_c1/final.def \
	    CHECK_ROUTED_NETLIST=build/ffa_engine_c1/synth/ffa_engine.v >> build/signoff/c1_checks.log 2>&1 || status=1; \
	  $(MAKE) --no-print-directory c1-equiv-c0 c1-equiv-c0-fault >> build/signoff/c1_checks.log 2>&1 || status=1; \
	  grep -E '^(check |points: |[A-Z ]+ (PASS|FAIL))|Verdict:|passed, .* failed' build/signoff/c1_checks.log; \
	  echo "C1 judged, status $$status"; exit $$status

# Stepping D0 alone: its build beside C1's, its whole sign-off run, the project's checks on its routed layout
# (scan shift, cell statistics, idle power with D0's bench at 833 ps, the floorplan check on its routed DEF)
# and the proof of its synthesized netlist against its RTL. C1's routed build is made too, since D0's frozen
# check reads it. A release:
# 'make signoff-d0 SIGNOFF_RECORD= SIGNOFF_FLAGS=--release'.
SIGNOFF_D0_ARGS ?= $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS)
D0_CHECK_DIR = build/ffa_engine_d0/checks_routed
.PHONY: signoff-d0
signoff-d0:
	$(MAKE) gds finish picture STEPPING=D0 THREADS=$(THREADS)
	$(MAKE) c1 THREADS=$(THREADS)
	@mkdir -p build/signoff
	@status=0; \
	  signoff run signoff/ffa_engine_d0.toml -j $(SIGNOFF_JOBS) --out build/signoff/ffa_engine_d0 $(SIGNOFF_D0_ARGS) \
	    > build/signoff/d0.log 2>&1 || status=1; tail -1 build/signoff/d0.log; \
	  $(MAKE) --no-print-directory layout-checks CHECK_DEF=build/ffa_engine_d0/final.def \
	    CHECK_SPEF=build/ffa_engine_d0/final.spef CHECK_DIR=$(D0_CHECK_DIR) CHECK_DESIGN=design_d0.json \
	    CHECK_THREADS=$(THREADS) > build/signoff/d0_checks.log 2>&1 || status=1; \
	  $(MAKE) --no-print-directory check-routed STEPPING=D0 CHECK_KEPT_OUTLINE=build/ffa_engine_c1/final.def \
	    >> build/signoff/d0_checks.log 2>&1 || status=1; \
	  $(MAKE) --no-print-directory equiv-d0 THREADS=$(THREADS) >> build/signoff/d0_checks.log 2>&1 || status=1; \
	  grep -E '^(check |[A-Z ]+ (PASS|FAIL))|Verdict:|passed, .* failed' build/signoff/d0_checks.log; \
	  echo "D0 judged, status $$status"; exit $$status

# cells by unit, from a build that keeps the units apart
units: $(BUILD_DIR)/sums/synth.sum
	@mkdir -p $(BUILD_DIR)/units
	$(count_units)
	awk '$$1 ~ /_ASAP7_75t_|^fakeram/ && $$NF == "(" {name = $$2; sub(/^\\/, "", name); \
	  unit = (name ~ /^u_[a-z_]+\./) ? substr(name, 1, index(name, ".") - 1) : "top"; cells[unit]++; total++} \
	  END {for (unit in cells) printf "%-12s %7d\n", unit, cells[unit]; printf "%-12s %7d\n", "all", total}' \
	  $(BUILD_DIR)/units/units.v | sort > $(BUILD_DIR)/reports/units.txt
	cat $(BUILD_DIR)/reports/units.txt

# views and checks of the placed design
picture: $(BUILD_DIR)/final.odb
	$(call picture_command,floorplan) && $(call picture_command,routing)

check: $(BUILD_DIR)/place.odb
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/place.def --netlist $(BUILD_DIR)/synth/ffa_engine.v

# spoiled copies of the placed design, each of which the floorplan check must fail
check-faults: $(BUILD_DIR)/place.odb
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/place.def --netlist $(BUILD_DIR)/synth/ffa_engine.v --self-test

place-checks: $(BUILD_DIR)/place.odb
	$(check_placed)

place-checks-faults: $(BUILD_DIR)/place.odb
	$(check_placed_faults)

early: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD_DIR)/signoff_early --early $(BUILD_DIR)/place.def

# the same on stepping C0's placed design
early-c0:
	$(MAKE) --no-print-directory early STEPPING=C0 THREADS=$(THREADS)

equiv: $(BUILD_DIR)/synth/ffa_engine.v
	$(prove_synthesis)

# The early check of the levels that CI does not place: B0 on A0's placed design (B0's cells before its ECO)
# under B0's constraints, C1 and D0 on their synthesized netlists. Their inputs are made one after the other,
# since C1's and D0's source copies share a sum file, and the three runs then go side by side, each on
# EARLY_THREADS.
EARLY_DIR := build/signoff_early_levels
EARLY_THREADS ?= 4
EARLY_INPUT_b0 := build/ffa_engine/place.def
EARLY_INPUT_c1 := build/ffa_engine_c1/synth/ffa_engine.v
EARLY_INPUT_d0 := build/ffa_engine_d0/synth/ffa_engine.v
early_b0 = signoff run signoff/ffa_engine_b0.toml -D eco=$(patsubst build/%,%,$(B0_DIR)) -j $(EARLY_THREADS) \
  --out $(EARLY_DIR)/b0 --early $(EARLY_INPUT_b0)
early_c1 = signoff run signoff/ffa_engine_c1.toml -j $(EARLY_THREADS) --out $(EARLY_DIR)/c1 --early $(EARLY_INPUT_c1)
early_d0 = signoff run signoff/ffa_engine_d0.toml -j $(EARLY_THREADS) --out $(EARLY_DIR)/d0 --early $(EARLY_INPUT_d0)
.PHONY: early-inputs early-b0 early-c1 early-d0 early-levels early-faults equiv-d0 equiv-d0-fault
early-inputs:
	$(MAKE) --no-print-directory place $(B0_DIR)/constraints/func.sdc $(B0_DIR)/constraints/shift.sdc
	$(MAKE) --no-print-directory STEPPING=C0 build/ffa_engine_c0/constraints/func.sdc build/ffa_engine_c0/constraints/shift.sdc
	$(MAKE) --no-print-directory synth STEPPING=C1
	$(MAKE) --no-print-directory synth build/ffa_engine_d0/constraints/shift.sdc STEPPING=D0
early-b0 early-c1 early-d0: early-inputs
	@mkdir -p $(EARLY_DIR)
	$(early_$(subst early-,,$@))
early-levels: early-inputs
	@mkdir -p $(EARLY_DIR)
	@$(early_b0) > $(EARLY_DIR)/b0.log 2>&1 & b0=$$!; $(early_c1) > $(EARLY_DIR)/c1.log 2>&1 & c1=$$!; \
	  $(early_d0) > $(EARLY_DIR)/d0.log 2>&1 & d0=$$!; status=0; \
	  for level in b0:$$b0 c1:$$c1 d0:$$d0; do \
	    wait $${level#*:} || status=1; cat $(EARLY_DIR)/$${level%%:*}.log; \
	  done; exit $$status

# Each early check above must fail on a copy of its level's constraints with an exception that names no
# port. The copy takes the place of the level's constraint folder through the configuration's variable.
EARLY_FAULT_DIR := build/early_faults
EARLY_FAULTS = b0:ffa_engine_b0:eco:$(patsubst build/%,%,$(B0_DIR)):$(EARLY_INPUT_b0) \
  c1:ffa_engine_c1:start:ffa_engine_c0:$(EARLY_INPUT_c1) d0:ffa_engine_d0:layout:ffa_engine_d0:$(EARLY_INPUT_d0)
early-faults: early-inputs
	@status=0; for fault in $(EARLY_FAULTS); do \
	  set -- $$(echo $$fault | tr ':' ' '); copy=$(EARLY_FAULT_DIR)/$$1; mkdir -p $$copy/constraints; \
	  cp build/$$4/constraints/func.sdc build/$$4/constraints/shift.sdc $$copy/constraints/; \
	  echo 'set_false_path -from [get_ports no_such_port]' >> $$copy/constraints/func.sdc; \
	  if signoff run signoff/$$2.toml -D $$3=$${copy#build/} -j $(THREADS) --out $$copy/signoff --early $$5 \
	      > $$copy/signoff.log 2>&1; then echo "FAIL $$1: the early check passed a constraint that names no port"; status=1; \
	  elif grep -q no_such_port $$copy/signoff.log $$copy/signoff/report.json; then \
	    echo "$$1 refused: $$(grep -m1 '^FAIL' $$copy/signoff.log)"; \
	  else echo "FAIL $$1: the early check failed for another reason"; tail -5 $$copy/signoff.log; status=1; fi; \
	done; exit $$status

# D0's synthesized netlist against D0's RTL; sign-off's register check leaves the normalizer's carry-save
# registers to this proof
equiv-d0:
	$(MAKE) --no-print-directory equiv STEPPING=D0 THREADS=$(THREADS)

# the proof above must fail when D0's normalizer is edited and the netlist is not made again
equiv-d0-fault:
	$(MAKE) --no-print-directory synth STEPPING=D0 THREADS=$(THREADS)
	$(prove_d0_fault)

clean:
	rm -rf $(BUILD_DIR)

# the test command: function checks, a strict read of every level's RTL, the flow through placement, the proofs of
# A0's and D0's synthesized netlists, the early check of every level and the checks of the placed design
CI_STEPS := function function-c1 function-d0 strict-read place place-checks place-checks-faults equiv equiv-d0 early early-c0 \
  early-levels check check-faults sim-reset-x d0-reset-x
ci:
	@mkdir -p build/ci
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step THREADS=$(THREADS) > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; tail -n 30 build/ci/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

function:
	signoff run signoff/ffa_engine.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff_function

# C1's patched copy: lock, design and bench; its coverage and mutants run in its whole sign-off run
function-c1: c1-source
	signoff run signoff/ffa_engine_c1.toml --only lock,design,bench -j $(THREADS) --out build/signoff_function_c1

# D0's source copy: lock, design and bench; its coverage and mutants run in its whole sign-off run
function-d0:
	$(MAKE) --no-print-directory d0-source STEPPING=D0 > /dev/null
	signoff run signoff/ffa_engine_d0.toml --only lock,design,bench -j $(THREADS) --out build/signoff_function_d0

# Every level's RTL elaborated by a reader that enforces declaration before use (IEEE 1800), the kit's
# clock gate and the macro read from Liberty as black boxes. A0, B0 and C0 share rtl/; C1 and D0 read
# their source copies. The case in tests/cases/strict_read must be refused first, or the read proves nothing.
STRICT_READ_DIR := build/strict_read
STRICT_READ_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
strict_read = yosys -p "$(foreach lib,$(STRICT_READ_LIBS),read_liberty -lib $(lib); )read_slang --top $(1) $(2)" \
  > $(STRICT_READ_DIR)/$(3).log 2>&1
.PHONY: strict-read
strict-read: c1-source
	@$(MAKE) --no-print-directory d0-source STEPPING=D0 > /dev/null
	@mkdir -p $(STRICT_READ_DIR)
	@if $(call strict_read,use_before_declaration,tests/cases/strict_read/use_before_declaration.sv,bad_case); then \
	  echo "FAIL the strict read accepts tests/cases/strict_read/use_before_declaration.sv"; exit 1; fi; \
	  grep -q "used before its declaration" $(STRICT_READ_DIR)/bad_case.log || \
	    { echo "FAIL the bad case was refused for another reason"; grep error: $(STRICT_READ_DIR)/bad_case.log; exit 1; }; \
	  echo "bad case refused: $$(grep -m1 -o "identifier '[a-z_]*' used before its declaration" $(STRICT_READ_DIR)/bad_case.log)"
	@status=0; for level in A0:design.json C1:design_c1.json D0:design_d0.json; do \
	  name=$${level%%:*}; design=$${level#*:}; \
	  files=$$(python3 -c "import json; print(' '.join(json.load(open('$$design'))['files']))"); \
	  if $(call strict_read,ffa_engine,$$files,$$name); then echo "PASS $$name ($$design)"; \
	  else echo "FAIL $$name ($$design)"; grep -A2 "error:" $(STRICT_READ_DIR)/$$name.log; status=1; fi; \
	done; exit $$status

# the four-state reset check on D0's source copy
d0-reset-x:
	$(MAKE) --no-print-directory d0-source STEPPING=D0 > /dev/null
	$(MAKE) --no-print-directory sim-reset-x SIM_DESIGN=design_d0.json SIM_DIR=build/d0_verif

# checks of the laid-out design and the simulations
include tools/checks.mk tools/sim.mk

# proofs that the surviving mutants change no output of their units
include tools/proofs.mk

# the B0 hold and slew ECO, on a copy of A0's routed design
include tools/eco.mk tools/c0.mk tools/c1.mk
.PHONY: b0
b0: $(B0_DIR)/ffa_engine.gds

# hand-off views of each level, one level after the other; B0's folder comes from the ECO's make include
include tools/handoff.mk
HANDOFF_LEVELS ?= A0 B0 C0 C1 D0
.PHONY: handoff
handoff:
	@for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory handoff-level LEVEL=$$level || exit 1; \
	done

# B0's half of the whole sign-off, after the ECO's make include has named its folder
signoff-b0: $(B0_DIR)/ffa_engine.gds
	@status=0; \
	  $(MAKE) --no-print-directory b0-equiv b0-checks THREADS=$(THREADS) > build/signoff/b0_checks.log 2>&1 || status=1; \
	  flock build/signoff/whole.lock signoff run signoff/ffa_engine_b0.toml -D eco=$(patsubst build/%,%,$(B0_DIR)) \
	    -j $(SIGNOFF_JOBS) --out build/signoff/ffa_engine_b0 $(SIGNOFF_B0_ARGS) > build/signoff/b0.log 2>&1 || status=1; \
	  tail -1 build/signoff/b0.log; grep -E '^(check |compare: |[A-Z ]+ (PASS|FAIL))|Verdict:' build/signoff/b0_checks.log; \
	  echo "B0 judged, status $$status"; exit $$status

# D0's ports: the table of C1's routed pins that D0's floorplan reads, made again and compared
.PHONY: d0-pins
d0-pins: build/ffa_engine_c1/final.def
	python3 scripts/pin_table.py $< > build/d0_pins.tsv
	diff flow/d0_pins.tsv build/d0_pins.tsv

# D0's starting point: every setup path of C1's hand-off (netlist and sign-off parasitics at SS) that misses
# D0's constraints, by family, and the port paths against their budgets
D0_PATHS_DIR := build/d0_paths
.PHONY: d0-paths
d0-paths:
	$(MAKE) --no-print-directory STEPPING=D0 build/ffa_engine_d0/constraints/func.sdc
	@mkdir -p $(D0_PATHS_DIR)
	NETLIST=build/handoff/C1/ffa_engine.v SPEF=build/handoff/C1/ffa_engine_SS.spef \
	  SDC=build/ffa_engine_d0/constraints/func.sdc OUT=$(D0_PATHS_DIR)/paths.tsv VT_TAGS="$(VT_TAGS)" \
	  sta -no_init -exit scripts/path_families.tcl > $(D0_PATHS_DIR)/sta.log 2>&1
	python3 scripts/path_families.py $(D0_PATHS_DIR)/paths.tsv | tee $(D0_PATHS_DIR)/families.txt

# D0's routed design beside C1's: the setup paths within 80 ps of the clock at SS and the hold paths within
# 12 ps at FF, by family, each level under its own constraints
D0_FAMILIES_DIR := build/d0_families
D0_FAMILY_RUNS := d0:build/ffa_engine_d0/final.v:build/ffa_engine_d0/final.spef:build/ffa_engine_d0/final.spef:build/ffa_engine_d0/constraints/func.sdc \
  c1:build/handoff/C1/ffa_engine.v:build/handoff/C1/ffa_engine_SS.spef:build/handoff/C1/ffa_engine_FF.spef:build/ffa_engine_c0/constraints/func.sdc
.PHONY: d0-families
d0-families:
	@mkdir -p $(D0_FAMILIES_DIR)
	@for run in $(D0_FAMILY_RUNS); do \
	  set -- $$(echo $$run | tr ':' ' '); \
	  for side in SS:max:80:$$3 FF:min:12:$$4; do \
	    set -- $$1 $$2 $$3 $$4 $$5 $$(echo $$side | tr ':' ' '); out=$(D0_FAMILIES_DIR)/$$1_$$6_$$7; \
	    NETLIST=$$2 SPEF=$$9 SDC=$$5 OUT=$$out.tsv CORNER=$$6 DELAY=$$7 SLACK_MAX=$$8 VT_TAGS="$(VT_TAGS)" \
	      sta -no_init -exit scripts/path_families.tcl > $$out.log 2>&1 || exit 1; \
	    python3 scripts/path_families.py $$out.tsv "within $$8 ps of the clock" > $$out.txt || exit 1; \
	    head -1 $$out.txt; \
	  done; \
	done
