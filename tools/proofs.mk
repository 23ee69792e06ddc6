# proofs that five mutants of the sign-off change no output, and that the combine scheduler's
# registered requests equal the requests of its present state
# This file is included ahead of the Makefile's rules, whose first target stays the default goal.
proofs_default_goal := $(.DEFAULT_GOAL)

PROOFS := $(BUILD)/proofs
PROOF_THREADS := 4
PROOF_BUDGET := 1500
FORMAL := tests/formal

.PHONY: prove-mutants prove-mutants-test prove-config-live prove-config-live-test \
	prove-decoder-slice prove-decoder-slice-test prove-max-tree-valid prove-max-tree-valid-test \
	prove-weight-bank prove-weight-bank-test prove-read-tag-index prove-read-tag-index-test \
	prove-scheduler prove-scheduler-test

prove-mutants: prove-config-live prove-decoder-slice prove-max-tree-valid prove-weight-bank \
	prove-read-tag-index
prove-mutants-test: prove-config-live-test prove-decoder-slice-test prove-max-tree-valid-test \
	prove-weight-bank-test prove-read-tag-index-test

# configuration copy, with eqcheck
# The copy keeps the register's value through reset and eqcheck lets it power up at any value, so
# it leaves reset with any value. The candidate has to be a gate netlist, so the copy's reference
# is mapped to Yosys's gate cells. The pulse rule only concerns netlists and is turned off.
LIVE_RTL := rtl/hsdpcch_config_live.v rtl/hsdpcch_sync2.v

# $(call LIVE_INPUTS,name,file,register): the original, the copy and the job
define LIVE_INPUTS
	@rm -rf $(PROOFS)/$(1) && mkdir -p $(PROOFS)/$(1)/in $(PROOFS)/$(1)/copy
	python3 $(FORMAL)/mutant_copy.py $(2) $(PROOFS)/$(1)/copy/$(notdir $(2)) --hold $(3)
	$(SYNTH) ref --top hsdpcch_config_live -o $(PROOFS)/$(1)/in/original.v $(LIVE_RTL) \
		> $(PROOFS)/$(1)/original.log 2>&1 || { tail -n 20 $(PROOFS)/$(1)/original.log; exit 1; }
	$(SYNTH) ref --top hsdpcch_config_live -o $(PROOFS)/$(1)/copy.v \
		$(filter-out $(2),$(LIVE_RTL)) $(PROOFS)/$(1)/copy/$(notdir $(2)) \
		> $(PROOFS)/$(1)/copy.log 2>&1 || { tail -n 20 $(PROOFS)/$(1)/copy.log; exit 1; }
	yosys -q -l $(PROOFS)/$(1)/gates.log -p 'read_verilog -icells $(PROOFS)/$(1)/copy.v; \
		hierarchy -top hsdpcch_config_live; proc; techmap; opt_clean; \
		write_verilog -noattr -noexpr $(PROOFS)/$(1)/in/copy.v'
	@{ \
	echo "input_paths:"; \
	echo "  - ['in/original.v', 'in/original.v.boxes']"; \
	echo "  - ['in/copy.v', 'in/original.v.boxes']"; \
	echo "verilog_design1_top: 'hsdpcch_config_live'"; \
	echo "verilog_design2_top: 'hsdpcch_config_live'"; \
	echo "mode: reset"; \
	echo "coarse_cells: true"; \
	echo "fine_cells: both"; \
	echo "clock: ['clk']"; \
	echo "reset: {rst_n: 0}"; \
	echo "reset_cycles: 2"; \
	echo "control_rule: off"; \
	echo "threads: $(PROOF_THREADS)"; \
	echo "budget_wall_s: $(PROOF_BUDGET)"; \
	echo "report_json: 'check.json'"; \
	} > $(PROOFS)/$(1)/job.yaml
endef

