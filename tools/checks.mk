# checks of the laid-out design that the sign-off does not make, included from the top Makefile

CHECK_DEF ?= $(BUILD_DIR)/place.def
CHECK_SPEF ?=
CHECK_DIR ?= $(BUILD_DIR)/checks
CHECK_THREADS ?= 4
CHECK_VT_TAGS := $(patsubst %VT,%,$(VT_LIST))

CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
# the bench of the level's design file: C1's is a patched copy
CHECK_DESIGN ?= design.json
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["files"]))')
BENCH_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(CHECK_DESIGN)"))["clocks"][0]["period_ns"])')

run_layout_tool = VT_TAGS="$(CHECK_VT_TAGS)" laypnr -threads $(CHECK_THREADS) -no_splash -exit
run_simulator = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 \
  --timescale 1ns/1ps -nospecify

# $(call model_list,FILE,SOURCES) lists the kit's cell models ahead of the sources
model_list = test -n "$(CELL_MODELS)" && printf -- '-v %s\n' $(CELL_MODELS) > $(1) && printf '%s\n' $(2) >> $(1)

.PHONY: FORCE layout-checks layout-check-faults scan-shift scan-shift-fault cell-stats cell-stats-fault idle-power idle-power-fault

layout-checks: scan-shift cell-stats idle-power
layout-check-faults: scan-shift-fault cell-stats-fault idle-power-fault

# the layout as a netlist, written again when the DEF's content changes
$(CHECK_DIR)/def.sum: FORCE
	@test -f $(CHECK_DEF) || { echo "no layout at $(CHECK_DEF): run the layout first or set CHECK_DEF"; exit 1; }
	@mkdir -p $(@D)
	@{ echo $(CHECK_DEF); sha256sum < $(CHECK_DEF); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECK_DIR)/netlist.v: $(CHECK_DIR)/def.sum scripts/read_layout.tcl scripts/write_netlist.tcl
	DEF_FILE=$(CHECK_DEF) NETLIST_FILE=$@ $(run_layout_tool) scripts/write_netlist.tcl > $(CHECK_DIR)/netlist.log 2>&1

# The kit has cell models for RVT alone, so the simulated copy names the RVT cell of every threshold,
# whose function is the same.
$(CHECK_DIR)/sim_netlist.v: $(CHECK_DIR)/netlist.v
	sed -E 's/^( [A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $< > $@

# scan shift: chains traced in the netlist, then flushed in simulation
$(CHECK_DIR)/scan/chains.svh: $(CHECK_DIR)/netlist.v scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py --netlist $< --include $@ > $(@D)/chains.txt; \
	  status=$$?; cat $(@D)/chains.txt; exit $$status

scan_files = $(call model_list,$(1)/files.f,tb/fakeram_256x64.sv $(2) scripts/scan_shift_tb.sv)
scan_shift_run = $(run_simulator) -f $(1)/files.f --top scan_shift_tb +incdir+$(1) > $(1)/run.log 2>&1

scan-shift: $(CHECK_DIR)/scan/chains.svh $(CHECK_DIR)/sim_netlist.v scripts/scan_shift_tb.sv
	@$(call scan_files,$(CHECK_DIR)/scan,$(CHECK_DIR)/sim_netlist.v)
	$(call scan_shift_run,$(CHECK_DIR)/scan); status=$$?; \
	  grep -E '^(scan:|SCAN|ERROR)' $(CHECK_DIR)/scan/run.log; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(CHECK_DIR)/scan/run.log

# Two broken copies: one with the scan input of the middle flop of chain 5 tied low, which the trace
# must refuse, and one with that flop's scan enable tied low, which traces and must fail in shift.
SCAN_FAULT_DIR := $(CHECK_DIR)/scan_fault

