# Command lines of the synthesis, layout and equivalence tools. The Makefile holds the stages and their order.

VT_TAGS := $(patsubst %VT,%,$(VT_LIST))
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SLOW_LIBS = $(foreach vt,$(VT_LIST),$(foreach family,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# $(call timed,STAGE,COMMAND_VARIABLE) runs the command and appends its wall time
timed = start=$$(date +%s); $($(2)); status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/logs/times.txt; exit $$status

synthesis_command = $(if $(SYNTH_SETTINGS),SYNTH_SETTINGS=$(SYNTH_SETTINGS)) $(if $(D0_SDC),D0_SDC=$(D0_SDC)) gatesyn tools/synth.tcl $(LANES) $(BUILD_DIR)/synth $(THREADS) "$(VT_LIST)" $(RTL_FILES) \
  > $(BUILD_DIR)/logs/synth.log 2>&1
synthesize = $(call timed,synth,synthesis_command)

units_command = UNIT_COUNTS=1 gatesyn tools/synth.tcl $(LANES) $(BUILD_DIR)/units $(THREADS) "$(VT_LIST)" \
  $(RTL_FILES) > $(BUILD_DIR)/logs/units.log 2>&1
count_units = $(call timed,units,units_command)

floorplan_command = $(call layout_command,floorplan)
place_command = $(call layout_command,place)
layout_command = $(if $(STEPPING_SETTINGS),STEPPING_SETTINGS=$(STEPPING_SETTINGS) STEPPING_STAGE=$(STEPPING_STAGE) \
  SDC_DIR=$(SDC_DIR) TIMER_SETUP=tools/handoff_timer.tcl) VT_TAGS="$(VT_TAGS)" NETLIST=$(BUILD_DIR)/synth/ffa_engine.v \
  RESULTS_DIR=$(BUILD_DIR) REPORTS_DIR=$(BUILD_DIR)/reports \
  laypnr -threads $(THREADS) -no_splash -exit flow/$(1).tcl > $(BUILD_DIR)/logs/$(1).log 2>&1
lay_out = $(call timed,$(1),$(1)_command)

# The equivalence checker refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one level down.
EQUIV_DIR = $(realpath $(BUILD_DIR))/equiv
equiv_command = mkdir -p $(EQUIV_DIR)/in && \
  gatesyn ref --top ffa_engine -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS)) --blackbox fakeram_256x64 \
    -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/findings.txt $(RTL_FILES) && \
  cp $(BUILD_DIR)/synth/ffa_engine.v $(EQUIV_DIR)/in/netlist.v && \
  printf '%s\n' \
    "input_paths:" "  - [in/reference.v, in/reference.v.boxes]" "  - [in/netlist.v, in/reference.v.boxes]" \
    "verilog_design1_top: ffa_engine" "verilog_design2_top: ffa_engine" \
    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]" \
    "mode: replace" "golden_x: free" "coarse_cells: true" "clock: [clk]" \
    "hints: [$(realpath $(BUILD_DIR))/synth/stages]" "threads: $(THREADS)" "budget_wall_s: 3600" \
    "report_json: report.json" "log_file: eqcheck.log" > $(EQUIV_DIR)/job.yaml && \
  (cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1)
prove_synthesis = $(call timed,equiv,equiv_command)

comma := ,
space := $(subst ,, )

# pictures are drawn by the open tools from DEF
# $(call picture_command,KIND) draws the floorplan or the routing of the repaired design
picture_command = QT_QPA_PLATFORM=offscreen VT_TAGS="$(VT_TAGS)" DEF_FILE=$(BUILD_DIR)/final.def PICTURE_KIND=$(1) \
  IMAGE_FILE=$(BUILD_DIR)/reports/$(1).png openroad -no_splash -exit flow/picture.tcl \
  > $(BUILD_DIR)/logs/picture_$(1).log 2>&1

# placed-design checks, one session a mode: unmatched constraints, unconstrained endpoints, macros, supplies
placed_check = CHECK_MODE=$(1) VT_TAGS="$(VT_TAGS)" RESULTS_DIR=$(BUILD_DIR) REPORTS_DIR=$(BUILD_DIR)/reports $(2) \
  laypnr -threads $(THREADS) -no_splash -exit flow/check_placed.tcl > $(BUILD_DIR)/logs/check_placed_$(1)$(3).log 2>&1
