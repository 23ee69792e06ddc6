# equivalence of the layout netlist and the RTL
# This file is included ahead of the Makefile's rules, whose first target stays the default goal.
equiv_default_goal := $(.DEFAULT_GOAL)

# EQUIV_NETLIST is dplace, the netlist of the database after detailed placement, or final, the
# routed netlist of the hand-off.
EQUIV_NETLIST ?= dplace
EQUIV_DIR := $(BUILD)/equiv
EQUIV_INPUTS := $(EQUIV_DIR)/in
EQUIV_THREADS := 4
EQUIV_BUDGET := 600
EQUIV_CLOCKS := clk_core clk_ring
EQUIV_SCAN_OFF := {scan_en: 0, scan_mode: 0}

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(patsubst %,'%',$(strip $(1))))]

.PHONY: equiv equiv-test

# reference
# scan_out is left out, because the RTL ties it low and the chains are stitched in layout.
$(EQUIV_INPUTS)/ref.v: FORCE
	@mkdir -p $(@D)
	$(SYNTH) ref --top $(DESIGN) -D HSDPCCH_NUM_SLICES=$(NUM_SLICES) $(addprefix --lib ,$(LIB_SLOW)) \
		--remove-port scan_out --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/ref.findings \
		-o $@ $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }

# netlists without scan_out
$(EQUIV_INPUTS)/7_dplace.v: $(BUILD)/7_dplace.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ $(PNR) -no_init -no_splash -threads $(EQUIV_THREADS) \
		-exit scripts/write_netlist.tcl > $(EQUIV_DIR)/7_dplace.log 2>&1 \
		|| { tail -n 20 $(EQUIV_DIR)/7_dplace.log; exit 1; }

# Unused spare cells (spare_*) are taken out by name, since the reference has none, and the
# count of those taken out and of those in use goes into the job's report line.
$(EQUIV_INPUTS)/dplace.v: $(EQUIV_INPUTS)/7_dplace.v tools/remove_ports.py scripts/remove_spares.py
	python3 tools/remove_ports.py $< $@.ports scan_out
	python3 scripts/remove_spares.py $@.ports $@ > $(EQUIV_DIR)/dplace_spares.txt
	rm -f $@.ports

$(EQUIV_INPUTS)/final.v: $(BUILD)/final.v tools/remove_ports.py scripts/remove_spares.py
	@mkdir -p $(@D)
	python3 tools/remove_ports.py $< $@.ports scan_out
	python3 scripts/remove_spares.py $@.ports $@ > $(EQUIV_DIR)/final_spares.txt
	rm -f $@.ports

# $(call EQUIV_JOB,job,netlist): the job file, beside the folder of its inputs
# The checker refuses inputs in its own folder and paths through a link, so it runs in the real
# folder of the job. With two clocks the pulse and crossing rules are turned off. An x of the
# reference may take any value, because the RTL reads past the end of two arrays.
EQUIV_JOB = { \
	echo "input_paths:"; \
	echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	echo "  - ['in/$(2)', 'in/ref.v.boxes']"; \
	echo "verilog_design1_top: '$(DESIGN)'"; \
	echo "verilog_design2_top: '$(DESIGN)'"; \
	echo "liberty_files: $(call equiv_list,$(LIB_SLOW))"; \
	echo "mode: replace"; \
	echo "golden_x: dont_care"; \
	echo "coarse_cells: true"; \
	echo "clock: $(call equiv_list,$(EQUIV_CLOCKS))"; \
	echo "control_rule: off"; \
	echo "constants: $(EQUIV_SCAN_OFF)"; \
	echo "threads: $(EQUIV_THREADS)"; \
	echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	echo "report_json: '$(1).json'"; \
	} > $(EQUIV_DIR)/$(1).yaml

# $(call EQUIV_RUN,job): the verdict line, and the exit status in $status; only 0 passes
EQUIV_RUN = SECONDS=0; \
	(cd "$$(realpath $(EQUIV_DIR))" && exec $(EQUIV) --config $(1).yaml > $(1).log 2>&1); \
	status=$$?; \
	grep -h "Verdict:" $(EQUIV_DIR)/$(1).log | sed 's/^.*Verdict: /$(1): /' || tail -n 20 $(EQUIV_DIR)/$(1).log; \
	echo "$(1): exit $$status after $$SECONDS s, report $(EQUIV_DIR)/$(1).json"

equiv: $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/$(EQUIV_NETLIST).v
	@$(call EQUIV_JOB,$(EQUIV_NETLIST),$(EQUIV_NETLIST).v)
	@sed 's/^/$(EQUIV_NETLIST): /' $(EQUIV_DIR)/$(EQUIV_NETLIST)_spares.txt
	@$(call EQUIV_RUN,$(EQUIV_NETLIST)); exit $$status

# bad input: the register of res_data[5] loads its scan data, as after a stitching fault
# The altered netlist has to fail by a difference. No proof (exit 2), a refused job or a checker
# that cannot run would not show that the check sees such a fault.
EQUIV_ALTERED := 'u_result_output.res_data[5]$$_DFFE_PN0P_'

equiv-test: $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/$(EQUIV_NETLIST).v
	python3 scripts/faulty_copy.py $(EQUIV_INPUTS)/$(EQUIV_NETLIST).v $(EQUIV_INPUTS)/altered.v \
		--swap $(EQUIV_ALTERED) D $(EQUIV_ALTERED) SCD
	@$(call EQUIV_JOB,altered,altered.v)
	@$(call EQUIV_RUN,altered); \
	case $$status in \
		1) echo "equiv-test: the altered netlist failed, as it should" ;; \
		0) echo "equiv-test: the altered netlist passed"; exit 1 ;; \
		*) echo "equiv-test: no difference found in the altered netlist"; exit 1 ;; \
	esac

.DEFAULT_GOAL := $(equiv_default_goal)
