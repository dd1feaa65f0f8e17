# Stepping C0 against A0: the equivalence tool on both routed netlists, register by register, with scan
# held off. The chains run in another order, so the scan outputs are taken off both copies, and the lockup
# latches between clock branches, which only scan reads, are taken out with their outputs tied low.
C0_DIR ?= build/ffa_engine_c0
A0_DIR ?= build/ffa_engine
C0_THREADS ?= $(THREADS)
LOCKUP_CELL := DLLx1_ASAP7_75t_R

.PHONY: c0-equiv c0-equiv-fault

# $(call c0_equiv,C0_NETLIST,FOLDER)
c0_equiv = rm -rf $(2) && mkdir -p $(2)/in && \
  python3 scripts/drop_outputs.py $(A0_DIR)/final.v $(2)/in/a0.v --port scan_out --tie-cell $(LOCKUP_CELL):Q && \
  python3 scripts/drop_outputs.py $(1) $(2)/in/c0.v --port scan_out --tie-cell $(LOCKUP_CELL):Q && \
  printf '%s\n' \
    "input_paths: [in/a0.v, in/c0.v]" "verilog_design1_top: ffa_engine" "verilog_design2_top: ffa_engine" \
    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]" \
    "registers: paired" "clock: [clk]" "constants: {scan_en: 0, scan_mode: 0}" \
    "threads: $(C0_THREADS)" "budget_wall_s: 3600" \
    "report_json: report.json" "log_file: eqcheck.log" > $(2)/job.yaml && \
  (cd $(2) && eqcheck --config job.yaml > eqcheck.out 2>&1)

C0_EQUIV_DIR = $(realpath $(C0_DIR))/equiv_a0
c0-equiv: $(C0_DIR)/final.odb $(A0_DIR)/final.odb scripts/drop_outputs.py
	$(call c0_equiv,$(C0_DIR)/final.v,$(C0_EQUIV_DIR)); status=$$?; tail -1 $(C0_EQUIV_DIR)/eqcheck.out; exit $$status

# a copy of C0's netlist with one output register's data pin tied low, which must not prove equal
C0_EQUIV_FAULT_DIR = $(realpath $(C0_DIR))/equiv_a0_fault
c0-equiv-fault: $(C0_DIR)/final.odb $(A0_DIR)/final.odb scripts/drop_outputs.py scripts/netlist_fault.py
	mkdir -p $(C0_EQUIV_FAULT_DIR)
	python3 scripts/netlist_fault.py $(C0_DIR)/final.v $(C0_EQUIV_FAULT_DIR).v \
	  --instance 'u_out.m_axis_tdata[37]$$_DFFE_PP_' --pin D --value "1'b0"
	if $(call c0_equiv,$(C0_EQUIV_FAULT_DIR).v,$(C0_EQUIV_FAULT_DIR)); then \
	  echo "the equivalence check passed a netlist with a register's data tied low"; exit 1; fi
	tail -1 $(C0_EQUIV_FAULT_DIR)/eqcheck.out
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(C0_EQUIV_FAULT_DIR)/eqcheck.out