check_placed = $(call placed_check,func) && $(call placed_check,shift) && \
  cat $(BUILD_DIR)/reports/check_placed_func.txt $(BUILD_DIR)/reports/check_placed_shift.txt

# the same checks must fail on a damaged database and on constraints that name nothing or leave ports out
FAULT_DIR = $(BUILD_DIR)/faults/placed
check_placed_faults = mkdir -p $(FAULT_DIR)/constraints && \
  VT_TAGS="$(VT_TAGS)" RESULTS_DIR=$(BUILD_DIR) FAULT_DB=$(FAULT_DIR)/broken.odb \
    laypnr -threads $(THREADS) -no_splash -exit scripts/break_placed.tcl > $(FAULT_DIR)/break.log 2>&1 && \
  cp constraints/func.sdc constraints/shift.sdc $(FAULT_DIR)/constraints/ && \
  echo 'set_false_path -from [get_ports no_such_port]' >> $(FAULT_DIR)/constraints/func.sdc && \
  sed -i 's/^set timed_outputs \[all_outputs\]/set timed_outputs [get_ports m_axis_*]/' $(FAULT_DIR)/constraints/shift.sdc && \
  ! $(call placed_check,func,REPORTS_DIR=$(FAULT_DIR) CHECK_DB=$(FAULT_DIR)/broken.odb,_broken_db) && \
  grep -q "is PLACED, not fixed" $(BUILD_DIR)/logs/check_placed_func_broken_db.log && \
  grep -q "is not on a POWER net" $(BUILD_DIR)/logs/check_placed_func_broken_db.log && \
  ! $(call placed_check,func,REPORTS_DIR=$(FAULT_DIR) CHECK_SDC_DIR=$(FAULT_DIR)/constraints,_bad_sdc) && \
  grep -q "no_such_port" $(BUILD_DIR)/logs/check_placed_func_bad_sdc.log && \
  ! $(call placed_check,shift,REPORTS_DIR=$(FAULT_DIR) CHECK_SDC_DIR=$(FAULT_DIR)/constraints,_bad_sdc) && \
  grep -q "unconstrained endpoint scan_out" $(BUILD_DIR)/logs/check_placed_shift_bad_sdc.log && \
  echo "placed checks failed on each damaged input, as they must"

# D0's proof against a copy of D0's RTL with the normalizer edited, on the unchanged netlist; it must not pass
D0_EQUIV_FAULT_DIR := build/d0_equiv_fault
define prove_d0_fault
	rm -rf $(D0_EQUIV_FAULT_DIR) && mkdir -p $(D0_EQUIV_FAULT_DIR)/logs $(D0_EQUIV_FAULT_DIR)/source
	cp -r build/ffa_engine_d0/synth $(D0_EQUIV_FAULT_DIR)/
	cp -r build/ffa_engine_d0/source/rtl $(D0_EQUIV_FAULT_DIR)/source/
	sed -i 's/blk_end_short <= valid\[6\] && end_tag\[6\]\[1\];/blk_end_short <= valid[6] \&\& end_tag[6][2];/' \
	  $(D0_EQUIV_FAULT_DIR)/source/rtl/ffa_normalizer.sv
	! cmp -s build/ffa_engine_d0/source/rtl/ffa_normalizer.sv $(D0_EQUIV_FAULT_DIR)/source/rtl/ffa_normalizer.sv
	! $(MAKE) --no-print-directory equiv STEPPING=D0 BUILD_DIR=$(D0_EQUIV_FAULT_DIR) \
	  RTL_FILES="$(patsubst build/ffa_engine_d0/source/%,$(D0_EQUIV_FAULT_DIR)/source/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design_d0.json"))["files"]))'))" \
	  -o $(D0_EQUIV_FAULT_DIR)/synth/ffa_engine.v THREADS=$(THREADS)
	grep -m1 "Verdict" $(D0_EQUIV_FAULT_DIR)/equiv/eqcheck.out
endef