# $(call CHECKER_RUN,name): the verdict line, and the exit status in $status; only 0 passes
CHECKER_RUN = SECONDS=0; \
	(cd "$$(realpath $(PROOFS)/$(1))" && exec $(EQUIV) --config job.yaml > check.log 2>&1); \
	status=$$?; \
	grep -h "Verdict:" $(PROOFS)/$(1)/check.log | sed 's/^.*Verdict: /$(1): /' || tail -n 20 $(PROOFS)/$(1)/check.log; \
	echo "$(1): exit $$status after $$SECONDS s, report $(PROOFS)/$(1)/check.json"

# the toggle synchronizer's second stage without reset
prove-config-live:
	$(call LIVE_INPUTS,config_live,rtl/hsdpcch_sync2.v,sync_out)
	@$(call CHECKER_RUN,config_live); exit $$status

# bad input: the hold count without reset, which lets a copy through right after reset
# Only a difference (exit 1) passes; no answer or a refused job would not show that the check
# sees such a fault.
prove-config-live-test:
	$(call LIVE_INPUTS,config_live_test,rtl/hsdpcch_config_live.v,hold_count)
	@$(call CHECKER_RUN,config_live_test); \
	case $$status in \
		1) echo "prove-config-live-test: the copy without the hold count's reset differs, as it should" ;; \
		0) echo "prove-config-live-test: the copy without the hold count's reset passed"; exit 1 ;; \
		*) echo "prove-config-live-test: no difference found"; exit 1 ;; \
	esac

# weight bank's write enable, with eqcheck
# The wrapper joins the writer and the bank as the block does. The SRAM macro stays a box, which
# eqcheck compares at its pins, so both runs read the macro's library. Both designs are
# references of gatesyn, and the copy is then mapped to Yosys's gate cells as above.
WEIGHT_RTL := $(FORMAL)/weight_path.v rtl/hsdpcch_weight_writer.v rtl/hsdpcch_weight_bank.v \
	rtl/hsdpcch_sram_256x64.v
WEIGHT_LIB = $(filter %/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib,$(LIB_SLOW))

# $(call WEIGHT_INPUTS,name,files): the original, the copy and the job, where files are the RTL
# files whose mutated copies lie in the job's copy folder
define WEIGHT_INPUTS
	@test -n "$(WEIGHT_LIB)" || { echo "$(1): no library of the weight bank's SRAM macro"; exit 1; }
	$(SYNTH) ref --top weight_path --lib $(WEIGHT_LIB) -o $(PROOFS)/$(1)/in/original.v $(WEIGHT_RTL) \
		> $(PROOFS)/$(1)/original.log 2>&1 || { tail -n 20 $(PROOFS)/$(1)/original.log; exit 1; }
	$(SYNTH) ref --top weight_path --lib $(WEIGHT_LIB) -o $(PROOFS)/$(1)/copy.v \
		$(filter-out $(2),$(WEIGHT_RTL)) $(addprefix $(PROOFS)/$(1)/copy/,$(notdir $(2))) \
		> $(PROOFS)/$(1)/copy.log 2>&1 || { tail -n 20 $(PROOFS)/$(1)/copy.log; exit 1; }
	yosys -q -l $(PROOFS)/$(1)/gates.log -p 'read_verilog -icells $(PROOFS)/$(1)/copy.v; \
		hierarchy -top weight_path; proc; techmap; opt_clean; \
		write_verilog -noattr -noexpr $(PROOFS)/$(1)/in/copy.v'
	@{ \
	echo "input_paths:"; \
	echo "  - ['in/original.v', 'in/original.v.boxes']"; \
	echo "  - ['in/copy.v', 'in/original.v.boxes']"; \
	echo "verilog_design1_top: 'weight_path'"; \
	echo "verilog_design2_top: 'weight_path'"; \
	echo "liberty_files: ['$(WEIGHT_LIB)']"; \
	echo "mode: reset"; \
	echo "coarse_cells: true"; \
	echo "fine_cells: both"; \
	echo "clock: ['clk']"; \
	echo "reset: {rst_n: 0}"; \
	echo "reset_cycles: 2"; \
	echo "control_rule: off"; \
	echo "threads: $(PROOF_THREADS)"; \
	echo "budget_wall_s: $(PROOF_BUDGET)"; \
	echo "report_json: 'check.json'"; \
	} > $(PROOFS)/$(1)/job.yaml
