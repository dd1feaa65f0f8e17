# simulation targets, included from the top Makefile and run from the project's root

SIM_DIR ?= build/verif
SIM_THREADS ?= 2
VERILATOR ?= verilator
POPPY ?= poppy
PERIOD_NS ?= 0.943

design_key = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join($(1)))")
SIM_RTL := $(call design_key,d['files'])
SIM_BENCH := $(call design_key,d['bench']['files'])
# runs with their words joined by '~'
SIM_RUNS := $(shell python3 -c "import json; \
  print(' '.join(p.replace(' ', '~') for p in json.load(open('design.json'))['bench']['plusargs']))")
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $(VERILATOR_EXTRA) \
  --build-jobs $(SIM_THREADS) --threads 1

.PHONY: sim-model sim-bench sim-lanes8 sim-reset-x sim-reset-x-fault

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
