# simulation checks
# This file is included ahead of the Makefile's rules, whose first target stays the default goal.
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_TIMEOUT := 170

CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS = $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(call CHECK_SIM,top,run,sources): log in run.log, exit status in run.status
# A step that fails leaves a file missing or a run without its result line, which the verdict
# fails, so the steps go on to it.
CHECK_SIM = timeout $(CHECK_TIMEOUT) $(SIM) sim --top $(1) --threads $(CHECK_THREADS) \
	--timescale 1ns/1ps -nospecify -DFUNCTIONAL $(3) $(addprefix -v ,$(CELL_MODELS) $(SRAM_MODELS)) \
	> $(2).log 2>&1; echo $$? > $(2).status

.PHONY: check-reset-x check-reset-x-test check-scan-shift check-scan-shift-test

# netlist of the latest layout
# final.v is taken once the flow has written it, otherwise a netlist is written from the latest
# checkpoint.
LAYOUT_STAGES := 7_dplace 8_cts 9_grt 10_drt 10_eco 11_fill 11_final
LAYOUT_DB = $(lastword $(wildcard $(LAYOUT_STAGES:%=$(BUILD)/%.odb)))
layout_netlist = $(or $(wildcard $(BUILD)/final.v),$(1)/layout.v)

# $(call WRITE_LAYOUT_NETLIST,folder)
define WRITE_LAYOUT_NETLIST
	@if [ -z "$(wildcard $(BUILD)/final.v)" ]; then \
		echo "layout netlist written from $(or $(LAYOUT_DB),no checkpoint)"; \
		LAYOUT_DB=$(LAYOUT_DB) LAYOUT_NETLIST=$(1)/layout.v $(PNR) -no_init -no_splash \
			-threads $(CHECK_THREADS) -log $(1)/layout.log -exit scripts/write_netlist.tcl \
			> /dev/null 2>&1 || tail -n 5 $(1)/layout.log; \
	else \
		echo "layout netlist $(BUILD)/final.v"; \
	fi
endef

# reset from power-up: RTL, synthesized netlist and layout netlist
# Only the layout netlist has its scan chains stitched to scan_out, and only it has spare flops,
# whose outputs the testbench watches by the names that scripts/spare_flops.py finds.
RESET_X_TB := tests/reset_x/reset_x_tb.sv
RESET_X_NETLIST = $(BUILD)/1_synth.v

# $(call SPARE_FLOPS,folder,netlist or nothing): the testbench's include in folder
SPARE_FLOPS = mkdir -p $(1) && python3 scripts/spare_flops.py $(if $(2),--netlist $(2)) \
	--include $(1)/spare_flops.svh || true

check-reset-x:
	@rm -rf $(CHECKS)/reset_x && mkdir -p $(CHECKS)/reset_x
	$(call WRITE_LAYOUT_NETLIST,$(CHECKS)/reset_x)
	@$(call SPARE_FLOPS,$(CHECKS)/reset_x/spares_rtl,)
	@$(call SPARE_FLOPS,$(CHECKS)/reset_x/spares_netlist,$(RESET_X_NETLIST))
	@$(call SPARE_FLOPS,$(CHECKS)/reset_x/spares_layout,$(call layout_netlist,$(CHECKS)/reset_x))
	@$(call CHECK_SIM,reset_x_tb,$(CHECKS)/reset_x/rtl,-I $(CHECKS)/reset_x/spares_rtl $(RTL) $(RESET_X_TB))
	@$(call CHECK_SIM,reset_x_tb,$(CHECKS)/reset_x/netlist,-I $(CHECKS)/reset_x/spares_netlist \
		$(RESET_X_NETLIST) $(RESET_X_TB))
	@$(call CHECK_SIM,reset_x_tb,$(CHECKS)/reset_x/layout,-I $(CHECKS)/reset_x/spares_layout \
		$(call layout_netlist,$(CHECKS)/reset_x) $(RESET_X_TB))
	@python3 scripts/check_verdict.py $@ \
		--inputs $(RESET_X_NETLIST) $(call layout_netlist,$(CHECKS)/reset_x) \
		--run rtl reset_x $(CHECKS)/reset_x/rtl \
		--run "synthesized netlist" reset_x $(CHECKS)/reset_x/netlist \
		--run "layout netlist" reset_x $(CHECKS)/reset_x/layout