endef

# the bank's ~weight_read term of sram_wen stuck at 1
prove-weight-bank:
	@rm -rf $(PROOFS)/weight_bank && mkdir -p $(PROOFS)/weight_bank/in $(PROOFS)/weight_bank/copy
	python3 $(FORMAL)/mutant_copy.py rtl/hsdpcch_weight_bank.v $(PROOFS)/weight_bank/copy/hsdpcch_weight_bank.v \
		--stuck sram_wen '~weight_read' 1
	$(call WEIGHT_INPUTS,weight_bank,rtl/hsdpcch_weight_bank.v)
	@$(call CHECKER_RUN,weight_bank); exit $$status

# bad input: the same term stuck at 1 in the writer's pop as well, so that a head entry writes the
# bank in the cycle of a scheduler read
# Only a difference (exit 1) passes.
prove-weight-bank-test:
	@rm -rf $(PROOFS)/weight_bank_test && mkdir -p $(PROOFS)/weight_bank_test/in $(PROOFS)/weight_bank_test/copy
	python3 $(FORMAL)/mutant_copy.py rtl/hsdpcch_weight_bank.v $(PROOFS)/weight_bank_test/copy/hsdpcch_weight_bank.v \
		--stuck sram_wen '~weight_read' 1
	python3 $(FORMAL)/mutant_copy.py rtl/hsdpcch_weight_writer.v $(PROOFS)/weight_bank_test/copy/hsdpcch_weight_writer.v \
		--stuck pop '~weight_read' 1
	$(call WEIGHT_INPUTS,weight_bank_test,rtl/hsdpcch_weight_bank.v rtl/hsdpcch_weight_writer.v)
	@$(call CHECKER_RUN,weight_bank_test); \
	case $$status in \
		1) echo "prove-weight-bank-test: the copy that writes during a read differs, as it should" ;; \
		0) echo "prove-weight-bank-test: the copy that writes during a read passed"; exit 1 ;; \
		*) echo "prove-weight-bank-test: no difference found"; exit 1 ;; \
	esac

# threshold unit's read tags, with eqcheck
# Every input of the unit is free, and the context bank's macro stays a box that eqcheck compares
# at its pins. The gate mapping of the copy leaves x in the unused bits of the shifts that read the
# unit's arrays, which eqcheck refuses in a candidate. They are tied to 0, which is safe because
# an x of the reference stays free, so a visible one would fail the check.
TAGS_RTL := rtl/hsdpcch_threshold_unit.v rtl/hsdpcch_context_bank.v rtl/hsdpcch_sram_256x32.v
TAGS_LIB = $(filter %/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib,$(LIB_SLOW))

# the unit at the level's slice count: both the original and the copy take it as their default
TAGS_SLICES = $(if $(filter hsdpcch4,$(LEVEL)),4,2)
TAGS_DEFAULT = sed -i 's/^\( *parameter NUM_SLICES = \)2$$/\1$(TAGS_SLICES)/'

