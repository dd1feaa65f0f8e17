# simulation targets, included from the top Makefile and run from the project's root

SIM_DIR ?= build/verif
SIM_THREADS ?= 2
VERILATOR ?= verilator
POPPY ?= poppy
PERIOD_NS ?= 0.943

design_key = $(shell python3 -c "import json; d = json.load(open('$(or $(2),design.json)')); print(' '.join($(1)))")
SIM_RTL := $(call design_key,d['files'])
SIM_BENCH := $(call design_key,d['bench']['files'])
# runs with their words joined by '~'
SIM_RUNS := $(shell python3 -c "import json; \
  print(' '.join(p.replace(' ', '~') for p in json.load(open('design.json'))['bench']['plusargs']))")

# D0's bench: every run of design_d0.json on D0's source copy, or on a trial copy (D0_SOURCE)
ifeq ($(SIM_DESIGN),design_d0.json)
SIM_RTL := $(patsubst build/ffa_engine_d0/source/%,$(D0_SOURCE)/%,$(call design_key,d['files'],$(SIM_DESIGN)))
SIM_BENCH := $(patsubst build/ffa_engine_d0/source/%,$(D0_SOURCE)/%,$(call design_key,d['bench']['files'],$(SIM_DESIGN)))
SIM_RUNS := $(call design_key,'~'.join(p.split()) for p in d['bench']['plusargs'],$(SIM_DESIGN))
PERIOD_NS := 0.833
$(SIM_RTL) $(SIM_BENCH): $(D0_SOURCE)/sources.sum ;
endif
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $(VERILATOR_EXTRA) \
  --build-jobs $(SIM_THREADS) --threads 1

.PHONY: sim-model sim-bench sim-lanes8 sim-reset-x sim-reset-x-fault c1-bench-rules

# reference model against hand-worked and direct forms
$(SIM_DIR)/model/check: tb/ffa_model_pkg.sv tb/ffa_model_check.sv
	mkdir -p $(@D)/obj
	$(VERILATOR) $(VERILATOR_FLAGS) --top ffa_model_check -Mdir $(SIM_DIR)/model/obj -o ../check $^

sim-model: $(SIM_DIR)/model/check
	$< | tee $(SIM_DIR)/model/check.log
	grep -q "^MODEL CHECK PASS" $(SIM_DIR)/model/check.log

# testbench, every run of design.json
$(SIM_DIR)/bench/bench: $(SIM_RTL) $(SIM_BENCH)
	mkdir -p $(@D)/obj
	$(VERILATOR) $(VERILATOR_FLAGS) --top ffa_engine_tb -Mdir $(SIM_DIR)/bench/obj -o ../bench \
	  $(KIT_CELLS) $(SIM_RTL) $(SIM_BENCH)

sim-bench: $(SIM_DIR)/bench/bench
	@status=0; for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr '~' ' '); name=$$(echo $$run | tr -d '+' | tr '~' ','); \
	  start=$$(date +%s.%N); \
	  $< $$args +period_ns=$(PERIOD_NS) > $(SIM_DIR)/bench/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/bench/$$name.log | grep -v '^$$' | tail -1); \
	  printf '%-28s %6.1f s  %s\n' "$$name" $$(echo "$$end - $$start" | bc) "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# the same bench with the engine at eight lanes; only the instance line changes
$(SIM_DIR)/lanes8/ffa_engine_tb.sv: tb/ffa_engine_tb.sv
	mkdir -p $(@D)
	sed 's/^  ffa_engine dut (/  ffa_engine #(.LANES(8)) dut (/' $< > $@
	grep -q 'LANES(8)' $@

$(SIM_DIR)/lanes8/bench: $(SIM_RTL) $(filter-out tb/ffa_engine_tb.sv,$(SIM_BENCH)) $(SIM_DIR)/lanes8/ffa_engine_tb.sv
	mkdir -p $(@D)/obj
	$(VERILATOR) $(VERILATOR_FLAGS) --top ffa_engine_tb -Mdir $(SIM_DIR)/lanes8/obj -o ../bench $(KIT_CELLS) $^