scan-shift-fault: $(CHECK_DIR)/netlist.v $(CHECK_DIR)/sim_netlist.v scripts/scan_shift_tb.sv scripts/netlist_fault.py
	rm -rf $(SCAN_FAULT_DIR) && mkdir -p $(SCAN_FAULT_DIR)
	flop=$$(python3 scripts/scan_chains.py --netlist $(CHECK_DIR)/netlist.v --member 5:426) && \
	python3 scripts/netlist_fault.py $(CHECK_DIR)/netlist.v $(SCAN_FAULT_DIR)/cut.v \
	  --instance "$$flop" --pin SI --value "1'b0" && \
	python3 scripts/netlist_fault.py $(CHECK_DIR)/sim_netlist.v $(SCAN_FAULT_DIR)/sim_netlist.v \
	  --instance "$$flop" --pin SE --value "1'b0"
	if python3 scripts/scan_chains.py --netlist $(SCAN_FAULT_DIR)/cut.v > $(SCAN_FAULT_DIR)/cut.txt; then \
	  echo "the trace passed a chain with a cut scan input"; exit 1; fi
	grep -E 'FAIL' $(SCAN_FAULT_DIR)/cut.txt
	grep -q '^scan: FAIL chain 5 is broken' $(SCAN_FAULT_DIR)/cut.txt
	python3 scripts/scan_chains.py --netlist $(SCAN_FAULT_DIR)/sim_netlist.v --include $(SCAN_FAULT_DIR)/chains.svh \
	  > $(SCAN_FAULT_DIR)/chains.txt
	@$(call scan_files,$(SCAN_FAULT_DIR),$(SCAN_FAULT_DIR)/sim_netlist.v)
	if $(call scan_shift_run,$(SCAN_FAULT_DIR)); then \
	  echo "the shift check passed a chain with a flop out of shift"; exit 1; fi
	grep -E '^scan: chain 5 |SCAN SHIFT' $(SCAN_FAULT_DIR)/run.log
	grep -q '^SCAN SHIFT FAIL' $(SCAN_FAULT_DIR)/run.log

# cell statistics of the DEF
cell_stats_run = DEF_FILE=$(1) REPORT_FILE=$(2) $(run_layout_tool) scripts/cell_stats.tcl > $(2:.txt=.log) 2>&1

cell-stats: $(CHECK_DIR)/def.sum scripts/read_layout.tcl scripts/cell_stats.tcl
	$(call cell_stats_run,$(CHECK_DEF),$(CHECK_DIR)/cell_stats.txt); status=$$?; \
	  cat $(CHECK_DIR)/cell_stats.txt; exit $$status

# Two doctored copies of the DEF: every RVT inverter and buffer made SLVT, and the repair buffers renamed
# as hold buffers. Each must fail its own limit.
STATS_FAULT_DIR := $(CHECK_DIR)/stats_fault

cell-stats-fault: $(CHECK_DIR)/def.sum scripts/read_layout.tcl scripts/cell_stats.tcl
	rm -rf $(STATS_FAULT_DIR) && mkdir -p $(STATS_FAULT_DIR)
	sed -E 's/^( *- [^ ]+ (INV|BUF)x[0-9a-z]+_ASAP7_75t_)R /\1SL /' $(CHECK_DEF) > $(STATS_FAULT_DIR)/slvt.def
	sed -E 's/\brebuffer([0-9]+)\b/hold\1/g' $(CHECK_DEF) > $(STATS_FAULT_DIR)/hold.def
	for fault in slvt hold; do \
	  if $(call cell_stats_run,$(STATS_FAULT_DIR)/$$fault.def,$(STATS_FAULT_DIR)/$$fault.txt); then \
	    echo "the statistics passed the $$fault fault"; exit 1; fi; \
	  echo "$$fault.def:"; grep -E '^check|CELL STATS' $(STATS_FAULT_DIR)/$$fault.txt; \
	done
	grep -q '^check slvt_share_of_cells_pct .* FAIL' $(STATS_FAULT_DIR)/slvt.txt
	grep -q '^check hold_buffer_area_pct .* FAIL' $(STATS_FAULT_DIR)/hold.txt