# $(call TAGS_INPUTS,name,change): the original, the copy with the change of mutant_copy.py and
# the job
define TAGS_INPUTS
	@test -n "$(TAGS_LIB)" || { echo "$(1): no library of the context bank's SRAM macro"; exit 1; }
	@rm -rf $(PROOFS)/$(1) && mkdir -p $(PROOFS)/$(1)/in $(PROOFS)/$(1)/copy
	python3 $(FORMAL)/mutant_copy.py rtl/hsdpcch_threshold_unit.v \
		$(PROOFS)/$(1)/copy/hsdpcch_threshold_unit.v $(2)
	mkdir -p $(PROOFS)/$(1)/original && cp rtl/hsdpcch_threshold_unit.v $(PROOFS)/$(1)/original/
	$(TAGS_DEFAULT) $(PROOFS)/$(1)/original/hsdpcch_threshold_unit.v $(PROOFS)/$(1)/copy/hsdpcch_threshold_unit.v
	grep -q '^ *parameter NUM_SLICES = $(TAGS_SLICES)$$' $(PROOFS)/$(1)/original/hsdpcch_threshold_unit.v \
		|| { echo "$(1): the unit's slice count was not set to $(TAGS_SLICES)"; exit 1; }
	$(SYNTH) ref --top hsdpcch_threshold_unit --lib $(TAGS_LIB) -o $(PROOFS)/$(1)/in/original.v \
		$(PROOFS)/$(1)/original/hsdpcch_threshold_unit.v $(filter-out rtl/hsdpcch_threshold_unit.v,$(TAGS_RTL)) \
		> $(PROOFS)/$(1)/original.log 2>&1 || { tail -n 20 $(PROOFS)/$(1)/original.log; exit 1; }
	$(SYNTH) ref --top hsdpcch_threshold_unit --lib $(TAGS_LIB) -o $(PROOFS)/$(1)/copy.v \
		$(PROOFS)/$(1)/copy/hsdpcch_threshold_unit.v $(filter-out rtl/hsdpcch_threshold_unit.v,$(TAGS_RTL)) \
		> $(PROOFS)/$(1)/copy.log 2>&1 || { tail -n 20 $(PROOFS)/$(1)/copy.log; exit 1; }
	yosys -q -l $(PROOFS)/$(1)/gates.log -p 'read_verilog -icells $(PROOFS)/$(1)/copy.v; \
		hierarchy -top hsdpcch_threshold_unit; proc; techmap; setundef -zero; opt_clean; \
		write_verilog -noattr -noexpr $(PROOFS)/$(1)/in/copy.v'
	@{ \
	echo "input_paths:"; \
	echo "  - ['in/original.v', 'in/original.v.boxes']"; \
	echo "  - ['in/copy.v', 'in/original.v.boxes']"; \
	echo "verilog_design1_top: 'hsdpcch_threshold_unit'"; \
	echo "verilog_design2_top: 'hsdpcch_threshold_unit'"; \
	echo "liberty_files: ['$(TAGS_LIB)']"; \
	echo "mode: reset"; \
	echo "coarse_cells: true"; \
	echo "fine_cells: both"; \
	echo "clock: ['clk']"; \
	echo "reset: {rst_n: 0}"; \
	echo "reset_cycles: 2"; \
	echo "control_rule: off"; \
	echo "threads: $(PROOF_THREADS)"; \
	echo "budget_wall_s: $(PROOF_BUDGET)"; \
	echo "report_json: 'check.json'"; \
	} > $(PROOFS)/$(1)/job.yaml
endef

# the read tags' indices go on shifting during a flush, as with flush held at 0 in their multiplexer
prove-read-tag-index:
	$(call TAGS_INPUTS,read_tag_index,--branch read_tag_index flush 0)
	@$(call CHECKER_RUN,read_tag_index); exit $$status

# bad input: the indices held in every cycle, so that a read of any place but place 0 never returns
# Only a difference (exit 1) passes.
prove-read-tag-index-test:
	$(call TAGS_INPUTS,read_tag_index_test,--branch read_tag_index flush 1)
	@$(call CHECKER_RUN,read_tag_index_test); \
	case $$status in \
		1) echo "prove-read-tag-index-test: the copy whose tags keep their index differs, as it should" ;; \
		0) echo "prove-read-tag-index-test: the copy whose tags keep their index passed"; exit 1 ;; \
		*) echo "prove-read-tag-index-test: no difference found"; exit 1 ;; \
	esac

