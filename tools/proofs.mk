# equivalence proofs of surviving mutants, included from the top Makefile and run from the project's root
#
# Each mutant is applied with sed to a copy of the RTL. The copy's unit is synthesized, the netlist is
# proved against the copy's own reference (so that it stands for the mutant), and then against the
# reference of the unchanged RTL from a reset. Only exit 0 of the second proof shows that the mutant changes
# no output of its unit; exit 2 is no answer and fails like a difference.

PROOF_DIR ?= build/mutants_tests/proofs
PROOF_THREADS ?= 3
PROOF_BUDGET ?= 900

SCORER_FILES := rtl/ffa_pkg.sv rtl/ffa_boxcar_peak.sv rtl/ffa_scorer.sv
SCORER_PARAMS = -G LANES=$(LANES)
UNIT_RESET := {rst: 1}

# name: unit, its files, parameters and macros, the file edited, the sed script, the exit code that the claim must
# give, and mode replace where a claim from a reset can't serve
candidates_pop_unit := ffa_candidates
candidates_pop_files := rtl/ffa_candidates.sv
candidates_pop_edited := rtl/ffa_candidates.sv
candidates_pop_edit := s/emitting \&\& pkt_ready \&\& head_valid;/emitting \&\& pkt_ready \&\& 1'b1;/
candidates_pop_expect := 0

# the fault run: a list that never pops must be told apart from the RTL
candidates_no_pop_unit := ffa_candidates
candidates_no_pop_files := rtl/ffa_candidates.sv
candidates_no_pop_edited := rtl/ffa_candidates.sv
candidates_no_pop_edit := s/emitting \&\& pkt_ready \&\& head_valid;/emitting \&\& pkt_ready \&\& 1'b0;/
candidates_no_pop_expect := 1

scorer_take_best_unit := ffa_scorer
scorer_take_best_files := $(SCORER_FILES)
scorer_take_best_params = $(SCORER_PARAMS)
scorer_take_best_edited := rtl/ffa_scorer.sv
scorer_take_best_edit := /step_phase\[STEPS-1:1\] <= step_phase\[STEPS-2:0\];/a\    take_best[8] <= 1'b0;
scorer_take_best_expect := 0

scorer_step_row_unit := ffa_scorer
scorer_step_row_files := $(SCORER_FILES)
scorer_step_row_params = $(SCORER_PARAMS)
scorer_step_row_edited := rtl/ffa_scorer.sv
scorer_step_row_edit := s/^        step_row\[0\] <= tag_row\[c+BASE+1\];/        if (c != 0) step_row[0] <= tag_row[c+BASE+1];/; \
  /step_phase\[STEPS-1:1\] <= step_phase\[STEPS-2:0\];/a\    if (!tag_last[BASE+1]) step_row[0] <= tag_row[BASE+1];
scorer_step_row_expect := 0

# The scorer's gate closes two cycles early, which only the engine as a whole can show. Its claim is one way
# (mode replace), because m_axis_tdata has no reset: from a reset, even the RTL's own netlist differs from the
# RTL in that register's power-up value.
control_score_tail_unit := ffa_engine
control_score_tail_files := $(RTL_FILES)
control_score_tail_params = -G LANES=$(LANES)
control_score_tail_boxes := --blackbox fakeram_256x64
control_score_tail_edited := rtl/ffa_control.sv
control_score_tail_edit := s/score_tail <= score_active ? 3'(TAIL) : score_tail - 3'(score_tail != '0);/score_tail <= (score_active ? 3'(TAIL) : score_tail - 3'(score_tail != '0)) \& 3'b101;/
control_score_tail_expect := 0
control_score_tail_mode := replace

# The engine at 16 lanes from a reset, with m_axis_tdata compared only while m_axis_tvalid is high. The
# wrapper masks the data in the reference and the netlist alike. It is synthesized with the engine, because
# the stages that guide the search name the top that they were written for. The claim is one way (mode
# replace with a reset), because the two-way claim of mode reset found no answer even for the RTL's own netlist.
VALID_FILES := $(RTL_FILES) tests/cases/ffa_engine_valid_data.v
VALID_RESET := {rst_n: 0}
VALID_BUDGET ?= 1200

define valid_claim
$(1)_unit := ffa_engine_valid_data
$(1)_files := $(VALID_FILES)
$(1)_boxes := --blackbox fakeram_256x64
$(1)_mode := replace
$(1)_reset := $(VALID_RESET)
$(1)_reset_cycles := 8
$(1)_budget := $(VALID_BUDGET)
endef

VALID_PROOFS := engine_valid out_marker_valid candidates_no_pop_valid control_score_tail_valid
$(foreach name,$(VALID_PROOFS),$(eval $(call valid_claim,$(name))))