sim-lanes8: $(SIM_DIR)/lanes8/bench
	$< +test=workload +period_ns=$(PERIOD_NS) | tee $(SIM_DIR)/lanes8/workload.log | grep -E 'FIGURE|BENCH'
	grep -q "^BENCH PASS" $(SIM_DIR)/lanes8/workload.log && ! grep -q "BENCH FAIL" $(SIM_DIR)/lanes8/workload.log

# four-state run from an unknown start through reset and one block
RESET_X_RUN = $(POPPY) sim -f $(1) --top ffa_reset_x_tb --seed 1 --timescale 1ns/1ps -nospecify

$(SIM_DIR)/reset_x/files.f: design.json
	mkdir -p $(@D)
	printf '%s\n' -v $(KIT_CELLS) tb/fakeram_256x64.sv tb/ffa_model_pkg.sv $(SIM_RTL) tb/ffa_reset_x_tb.sv > $@

sim-reset-x: $(SIM_DIR)/reset_x/files.f $(SIM_RTL) tb/ffa_reset_x_tb.sv
	$(call RESET_X_RUN,$<) 2>&1 | tee $(SIM_DIR)/reset_x/run.log
	grep -q "RESET X CHECK PASS" $(SIM_DIR)/reset_x/run.log

# the same run on a copy whose reset synchronizer never asserts; it must fail
RESET_X_FAULT_DIR := $(SIM_DIR)/reset_x_fault

sim-reset-x-fault: $(SIM_RTL) tb/ffa_reset_x_tb.sv
	rm -rf $(RESET_X_FAULT_DIR)
	mkdir -p $(RESET_X_FAULT_DIR)/rtl
	cp $(SIM_RTL) $(RESET_X_FAULT_DIR)/rtl/
	sed -i "s/^\(\s*assign rst = \).*;/\1 1'b0;/" $(RESET_X_FAULT_DIR)/rtl/ffa_reset_sync.sv
	grep -q "assign rst = *1'b0;" $(RESET_X_FAULT_DIR)/rtl/ffa_reset_sync.sv
	printf '%s\n' -v $(KIT_CELLS) tb/fakeram_256x64.sv tb/ffa_model_pkg.sv \
	  $(patsubst rtl/%,$(RESET_X_FAULT_DIR)/rtl/%,$(SIM_RTL)) tb/ffa_reset_x_tb.sv > $(RESET_X_FAULT_DIR)/files.f
	if $(call RESET_X_RUN,$(RESET_X_FAULT_DIR)/files.f) > $(RESET_X_FAULT_DIR)/run.log 2>&1; then \
	  echo "the reset check passed a design without reset"; exit 1; fi
	grep -m 3 -i "error" $(RESET_X_FAULT_DIR)/run.log

# C1's patched model and bench under either threshold rule, built against the released RTL and C1's RTL
C1_BENCH_DIR := build/c1_bench/rules
C1_RTL := $(call design_key,d['files'],design_c1.json)
C1_BENCH := $(call design_key,d['bench']['files'],design_c1.json)
C1_RUNS := $(call design_key,'~'.join(p.split()) for p in d['bench']['plusargs'],design_c1.json)
C1_RULE_RUN := test=threshold,seed=1

# build, version, model version and the outcome that the runs must give. The last two cases give the model
# the other rule, so only the bench's own expectations can fail.
C1_RULE_CASES := c1:2:2:pass released:1:1:pass released:2:2:fail c1:1:1:fail released:2:1:fail c1:1:2:fail

$(C1_SOURCE)/tb/ffa_model_check.sv: $(C1_SOURCE)/sources.sum ;

$(C1_BENCH_DIR)/model/check: $(C1_SOURCE)/tb/ffa_model_pkg.sv $(C1_SOURCE)/tb/ffa_model_check.sv
	mkdir -p $(@D)/obj
	$(VERILATOR) $(VERILATOR_FLAGS) --top ffa_model_check -Mdir $(@D)/obj -o ../check $^