# bist_fail loses its reset in the RTL, bist_done in the synthesized netlist, and the first spare
# flop its reset in the layout netlist
check-reset-x-test:
	@rm -rf $(CHECKS)/reset_x_test && mkdir -p $(CHECKS)/reset_x_test
	$(call WRITE_LAYOUT_NETLIST,$(CHECKS)/reset_x_test)
	@python3 scripts/faulty_copy.py rtl/hsdpcch_sram_bist.v \
		$(CHECKS)/reset_x_test/hsdpcch_sram_bist.v --replace "bist_fail   <= 1'b0;" "" || true
	@python3 scripts/faulty_copy.py $(RESET_X_NETLIST) $(CHECKS)/reset_x_test/netlist.v \
		--connect 'u_sram_bist.bist_done$$_DFFE_PN0P_' RESET_B "1'b1" || true
	@python3 scripts/faulty_copy.py $(call layout_netlist,$(CHECKS)/reset_x_test) $(CHECKS)/reset_x_test/layout.v \
		--connect spare_0_sdfrbpq_1 RESET_B "1'b1" || true
	@$(call SPARE_FLOPS,$(CHECKS)/reset_x_test/spares_rtl,)
	@$(call SPARE_FLOPS,$(CHECKS)/reset_x_test/spares_netlist,$(CHECKS)/reset_x_test/netlist.v)
	@$(call SPARE_FLOPS,$(CHECKS)/reset_x_test/spares_layout,$(CHECKS)/reset_x_test/layout.v)
	@$(call CHECK_SIM,reset_x_tb,$(CHECKS)/reset_x_test/rtl,-I $(CHECKS)/reset_x_test/spares_rtl \
		$(filter-out rtl/hsdpcch_sram_bist.v,$(RTL)) $(CHECKS)/reset_x_test/hsdpcch_sram_bist.v $(RESET_X_TB))
	@$(call CHECK_SIM,reset_x_tb,$(CHECKS)/reset_x_test/netlist,-I $(CHECKS)/reset_x_test/spares_netlist \
		$(CHECKS)/reset_x_test/netlist.v $(RESET_X_TB))
	@$(call CHECK_SIM,reset_x_tb,$(CHECKS)/reset_x_test/layout,-I $(CHECKS)/reset_x_test/spares_layout \
		$(CHECKS)/reset_x_test/layout.v $(RESET_X_TB))
	@python3 scripts/check_verdict.py $@ \
		--inputs $(CHECKS)/reset_x_test/hsdpcch_sram_bist.v $(CHECKS)/reset_x_test/netlist.v \
		$(CHECKS)/reset_x_test/layout.v \
		--run "rtl without bist_fail reset" reset_x $(CHECKS)/reset_x_test/rtl --expect bist_fail \
		--run "netlist without bist_done reset" reset_x $(CHECKS)/reset_x_test/netlist --expect bist_done \
		--run "layout netlist without a spare flop reset" reset_x $(CHECKS)/reset_x_test/layout \
		--expect spare_0_sdfrbpq_1

# scan shift through the layout netlist
# The trace compares the netlist's chains with the record of the stitching step, and writes the
# chain lengths for the testbench.
SCAN_TB := tests/scan_shift/scan_shift_tb.sv
SCAN_RECORD = $(BUILD)/scan_chains.txt
SCAN_REPORT = $(REPORTS)/scan_chains.rpt

check-scan-shift:
	@rm -rf $(CHECKS)/scan_shift && mkdir -p $(CHECKS)/scan_shift
	$(call WRITE_LAYOUT_NETLIST,$(CHECKS)/scan_shift)
	@python3 scripts/scan_chains.py --record $(SCAN_RECORD) --report $(SCAN_REPORT) \
		--netlist $(call layout_netlist,$(CHECKS)/scan_shift) --include $(CHECKS)/scan_shift/scan_chains.svh \
		> $(CHECKS)/scan_shift/trace.log 2>&1; echo $$? > $(CHECKS)/scan_shift/trace.status
	@$(call CHECK_SIM,scan_shift_tb,$(CHECKS)/scan_shift/shift,-I $(CHECKS)/scan_shift \
		$(call layout_netlist,$(CHECKS)/scan_shift) $(SCAN_TB))
	@grep -h "^chain" $(CHECKS)/scan_shift/trace.log $(CHECKS)/scan_shift/shift.log || true
	@python3 scripts/check_verdict.py $@ \
		--run "chains traced in the netlist" scan_chains $(CHECKS)/scan_shift/trace \
		--run "shift simulation" scan_shift $(CHECKS)/scan_shift/shift

# Chains 2 and 5 cross, chain 3 loses its input and chain 6 swaps two registers. The swap keeps
# the length of chain 6, so only the trace sees it.
check-scan-shift-test:
	@rm -rf $(CHECKS)/scan_shift_test && mkdir -p $(CHECKS)/scan_shift_test
	$(call WRITE_LAYOUT_NETLIST,$(CHECKS)/scan_shift_test)
	@python3 scripts/scan_chains.py --record $(SCAN_RECORD) --report $(SCAN_REPORT) \
		--include $(CHECKS)/scan_shift_test/scan_chains.svh > /dev/null || true
	@python3 scripts/faulty_copy.py $(call layout_netlist,$(CHECKS)/scan_shift_test) \
		$(CHECKS)/scan_shift_test/netlist.v --record $(SCAN_RECORD) --connect 3:0 SCD "1'b0" \
		--swap 2:1000 SCD 5:2000 SCD --swap 6:100 SCD 6:101 SCD --swap 6:100 SCD 6:102 SCD || true
	@python3 scripts/scan_chains.py --record $(SCAN_RECORD) --report $(SCAN_REPORT) \
		--netlist $(CHECKS)/scan_shift_test/netlist.v > $(CHECKS)/scan_shift_test/trace.log 2>&1; \
		echo $$? > $(CHECKS)/scan_shift_test/trace.status
	@$(call CHECK_SIM,scan_shift_tb,$(CHECKS)/scan_shift_test/shift,-I $(CHECKS)/scan_shift_test \
		$(CHECKS)/scan_shift_test/netlist.v $(SCAN_TB))
	@python3 scripts/check_verdict.py $@ \
		--inputs $(CHECKS)/scan_shift_test/scan_chains.svh $(CHECKS)/scan_shift_test/netlist.v \
		--run "chains traced in the faulty netlist" scan_chains $(CHECKS)/scan_shift_test/trace \
		--expect "chains 2 3 5 6" \
		--run "shift simulation of the faulty netlist" scan_shift $(CHECKS)/scan_shift_test/shift \
		--expect "chains 2 3 5"

.DEFAULT_GOAL := $(checks_default_goal)