# the unchanged RTL, so that the claim is seen to hold
engine_valid_expect := 0

# fault runs: a wrong reset marker shows in the first beat after reset, the list that never pops only after a block
out_marker_valid_edited := rtl/ffa_axis_out.sv
out_marker_valid_edit := s/RESET_MARKER = {8'h04, 56'd0};/RESET_MARKER = {8'h05, 56'd0};/
out_marker_valid_expect := 1

candidates_no_pop_valid_edited := $(candidates_no_pop_edited)
candidates_no_pop_valid_edit := $(candidates_no_pop_edit)
candidates_no_pop_valid_expect := 1

control_score_tail_valid_edited := $(control_score_tail_edited)
control_score_tail_valid_edit := $(control_score_tail_edit)
control_score_tail_valid_expect := 0

PROOFS := candidates_pop candidates_no_pop scorer_take_best scorer_step_row control_score_tail $(VALID_PROOFS)

PROOF_LIBS = $(addprefix --lib ,$(SLOW_LIBS))
proof_job = printf '%s\n' \
    "input_paths:" "  - [in/$(2).v, in/$(2).v.boxes]" "  - [in/netlist.v, in/$(2).v.boxes]" \
    "verilog_design1_top: $(1)" "verilog_design2_top: $(1)" \
    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]" \
    "golden_x: free" "coarse_cells: true" "clock: [clk]" "threads: $(PROOF_THREADS)" \
    "budget_wall_s: $(or $(4),$(PROOF_BUDGET))" "report_json: $(3).json" "log_file: $(3).log"

.PHONY: mutant-proofs $(addprefix proof-,$(PROOFS))

mutant-proofs: $(addprefix proof-,$(PROOFS))

# $(call prove_mutant,NAME)
define prove_mutant
	rm -rf $(PROOF_DIR)/$(1)
	mkdir -p $(PROOF_DIR)/$(1)/in $(PROOF_DIR)/$(1)/rtl
	cp --parents $($(1)_files) $(PROOF_DIR)/$(1)/
	$(if $($(1)_edit),sed -i -e "$($(1)_edit)" $(PROOF_DIR)/$(1)/$($(1)_edited))
	$(if $($(1)_edit),! cmp -s $($(1)_edited) $(PROOF_DIR)/$(1)/$($(1)_edited))
	$(if $($(1)_edit),diff $($(1)_edited) $(PROOF_DIR)/$(1)/$($(1)_edited) > $(PROOF_DIR)/$(1)/mutant.diff || true)
	@echo "$(1): references, synthesis and the two proofs in $(PROOF_DIR)/$(1)"
	@dir=$$(realpath $(PROOF_DIR)/$(1)) && cd $$dir && \
	  gatesyn ref --top $($(1)_unit) $($(1)_params) $($(1)_boxes) $(PROOF_LIBS) -o $$dir/in/reference.v \
	    --findings $$dir/reference_findings.txt $(addprefix $(CURDIR)/,$($(1)_files)) > ref.log 2>&1 && \
	  gatesyn ref --top $($(1)_unit) $($(1)_params) $($(1)_boxes) $(PROOF_LIBS) -o $$dir/in/mutant.v \
	    --findings $$dir/mutant_findings.txt $($(1)_files) > mutant_ref.log 2>&1 && \
	  gatesyn --top $($(1)_unit) $($(1)_params) $(PROOF_LIBS) --period 943 --same-polarity --registers keep \
	    --threads $(PROOF_THREADS) --stages $$dir/in/stages -o $$dir/in/netlist.v $($(1)_files) > synth.log 2>&1 && \
	  { $(call proof_job,$($(1)_unit),mutant,netlist); echo "mode: replace"; echo "hints: [in/stages]"; } > netlist.yaml && \
	  eqcheck --config netlist.yaml > netlist.out 2>&1 && \
	  { $(call proof_job,$($(1)_unit),reference,claim,$($(1)_budget)); \
	    $(if $(filter replace,$($(1)_mode)),echo "mode: replace"; echo "hints: [in/stages]";,echo "mode: reset"; \
	    echo "reset: $(UNIT_RESET)"; echo "reset_cycles: 1";) \
	    $(if $($(1)_reset),echo "reset: $($(1)_reset)"; echo "reset_cycles: $($(1)_reset_cycles)";) } > claim.yaml && \
	  { eqcheck --config claim.yaml > claim.out 2>&1; status=$$?; \
	    echo "$(1): the equivalence checker gave exit $$status, expected $($(1)_expect)" | tee result.txt; \
	    grep -m 1 "Verdict" claim.out; test $$status -eq $($(1)_expect); }
endef

$(foreach name,$(PROOFS),$(eval proof-$(name): ; $$(call prove_mutant,$(name))))