# decoder slice, with SymbiYosys
# eqcheck gave no proof here ("Mutant proofs", Decoder slice), so an induction over a miter
# with written invariants stands in. The copy takes a free value while in reset.
SLICE_RTL := rtl/hsdpcch_decoder_slice.v rtl/hsdpcch_ack_codebook.v rtl/hsdpcch_ack_correlator.v \
	rtl/hsdpcch_max_tree.v rtl/hsdpcch_cqi_basis.v rtl/hsdpcch_cqi_frame_map.v rtl/hsdpcch_fht32.v \
	rtl/hsdpcch_abs_sum.v rtl/hsdpcch_clock_gate.v
SLICE_MODELS := $(FORMAL)/formal_reset.v $(FORMAL)/clock_gate_cell.v
SLICE_COPY := hsdpcch_decoder_slice_mutant

# $(call SLICE_MITER,name,copy options,miter options)
define SLICE_MITER
	@rm -rf $(PROOFS)/$(1) && mkdir -p $(PROOFS)/$(1)
	python3 $(FORMAL)/mutant_copy.py rtl/hsdpcch_decoder_slice.v $(PROOFS)/$(1)/$(SLICE_COPY).v \
		--rename hsdpcch_decoder_slice $(SLICE_COPY) $(2)
	yosys -q -l $(PROOFS)/$(1)/miter.log -y $(FORMAL)/miter.py -- --top decoder_slice_miter \
		--output $(PROOFS)/$(1)/miter.il --models $(SLICE_MODELS) \
		--sources $(SLICE_RTL) $(PROOFS)/$(1)/$(SLICE_COPY).v $(FORMAL)/decoder_slice_miter.sv $(3)
	cp $(FORMAL)/decoder_slice.sby $(PROOFS)/$(1)/
endef

# $(call SLICE_RUN,name,task): the result line, and the exit status in $status
SLICE_RUN = SECONDS=0; \
	(cd $(PROOFS)/$(1) && exec sby -f decoder_slice.sby $(2) > sby.log 2>&1); \
	status=$$?; \
	grep -h "DONE" $(PROOFS)/$(1)/sby.log | sed 's/^.* DONE/$(1):/' || tail -n 20 $(PROOFS)/$(1)/sby.log; \
	echo "$(1): exit $$status after $$SECONDS s, log $(PROOFS)/$(1)/sby.log"

# slice 1's cqi_type without reset
prove-decoder-slice:
	$(call SLICE_MITER,decoder_slice,--free cqi_type,)
	@$(call SLICE_RUN,decoder_slice,proof); exit $$status

# bad input: the CQI/PCI pipeline's valid bits without reset, which finish a job that never ran
# The outputs alone are asserted, and only a counterexample (exit 2) passes.
prove-decoder-slice-test:
	$(call SLICE_MITER,decoder_slice_test,--free cqi_pipe_valid,--unpaired cqi_pipe_valid --outputs-only)
	@$(call SLICE_RUN,decoder_slice_test,fault); \
	case $$status in \
		2) echo "prove-decoder-slice-test: the copy without the valid bits' reset differs, as it should" ;; \
		0) echo "prove-decoder-slice-test: the copy without the valid bits' reset passed"; exit 1 ;; \
		*) echo "prove-decoder-slice-test: no counterexample found"; exit 1 ;; \
	esac

# slice 2's CQI/PCI tree valid register stuck at 1, from the four-slice draw
# The copy is the slice renamed, and miter.py cuts the register's flop and ties its net high. The
# slice's invariants are those of the proof above, since the tree's registers are unpaired there.
CQI_TREE_VALID := 'u_cqi_max_tree.g_level[2].g_node[3].g_four.valid_register'
ACK_TREE_VALID := 'u_ack_max_tree.g_level[2].g_node[1].g_four.valid_register'