# idle power: the workload run on the netlist dumps the engine's nets, and the power of its busy and idle
# windows is taken at the typical corner
workload_files = $(call model_list,$(1)/files.f,$(2) $(BENCH_FILES) scripts/power_dump.sv)
workload_run = $(run_simulator) -f $(1)/files.f --top ffa_engine_tb --top power_dump +test=workload \
    +period_ns=$(BENCH_PERIOD_NS) +dump=$(1)/workload.vcd > $(1)/workload.log.new 2>&1 || \
  { tail -5 $(1)/workload.log.new; exit 1; }; \
  mv $(1)/workload.log.new $(1)/workload.log

window_power_run = DEF_FILE=$(CHECK_DEF) SPEF_FILE=$(CHECK_SPEF) VCD_FILE=$(1)/workload.vcd RUN_LOG=$(1)/workload.log \
  REPORT_PREFIX=$(1)/window $(run_layout_tool) scripts/window_power.tcl > $(1)/power.log 2>&1

# the bench's files, their content and the period, so that another design file's bench runs the workload again
$(CHECK_DIR)/power/bench.sum: $(BENCH_FILES) FORCE
	@mkdir -p $(@D)
	@{ echo "period_ns $(BENCH_PERIOD_NS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECK_DIR)/power/workload.log: $(CHECK_DIR)/sim_netlist.v $(CHECK_DIR)/power/bench.sum scripts/power_dump.sv
	@mkdir -p $(@D)
	@$(call workload_files,$(@D),$<)
	$(call workload_run,$(@D))

idle-power: $(CHECK_DIR)/power/workload.log $(CHECK_DIR)/def.sum scripts/read_layout.tcl scripts/window_power.tcl
	$(call window_power_run,$(CHECK_DIR)/power); status=$$?; cat $(CHECK_DIR)/power/window.txt; exit $$status

# a copy of the netlist whose six clock gates never close; its idle power must fail the limit
POWER_FAULT_DIR := $(CHECK_DIR)/power_fault

idle-power-fault: $(CHECK_DIR)/sim_netlist.v $(CHECK_DIR)/def.sum scripts/read_layout.tcl scripts/window_power.tcl \
    scripts/netlist_fault.py $(BENCH_FILES) scripts/power_dump.sv
	rm -rf $(POWER_FAULT_DIR) && mkdir -p $(POWER_FAULT_DIR)
	python3 scripts/netlist_fault.py $< $(POWER_FAULT_DIR)/sim_netlist.v --master 'ICG*' --pin ENA --value "1'b1"
	@$(call workload_files,$(POWER_FAULT_DIR),$(POWER_FAULT_DIR)/sim_netlist.v)
	$(call workload_run,$(POWER_FAULT_DIR))
	if $(call window_power_run,$(POWER_FAULT_DIR)); then \
	  echo "the idle power check passed a design whose clock gates never close"; exit 1; fi
	cat $(POWER_FAULT_DIR)/window.txt
	grep -q '^check idle_over_full_load_pct .* FAIL' $(POWER_FAULT_DIR)/window.txt
	rm -f $(POWER_FAULT_DIR)/workload.vcd

# Power and area of a routed build by group, over the busy window of the workload run, and the activity
# of each macro's pins in that window. The parasitics are OpenROAD's extraction of the DEF, because the
# layout tool's own extraction reads more capacitance than sign-off's.
POWER_BUILD ?= $(BUILD_DIR)
POWER_DIR ?= build/power_groups_$(notdir $(POWER_BUILD))
# the netlist that the layout started from: C1's is C0's, patched in metal
POWER_SYNTH ?= $(POWER_BUILD)/synth/ffa_engine.v
POWER_INPUTS = $(POWER_BUILD)/final.def $(POWER_SYNTH)
MACRO_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

.PHONY: power-groups power-groups-run

power-groups:
	@for file in $(POWER_INPUTS) $(MACRO_LIBERTY); do \
	  test -s $$file || { echo "power groups: FAIL $$file is missing"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory power-groups-run CHECK_DEF=$(POWER_BUILD)/final.def CHECK_DIR=$(POWER_DIR) \
	  CHECK_SPEF=$(POWER_DIR)/final_openroad.spef

$(CHECK_DIR)/final_openroad.spef: $(CHECK_DIR)/def.sum scripts/extract_def.tcl flow/stage.tcl flow/settings.tcl
	VT_TAGS="$(CHECK_VT_TAGS)" DEF_FILE=$(CHECK_DEF) SPEF_FILE=$@.new openroad -threads $(CHECK_THREADS) -no_splash \
	  -exit scripts/extract_def.tcl > $(@D)/extract.log 2>&1 || { tail -5 $(@D)/extract.log; exit 1; }
	mv $@.new $@

power_groups_run = DEF_FILE=$(CHECK_DEF) SPEF_FILE=$(CHECK_SPEF) VCD_FILE=$(1)/power/workload.vcd \
  RUN_LOG=$(1)/power/workload.log REPORT_PREFIX=$(1)/groups/window SYNTH_NETLIST=$(POWER_SYNTH) \
  $(run_layout_tool) scripts/power_groups.tcl > $(1)/groups/power_groups.log 2>&1

power-groups-run: $(CHECK_SPEF) $(CHECK_DIR)/power/workload.log scripts/read_layout.tcl scripts/window_power.tcl \
    scripts/power_groups.tcl scripts/macro_activity.py scripts/macro_pin_energy.tcl
	@mkdir -p $(CHECK_DIR)/groups
	$(call power_groups_run,$(CHECK_DIR)); status=$$?; cat $(CHECK_DIR)/groups/window.groups.txt; exit $$status
	WORK_DIR=$(CHECK_DIR)/groups/pin_energy REPORT_FILE=$(CHECK_DIR)/groups/macro_pin_energy.txt \
	  $(run_layout_tool) scripts/macro_pin_energy.tcl > $(CHECK_DIR)/groups/macro_pin_energy.log 2>&1 || \
	  { tail -5 $(CHECK_DIR)/groups/macro_pin_energy.log; exit 1; }
	cat $(CHECK_DIR)/groups/macro_pin_energy.txt
	python3 scripts/macro_activity.py --netlist $(CHECK_DIR)/netlist.v --vcd $(CHECK_DIR)/power/workload.vcd \
	  --log $(CHECK_DIR)/power/workload.log --liberty $(MACRO_LIBERTY) --period $(BENCH_PERIOD_NS) \
	  --out $(CHECK_DIR)/groups/macro_activity.txt

# the floorplan check on a routed DEF, and its fault run on spoiled copies of that DEF, each of which must fail;
# a level that keeps another's outline names that level's DEF (CHECK_KEPT_OUTLINE)
CHECK_ROUTED_DEF ?= $(BUILD_DIR)/final.def
CHECK_ROUTED_NETLIST ?= $(BUILD_DIR)/synth/ffa_engine.v

.PHONY: check-routed check-routed-faults
check-routed check-routed-faults:
	@for file in $(CHECK_ROUTED_DEF) $(CHECK_ROUTED_NETLIST); do \
	  test -s $$file || { echo "floorplan check: FAIL $$file is missing"; exit 1; }; \
	done
	python3 scripts/check_floorplan.py --routed --def $(CHECK_ROUTED_DEF) --netlist $(CHECK_ROUTED_NETLIST) \
	  $(if $(CHECK_KEPT_OUTLINE),--kept-outline $(CHECK_KEPT_OUTLINE)) $(if $(filter check-routed-faults,$@),--self-test)