$(C1_BENCH_DIR)/released/bench: $(SIM_RTL) $(C1_BENCH)
$(C1_BENCH_DIR)/c1/bench: $(C1_RTL) $(C1_BENCH)
$(C1_BENCH_DIR)/released/bench $(C1_BENCH_DIR)/c1/bench:
	mkdir -p $(@D)/obj
	$(VERILATOR) $(VERILATOR_FLAGS) --top ffa_engine_tb -Mdir $(@D)/obj -o ../bench $(KIT_CELLS) $^

# A case that must fail passes only when the threshold run fails with a check's message. A run that ends
# without a verdict fails its case.
c1-bench-rules: $(C1_BENCH_DIR)/model/check $(C1_BENCH_DIR)/released/bench $(C1_BENCH_DIR)/c1/bench
	$< > $(C1_BENCH_DIR)/model/check.log 2>&1; grep -m 1 "^MODEL CHECK" $(C1_BENCH_DIR)/model/check.log
	grep -q "^MODEL CHECK PASS" $(C1_BENCH_DIR)/model/check.log
	@status=0; for case in $(C1_RULE_CASES); do \
	  set -- $$(echo $$case | tr ':' ' '); build=$$1; version=$$2; model=$$3; want=$$4; \
	  dir=$(C1_BENCH_DIR)/$${build}_version$${version}_model$${model}; mkdir -p $$dir; \
	  echo "$$build RTL, version $$version, model version $$model: must $$want"; \
	  failed=0; broken=0; rule_seen=0; rule_failed=0; \
	  for run in $(C1_RUNS); do \
	    args=$$(echo $$run | tr '~' ' '); name=$$(echo $$run | tr -d '+' | tr '~' ','); log=$$dir/$$name.log; \
	    if [ "$$name" = "$(C1_RULE_RUN)" ]; then rule_seen=1; fi; \
	    $(C1_BENCH_DIR)/$$build/bench $$args +version=$$version +model_version=$$model +period_ns=$(PERIOD_NS) \
	      > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); message=$$(grep -m 1 'BENCH FAIL' $$log); \
	    if [ "$$last" = "BENCH PASS" ] && [ -z "$$message" ]; then \
	      echo "  PASS $$name"; \
	    elif [ -n "$$message" ]; then \
	      echo "  FAIL $$name: $$message"; failed=1; \
	      if [ "$$name" = "$(C1_RULE_RUN)" ]; then rule_failed=1; fi; \
	    else \
	      echo "  FAIL $$name without a verdict: $$last"; broken=1; \
	    fi; \
	  done; \
	  verdict=no; \
	  [ $$want = pass ] && [ $$failed = 0 ] && verdict=yes; \
	  [ $$want = fail ] && [ $$rule_failed = 1 ] && verdict=yes; \
	  [ $$broken = 1 ] || [ $$rule_seen = 0 ] && verdict=no; \
	  if [ $$verdict = yes ]; then echo "  as expected"; else echo "  NOT AS EXPECTED"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "C1 BENCH RULES PASS"; else echo "C1 BENCH RULES FAIL"; fi; exit $$status

# D0's bench on its source copy (D0_SOURCE and D0_UNITS choose a trial copy, D0_SIM_DIR its folder)
D0_SIM_DIR ?= build/d0_bench
.PHONY: d0-bench
d0-bench:
	$(MAKE) --no-print-directory sim-bench SIM_DESIGN=design_d0.json SIM_DIR=$(D0_SIM_DIR) \
	  D0_SOURCE=$(D0_SOURCE) D0_UNITS="$(D0_UNITS)"