prove-max-tree-valid:
	$(call SLICE_MITER,max_tree_valid,,--stuck $(CQI_TREE_VALID) 1)
	@$(call SLICE_RUN,max_tree_valid,proof); exit $$status

# bad input: node 1 at level 2 of the HARQ-ACK tree stuck valid, so that a codeword outside the
# mode can win
# The difference shows only when a job ends, eleven cycles after reset, and a search from the
# proof's own start had not reached that cycle after 13 minutes. This search starts every register
# at zero, so that the two slices share their gates outside the tree's cone, and runs ABC's bmc3.
# Only a counterexample (exit 2) passes.
prove-max-tree-valid-test:
	$(call SLICE_MITER,max_tree_valid_test,,--stuck $(ACK_TREE_VALID) 1 --outputs-only --zero-start)
	@$(call SLICE_RUN,max_tree_valid_test,job_fault); \
	case $$status in \
		2) echo "prove-max-tree-valid-test: the copy with the HARQ-ACK tree's valid register stuck at 1 differs, as it should" ;; \
		0) echo "prove-max-tree-valid-test: the copy with the HARQ-ACK tree's valid register stuck at 1 passed"; exit 1 ;; \
		*) echo "prove-max-tree-valid-test: no counterexample found"; exit 1 ;; \
	esac

# combine scheduler's registered requests, with SymbiYosys
# The writer and the scheduler run from free inputs with the reset asserted in the first cycle,
# and the scheduler's FORMAL assertions compare its registered requests with those of the
# present pending flags and posts. The next state decides each register, so induction of depth
# 2 closes.
SCHEDULER_RTL := rtl/hsdpcch_finger_writer.v rtl/hsdpcch_combine_scheduler.v rtl/hsdpcch_rotating_arbiter.v \
	rtl/hsdpcch_prefix_or.v
SCHEDULER_FILES := $(FORMAL)/formal_reset.v $(FORMAL)/scheduler_lookahead.sv $(FORMAL)/scheduler_lookahead.sby

# $(call SCHEDULER_RUN,name,task): the result line, and the exit status in $status
SCHEDULER_RUN = SECONDS=0; \
	(cd $(PROOFS)/$(1) && exec sby -f scheduler_lookahead.sby $(2) > sby.log 2>&1); \
	status=$$?; \
	grep -h "DONE" $(PROOFS)/$(1)/sby.log | sed 's/^.* DONE/$(1):/' || tail -n 20 $(PROOFS)/$(1)/sby.log; \
	echo "$(1): exit $$status after $$SECONDS s, log $(PROOFS)/$(1)/sby.log"

prove-scheduler:
	@rm -rf $(PROOFS)/scheduler && mkdir -p $(PROOFS)/scheduler
	cp $(SCHEDULER_RTL) $(SCHEDULER_FILES) $(PROOFS)/scheduler/
	@$(call SCHEDULER_RUN,scheduler,proof); exit $$status

# bad input: the next posts without the active mask, which registers posts of inactive users
# Only a counterexample from reset (exit 2) passes.
prove-scheduler-test:
	@rm -rf $(PROOFS)/scheduler_test && mkdir -p $(PROOFS)/scheduler_test
	cp $(SCHEDULER_RTL) $(SCHEDULER_FILES) $(PROOFS)/scheduler_test/
	python3 scripts/faulty_copy.py rtl/hsdpcch_combine_scheduler.v $(PROOFS)/scheduler_test/hsdpcch_combine_scheduler.v \
		--replace ' & active_next & {128{ev_next_post}};' ' & {128{ev_next_post}};'
	@$(call SCHEDULER_RUN,scheduler_test,fault); \
	case $$status in \
		2) echo "prove-scheduler-test: the copy without the active mask differs, as it should" ;; \
		0) echo "prove-scheduler-test: the copy without the active mask passed"; exit 1 ;; \
		*) echo "prove-scheduler-test: no counterexample found"; exit 1 ;; \
	esac

.DEFAULT_GOAL := $(proofs_default_goal)