# the threshold run of C1's patched bench at seeds 1 to 40, judged as sim-bench judges a run. A run must also
# name its own seed and version, so that a plusarg the bench did not read can't pass as the default.
C1_SEEDS ?= $(shell seq 1 40)
C1_SEEDS_BUILD ?= c1
C1_SEEDS_VERSION ?= 2
C1_SEEDS_DIR ?= build/c1_bench/seeds_$(C1_SEEDS_BUILD)_version$(C1_SEEDS_VERSION)
.PHONY: c1-threshold-seeds
c1-threshold-seeds: $(C1_BENCH_DIR)/$(C1_SEEDS_BUILD)/bench
	@mkdir -p $(C1_SEEDS_DIR)
	@start=$$(date +%s); count=0; passed=0; missed=; \
	for seed in $(C1_SEEDS); do \
	  count=$$((count + 1)); log=$(C1_SEEDS_DIR)/threshold_seed$$seed.log; \
	  $< +test=threshold +seed=$$seed +version=$(C1_SEEDS_VERSION) +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); message=$$(grep -m 1 'BENCH FAIL' $$log); \
	  if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && [ -z "$$message" ] && \
	      grep -q "^test threshold seed $$seed version $(C1_SEEDS_VERSION)$$" $$log; then \
	    passed=$$((passed + 1)); echo "PASS seed $$seed"; \
	  else \
	    missed="$$missed $$seed"; echo "FAIL seed $$seed: $${message:-exit $$status, last line: $$last}"; \
	  fi; \
	done; \
	echo "$$passed of $$count seeds passed on the $(C1_SEEDS_BUILD) build under version $(C1_SEEDS_VERSION) in $$(( $$(date +%s) - start )) s"; \
	if [ $$count -gt 0 ] && [ -z "$$missed" ]; then echo "C1 THRESHOLD SEEDS PASS"; \
	else echo "C1 THRESHOLD SEEDS FAIL, seeds missed:$${missed:- none run}"; exit 1; fi

# The rate at LANES = 8, interval by interval: the bench of each level at 8 lanes, in Poppy, with a line printed
# at every block's last beat. The first interval is short, because the first block waits for no scorer, so the
# rate is the mean of the intervals from the second block on. A0, B0 and C0 share A0's RTL.
LANES8_DIR ?= build/lanes8_intervals
LANES8_LEVELS ?= A0:design.json:0.943 C1:design_c1.json:0.943 D0:design_d0.json:0.833
.PHONY: lanes8-intervals
lanes8-intervals: c1-source
	@$(MAKE) --no-print-directory d0-source STEPPING=D0 > /dev/null
	@status=0; for level in $(LANES8_LEVELS); do \
	  set -- $$(echo $$level | tr ':' ' '); dir=$(LANES8_DIR)/$$1; mkdir -p $$dir; \
	  bench=$$(python3 -c "import json; print([f for f in json.load(open('$$2'))['bench']['files'] if f.endswith('/ffa_engine_tb.sv')][0])"); \
	  sed -e 's/^  ffa_engine dut (/  ffa_engine #(.LANES(8)) dut (/' \
	    -e 's/^\( *\)complete_cycle.push_back(cycle);/&\n\1$$display("INTERVAL block %0d last beat at cycle %0d", complete_cycle.size() - 1, cycle);/' \
	    $$bench > $$dir/ffa_engine_tb.sv; \
	  grep -q 'LANES(8)' $$dir/ffa_engine_tb.sv && grep -q INTERVAL $$dir/ffa_engine_tb.sv || { echo "$$1: bench copy not made"; exit 1; }; \
	  python3 -c "import json; d = json.load(open('$$2')); \
	    print('\n'.join(d['files'] + [f for f in d['bench']['files'] if not f.endswith('/ffa_engine_tb.sv')]))" > $$dir/files.f; \
	  echo $$dir/ffa_engine_tb.sv >> $$dir/files.f; echo $(KIT_CELLS) >> $$dir/files.f; \
	  $(POPPY) sim -f $$dir/files.f --top ffa_engine_tb --seed 1 --timescale 1ns/1ps -nospecify \
	    +test=workload +period_ns=$$3 > $$dir/workload.log 2>&1; \
	  python3 scripts/block_intervals.py $$1 $$dir/workload.log || status=1; \
	done; exit $$status
