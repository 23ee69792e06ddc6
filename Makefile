# level: hsdpcch, the two-slice block (design.json), or hsdpcch4, the four-slice derivative
# (designs/hsdpcch4.json). Both have the top module hsdpcch; the slice count is the define
# HSDPCCH_NUM_SLICES of the level's design description, two where it sets none.
LEVEL := hsdpcch
DESIGN := hsdpcch
DESIGN_JSON := $(if $(filter hsdpcch,$(LEVEL)),design.json,designs/$(LEVEL).json)
NUM_SLICES := $(shell python3 -c 'import json, sys; \
	print(json.load(open(sys.argv[1])).get("defines", {}).get("HSDPCCH_NUM_SLICES", 2))' $(DESIGN_JSON))
ifeq ($(NUM_SLICES),)
$(error no slice count read from $(DESIGN_JSON))
endif
THREADS := 8

BUILD := build/$(LEVEL)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

# SPARES=0 runs the same flow with no spare groups, in a folder of its own, to measure their cost.
SPARES := 1
ifeq ($(SPARES),0)
BUILD := build/$(LEVEL)_no_spares
endif
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/equiv.mk
include tools/checks_sim.mk
include tools/proofs.mk

# kit views
# the cells come from the kit's OpenROAD platform, and each SRAM from there too where it has one,
# since sign-off reads these and the platform's views differ from the kit's own library files.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
macro_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1) $(SRAM_DIR)/$(1)))
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEF := $(foreach macro,$(MACROS),$(call macro_view,lef/$(macro).lef))
LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(call macro_view,lib/$(macro)_slow_1p08V_125C.lib))
LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(MACROS),$(call macro_view,lib/$(macro)_fast_1p32V_m55C.lib))

# sources and constraints
RTL := $(sort $(wildcard rtl/*.v))
SDC_FUNC := constraints/hsdpcch_func.sdc
SDC_SHIFT := constraints/hsdpcch_shift.sdc
SDC_FLOW := constraints/hsdpcch_flow.sdc
SDC_PORTS := constraints/hsdpcch_ports.sdc

export LEVEL DESIGN NUM_SLICES SPARES THREADS BUILD REPORTS PLATFORM_DIR
export TECH_LEF CELL_LEF MACRO_LEF LIB_SLOW LIB_FAST RTL SDC_FUNC SDC_SHIFT SDC_FLOW

.PHONY: all synth floorplan scan place timing cts grt route eco fill metal-fill final handoff gds picture clean FORCE
all: gds

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
place: $(BUILD)/7_dplace.def $(REPORTS)/7_timing_slow.rpt
timing: $(REPORTS)/7_timing_slow.rpt
cts: $(BUILD)/8_cts.odb
grt: $(BUILD)/9_grt.odb
route: $(BUILD)/10_drt.odb
eco: $(BUILD)/10_eco.odb
fill: $(BUILD)/11_fill.odb
metal-fill: $(BUILD)/11_metal_fill.odb
final: $(BUILD)/final.def $(BUILD)/final.v $(REPORTS)/11_final_timing.rpt $(REPORTS)/spare_cells.rpt
handoff: $(REPORTS)/handoff_check.rpt
gds: $(BUILD)/final.gds
# pictures of the level's final layout, committed for the README
PICTURE_SUFFIX := $(if $(filter hsdpcch,$(LEVEL)),,_$(LEVEL))
LAYOUT_PICTURE := doc/layout$(PICTURE_SUFFIX).png
UNITS_PICTURE := doc/placement_units$(PICTURE_SUFFIX).png
picture: $(LAYOUT_PICTURE)
placement-picture: $(UNITS_PICTURE)

# content stamps
# a stage depends on the stamp of its inputs, which is rewritten only when their content or the
# stage's command changes, so a fresh checkout, whose files are all new, reuses an old build.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# synthesis
SYNTH_INPUTS := $(RTL) $(SYNTH_SCRIPT) $(SDC_FUNC) $(SDC_PORTS)

$(STAMPS)/1_synth.md5: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_RUN) $(NUM_SLICES) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(LIB_SLOW))

$(BUILD)/1_synth.v: $(STAMPS)/1_synth.md5
	@mkdir -p $(LOGS) $(REPORTS)
	$(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 || { tail -n 20 $(LOGS)/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY)
	@cat $(REPORTS)/synth_cells.txt

# wire estimates
# The kit's extraction rules are nominal, and the slow extraction is about 15% heavier on the
# routed nets. The estimates read the rules with the slow corner's fitted factor
# (flow/wire_estimate_factors.txt), since the router takes one set of rules for every corner and
# setup binds at the slow one. A line of the file may give one layer a factor of its own, and the
# lines under [LEVEL] serve that level alone (scripts/estimate_rules.py).
# The scaled copy has a name of its own, so that ESTIMATE_RULES may name the kit's rules for a
# run without the factor while the copy is still written into the build folder only.
ESTIMATE_FACTORS := flow/wire_estimate_factors.txt
ESTIMATE_COPY := $(BUILD)/estimate.rules
ESTIMATE_RULES := $(ESTIMATE_COPY)
export ESTIMATE_RULES

$(ESTIMATE_COPY): scripts/estimate_rules.py $(ESTIMATE_FACTORS)
	@mkdir -p $(@D)
	python3 scripts/estimate_rules.py --lef $(TECH_LEF) --level $(LEVEL) $(PLATFORM_DIR)/rcx_patterns.rules \
		$(ESTIMATE_FACTORS) slow $@

# layout stages, one script and checkpoint each
# placement reads the flow's constraints, the timing report those of both modes.
LAYOUT_SDC := $(SDC_FLOW) $(SDC_FUNC) $(SDC_PORTS)
LAYOUT_COMMON := flow/libraries.tcl $(PNR_HOOKS)/wire_estimates.tcl $(ESTIMATE_COPY)

# $(1) checkpoint, $(2) script, $(3) further inputs
define layout_stage
$(STAMPS)/$(basename $(1)).md5: $(2) $(3) $(LAYOUT_COMMON) FORCE
	$$(call stamp,$(2) $(3) $(LAYOUT_COMMON),$(PNR_VERSION) $(NUM_SLICES) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(LIB_SLOW) $(LIB_FAST))

$(BUILD)/$(1): $(STAMPS)/$(basename $(1)).md5
	@mkdir -p $(LOGS) $(REPORTS)
	$$(call PNR_RUN,$(basename $(1)),$(2))
endef

$(eval $(call layout_stage,2_floorplan.odb,flow/floorplan.tcl,$(BUILD)/1_synth.v flow/pdn.tcl))
$(eval $(call layout_stage,3_scan.odb,flow/scan_swap.tcl,$(BUILD)/2_floorplan.odb))
$(eval $(call layout_stage,4_regplace.odb,flow/register_place.tcl,$(BUILD)/3_scan.odb))
# spare sites from a first global placement, kept free in the placement that follows, which
# adds sites for the cells it leaves out of reach (spare_sites_placed.txt)
SPARES_SCRIPT := flow/spares.tcl
$(eval $(call layout_stage,spare_sites.txt,flow/spare_sites.tcl,flow/global_place.tcl $(SPARES_SCRIPT) \
	$(BUILD)/4_regplace.odb $(BUILD)/register_sites.txt $(LAYOUT_SDC)))
$(eval $(call layout_stage,5_gplace.odb,flow/global_place.tcl,$(SPARES_SCRIPT) $(BUILD)/4_regplace.odb \
	$(BUILD)/register_sites.txt $(BUILD)/spare_sites.txt $(LAYOUT_SDC)))
$(eval $(call layout_stage,6_stitch.odb,flow/scan_stitch.tcl,$(BUILD)/5_gplace.odb))
$(eval $(call layout_stage,6_spares.odb,$(SPARES_SCRIPT),$(BUILD)/6_stitch.odb $(BUILD)/spare_sites_placed.txt))
$(eval $(call layout_stage,7_dplace.odb,flow/detail_place.tcl,$(BUILD)/6_spares.odb $(BUILD)/register_sites.txt \
	flow/register_displacement.tcl))

# files written beside a checkpoint
$(BUILD)/register_sites.txt: $(BUILD)/4_regplace.odb
	@test -f $@
$(BUILD)/spare_sites_placed.txt: $(BUILD)/5_gplace.odb
	@test -f $@
$(BUILD)/7_dplace.def: $(BUILD)/7_dplace.odb
	@test -f $@

# timing after detailed placement
TIMING_INPUTS := flow/timing.tcl $(BUILD)/7_dplace.odb $(SDC_FUNC) $(SDC_SHIFT) $(SDC_PORTS) $(LAYOUT_COMMON)

$(STAMPS)/7_timing.md5: $(TIMING_INPUTS) FORCE
	$(call stamp,$(TIMING_INPUTS),$(PNR_VERSION) $(LIB_SLOW) $(MACRO_LEF))

$(REPORTS)/7_timing_slow.rpt: $(STAMPS)/7_timing.md5
	@mkdir -p $(LOGS) $(REPORTS)
	$(call PNR_RUN,7_timing,flow/timing.tcl)

# clock tree, routing and fill, one script and checkpoint each
$(eval $(call layout_stage,8_cts.odb,flow/cts.tcl,$(BUILD)/7_dplace.odb $(LAYOUT_SDC)))
$(eval $(call layout_stage,9_grt.odb,flow/global_route.tcl,$(PNR_HOOKS)/clock_repair.tcl $(BUILD)/8_cts.odb $(LAYOUT_SDC)))
$(eval $(call layout_stage,10_drt.odb,flow/detail_route.tcl,$(BUILD)/9_grt.odb $(LAYOUT_SDC)))

# routed repair, in passes of repair, incremental routing, extraction and timing (flow/eco.tcl);
# the pass with the best extracted setup slack at the slow corner becomes 10_eco.odb, and its
# report and the router's DRC report of its route become 10_eco.rpt and 10_eco_drc.rpt
ECO_INPUTS := flow/eco.tcl flow/extract.tcl $(BUILD)/10_drt.odb $(BUILD)/10_drt.spef $(LAYOUT_SDC) $(PNR_HOOKS)/eco.tcl \
	$(LAYOUT_COMMON)

$(STAMPS)/10_eco.md5: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),$(PNR_VERSION) $(NUM_SLICES) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(LIB_SLOW) $(LIB_FAST))

$(BUILD)/10_eco.odb: $(STAMPS)/10_eco.md5
	@mkdir -p $(LOGS) $(REPORTS)
	rm -f $(BUILD)/10_eco_*.odb $(BUILD)/10_eco_*.def $(BUILD)/10_eco_*.spef
	for pass in 1 2 3 4; do \
		ECO_PASS=$$pass $(call PNR_RUN,10_eco_$$pass,flow/eco.tcl) > /dev/null \
			|| { tail -n 20 $(LOGS)/10_eco_$$pass.log; exit 1; }; \
		test -f $(BUILD)/10_eco_$$pass.odb || break; \
		$(call EXTRACT,10_eco_$${pass}); \
	done
	cat $(REPORTS)/10_eco_passes.rpt
	best=$$(awk '$$1 ~ /^10_eco_/ && (name == "" || $$4 > top) {top = $$4; name = $$1} END {print name}' \
		$(REPORTS)/10_eco_passes.rpt); \
	test -n "$$best" || { echo "routed repair: no pass was timed"; exit 1; }; \
	cp $(BUILD)/$$best.odb $@; \
	cp $(REPORTS)/10_eco_$${best#10_eco_}.rpt $(REPORTS)/10_eco.rpt; \
	cp $(REPORTS)/$${best}_drc.rpt $(REPORTS)/10_eco_drc.rpt; \
	echo "routed repair: $$best kept"
$(eval $(call layout_stage,11_fill.odb,flow/fill.tcl,$(BUILD)/10_eco.odb))
# metal fill, in two rounds (flow/metal_fill.tcl): the first is timed with its fill as ground,
# and the second keeps the wider band beside the nets that the first left under the stated slack
METAL_FILL_INPUTS := flow/metal_fill.tcl flow/metal_fill_rules.tcl $(BUILD)/11_fill.odb $(BUILD)/11_fill.spef \
	$(LAYOUT_SDC) $(LAYOUT_COMMON)

$(STAMPS)/11_metal_fill_first.md5: $(METAL_FILL_INPUTS) FORCE
	$(call stamp,$(METAL_FILL_INPUTS),$(PNR_VERSION) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(LIB_SLOW) $(LIB_FAST))

$(BUILD)/11_metal_fill_first.odb: $(STAMPS)/11_metal_fill_first.md5
	@mkdir -p $(LOGS) $(REPORTS)
	FILL_OUT=$@ $(call PNR_RUN,11_metal_fill_first,flow/metal_fill.tcl)

$(BUILD)/11_metal_fill_first.def: $(BUILD)/11_metal_fill_first.odb
	@test -f $@

$(eval $(call layout_stage,fill_keepout_nets.txt,flow/fill_keepout_nets.tcl,$(BUILD)/11_metal_fill_first.odb \
	$(BUILD)/11_metal_fill_first_grounded.spef $(BUILD)/11_metal_fill_first_grounded_margin.spef $(LAYOUT_SDC)))

# the slow corner's capacitance a tenth higher (1.12 x 1.1), for the nets near their limits
CAP_SLOW_MARGIN := 1.232
$(BUILD)/11_metal_fill_first_grounded_margin.spef: $(BUILD)/11_metal_fill_first_grounded.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(CAP_SLOW_MARGIN) PF/' $< > $@
	grep -q '^\*C_UNIT $(CAP_SLOW_MARGIN) PF' $@

$(STAMPS)/11_metal_fill.md5: $(METAL_FILL_INPUTS) $(BUILD)/fill_keepout_nets.txt FORCE
	$(call stamp,$(METAL_FILL_INPUTS) $(BUILD)/fill_keepout_nets.txt,$(PNR_VERSION) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(LIB_SLOW) $(LIB_FAST))

$(BUILD)/11_metal_fill.odb: $(STAMPS)/11_metal_fill.md5
	@mkdir -p $(LOGS) $(REPORTS)
	FILL_NETS=$(BUILD)/fill_keepout_nets.txt $(call PNR_RUN,11_metal_fill,flow/metal_fill.tcl)
$(eval $(call layout_stage,11_final.odb,flow/final.tcl,$(BUILD)/11_metal_fill.odb $(LAYOUT_SDC)))
$(BUILD)/11_fill.def: $(BUILD)/11_fill.odb
	@test -f $@

# the metal fill stage seen to fail: on a rules file that fills TopMetal2, and on one that leaves
# Metal1 no room for a shape
FILL_TEST := $(BUILD)/metal_fill_test
.PHONY: metal-fill-test
metal-fill-test: $(ESTIMATE_COPY) $(BUILD)/11_fill.odb $(BUILD)/11_fill.spef scripts/metal_fill_rules_fault.py
	@mkdir -p $(FILL_TEST) $(LOGS)
	@for fault in topmetal2 empty; do \
		python3 scripts/metal_fill_rules_fault.py $$fault flow/metal_fill_rules.tcl $(FILL_TEST)/$$fault.tcl || exit 1; \
		if FILL_RULES=$(FILL_TEST)/$$fault.tcl FILL_OUT=$(FILL_TEST)/$$fault.odb \
			$(call PNR_RUN,metal_fill_test_$$fault,flow/metal_fill.tcl) > /dev/null 2>&1; then \
			echo "FAIL metal-fill-test: the stage passed with the $$fault rules"; exit 1; fi; \
		case $$fault in topmetal2) says="fill shapes above TopMetal1, on the chip's layer";; \
			empty) says="no fill drawn on Metal1";; esac; \
		grep -q "$$says" $(LOGS)/metal_fill_test_$$fault.log \
			|| { echo "FAIL metal-fill-test: the $$fault rules did not stop the stage with '$$says'"; exit 1; }; \
		echo "metal-fill-test: the stage stopped on the $$fault rules: $$says"; \
	done

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.lef $(BUILD)/spare_cells.txt: $(BUILD)/11_final.odb
	@test -f $@
$(BUILD)/10_drt.def: $(BUILD)/10_drt.odb
	@test -f $@

# spare groups of the final layout: distance from the logic, regions and units
$(REPORTS)/spare_cells.rpt: scripts/spare_report.py $(BUILD)/final.def $(BUILD)/spare_cells.txt $(REPORTS)/11_final_timing.rpt
	python3 scripts/spare_report.py --def $(BUILD)/final.def --spares $(BUILD)/spare_cells.txt \
		--lef $(CELL_LEF) $(MACRO_LEF) --endpoints $(BUILD)/scheduler_endpoints.txt | tee $@

# extraction of a routed DEF, as sign-off extracts, with the open tools
# The kit's pattern rules are nominal. The slow and fast corners take their capacitance 12%
# above and below, the spread of the kit's maximum and minimum rule sets, as sign-off does.
# $(1) name of the DEF and of the SPEF
CAP_SLOW := 1.12
CAP_FAST := 0.88
EXTRACT = DEF=$(BUILD)/$(1).def SPEF=$(BUILD)/$(1).spef openroad -no_init -no_splash -threads $(THREADS) \
		-exit flow/extract.tcl > $(LOGS)/$(1)_extract.log 2>&1 || { tail -n 20 $(LOGS)/$(1)_extract.log; exit 1; }; \
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(CAP_SLOW) PF/' $(BUILD)/$(1).spef > $(BUILD)/$(1)_slow.spef; \
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(CAP_FAST) PF/' $(BUILD)/$(1).spef > $(BUILD)/$(1)_fast.spef; \
	grep -q '^\*C_UNIT $(CAP_SLOW) PF' $(BUILD)/$(1)_slow.spef; \
	grep -q '^\*C_UNIT $(CAP_FAST) PF' $(BUILD)/$(1)_fast.spef
define extraction
$(STAMPS)/$(1)_spef.md5: flow/extract.tcl $(BUILD)/$(1).def FORCE
	$$(call stamp,flow/extract.tcl $(BUILD)/$(1).def,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF))

$(BUILD)/$(1).spef: $(STAMPS)/$(1)_spef.md5
	@mkdir -p $(LOGS)
	DEF=$(BUILD)/$(1).def SPEF=$$@ openroad -no_init -no_splash -threads $(THREADS) -exit flow/extract.tcl \
		> $(LOGS)/$(1)_extract.log 2>&1 || { tail -n 20 $(LOGS)/$(1)_extract.log; exit 1; }
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(CAP_SLOW) PF/' $$@ > $(BUILD)/$(1)_slow.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(CAP_FAST) PF/' $$@ > $(BUILD)/$(1)_fast.spef
	grep -q '^\*C_UNIT $(CAP_SLOW) PF' $(BUILD)/$(1)_slow.spef
	grep -q '^\*C_UNIT $(CAP_FAST) PF' $(BUILD)/$(1)_fast.spef
endef
$(eval $(call extraction,10_drt))
$(eval $(call extraction,11_fill))
$(eval $(call extraction,final))
$(eval $(call extraction,final_grounded))
$(eval $(call extraction,11_metal_fill_first_grounded))

# a DEF with its metal fill as ground wiring, which extraction sees (the DEF's fill it leaves
# out): the parasitics of timing with the fill in place
$(BUILD)/%_grounded.def: scripts/grounded_fill_def.py $(BUILD)/%.def
	python3 scripts/grounded_fill_def.py $(BUILD)/$*.def $@

# timing of the final layout, and its timing views, one session a corner
FINAL_TIMING_INPUTS := flow/final_timing.tcl $(PNR_HOOKS)/wiring.tcl $(LAYOUT_COMMON) $(BUILD)/11_final.odb $(BUILD)/final.spef \
	$(BUILD)/final_grounded.spef $(LAYOUT_SDC)

$(STAMPS)/11_final_timing.md5: $(FINAL_TIMING_INPUTS) FORCE
	$(call stamp,$(FINAL_TIMING_INPUTS),$(PNR_VERSION) $(LIB_SLOW) $(LIB_FAST))

$(REPORTS)/11_final_timing.rpt: $(STAMPS)/11_final_timing.md5
	$(call PNR_RUN,11_final_timing,flow/final_timing.tcl)

# nets with an open in the final wiring, written by the final timing stage
$(REPORTS)/11_wiring.rpt: $(REPORTS)/11_final_timing.rpt
	@test -f $@

HANDOFF_INPUTS := flow/handoff.tcl $(PNR_HOOKS)/timing_view.tcl $(LAYOUT_COMMON) $(BUILD)/11_final.odb $(BUILD)/final.spef $(SDC_FUNC) $(SDC_SHIFT) $(SDC_PORTS)

$(STAMPS)/handoff.md5: $(HANDOFF_INPUTS) FORCE
	$(call stamp,$(HANDOFF_INPUTS),$(PNR_VERSION) $(LIB_SLOW) $(LIB_FAST))

$(BUILD)/hsdpcch_slow.lib $(BUILD)/hsdpcch_fast.lib: $(BUILD)/hsdpcch_%.lib: $(STAMPS)/handoff.md5
	@mkdir -p $(LOGS)
	CORNER=$* MODE=func $(call PNR_RUN,12_handoff_$*,flow/handoff.tcl)

$(BUILD)/hsdpcch_shift.sdc: $(STAMPS)/handoff.md5
	@mkdir -p $(LOGS)
	CORNER=slow MODE=shift $(call PNR_RUN,12_handoff_shift,flow/handoff.tcl)

$(BUILD)/hsdpcch_func.sdc $(BUILD)/hsdpcch_slow_latency.txt: $(BUILD)/hsdpcch_slow.lib
	@test -f $@
$(BUILD)/hsdpcch_fast_latency.txt: $(BUILD)/hsdpcch_fast.lib
	@test -f $@
$(BUILD)/final_slow.spef $(BUILD)/final_fast.spef: $(BUILD)/final.spef
	@test -f $@
$(BUILD)/final_grounded_slow.spef $(BUILD)/final_grounded_fast.spef: $(BUILD)/final_grounded.spef
	@test -f $@

# hand-off folder
# The views are copied, so that a later run of the flow leaves a hand-off whole until it is
# rebuilt. The routed displacement report comes from its own check.
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := layout:final.gds abstract:final.lef netlist:final.v \
	liberty_slow:hsdpcch_slow.lib liberty_fast:hsdpcch_fast.lib \
	parasitics_slow:final_slow.spef parasitics_fast:final_fast.spef \
	parasitics_fill_slow:final_grounded_slow.spef parasitics_fill_fast:final_grounded_fast.spef \
	constraints_func:hsdpcch_func.sdc constraints_shift:hsdpcch_shift.sdc \
	clock_arrival_slow:hsdpcch_slow_latency.txt clock_arrival_fast:hsdpcch_fast_latency.txt \
	slice_placement:register_place.tcl displacement:displacement_routed.rpt spares:spare_cells.txt
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(foreach view,$(HANDOFF_VIEWS),$(lastword $(subst :, ,$(view)))))

$(HANDOFF)/%: $(BUILD)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/register_place.tcl: flow/register_place.tcl
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/displacement_routed.rpt: check-displacement
	@mkdir -p $(@D)
	cmp -s $(REPORTS)/displacement_routed.rpt $@ || cp $(REPORTS)/displacement_routed.rpt $@

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES)
	{ printf '%-20s %-28s %s\n' view file md5; \
	for view in $(HANDOFF_VIEWS); do \
		printf '%-20s %-28s %s\n' $${view%%:*} $${view#*:} $$(md5sum < $(HANDOFF)/$${view#*:} | cut -c1-32); \
	done; } > $@

# hand-off views read as a top reads them, against the port budgets of sign-off
HANDOFF_CHECK := scripts/check_handoff.sh scripts/check_handoff.tcl scripts/check_handoff_gds.py \
	scripts/port_budgets.py $(SIGNOFF_CONFIG) signoff/hsdpcch_common.toml signoff/$(LEVEL).limits.toml

$(REPORTS)/handoff_check.rpt: $(HANDOFF)/manifest.txt $(HANDOFF_CHECK)
	@mkdir -p $(@D)
	scripts/check_handoff.sh $(HANDOFF) $(BUILD)/handoff_check $(SIGNOFF_CONFIG) | tee $@

.PHONY: placement-picture handoff-test
handoff-test: $(REPORTS)/handoff_check.rpt scripts/check_handoff_test.py
	python3 scripts/check_handoff_test.py $(HANDOFF) $(BUILD)/handoff_test $(SIGNOFF_CONFIG)

# GDS merge of the routed DEF with the cell and SRAM layouts
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach macro,$(MACROS),$(call macro_view,gds/$(macro).gds))
GDS_INPUTS := flow/gds_merge.py $(BUILD)/final.def

$(STAMPS)/final_gds.md5: $(GDS_INPUTS) FORCE
	$(call stamp,$(GDS_INPUTS),$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(CELL_GDS) $(MACRO_GDS))

# core_margin: the floorplan's pin margin of 21 sites and 3 rows (flow/floorplan.tcl), which the
# Activ fill keeps out of
GDS_MERGE = klayout -zz -r flow/gds_merge.py -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" \
	-rd gds="$(CELL_GDS) $(MACRO_GDS)" -rd map=$(PLATFORM_DIR)/sg13g2.map -rd core_margin="10.08 11.34"

$(BUILD)/final.gds: $(STAMPS)/final_gds.md5
	@mkdir -p $(LOGS)
	$(GDS_MERGE) -rd def=$(BUILD)/final.def -rd out=$@ > $(LOGS)/12_gds.log 2>&1 || { tail -n 20 $(LOGS)/12_gds.log; exit 1; }

# density of each layer before and after the metal fill, beside the kit's bounds: the routed
# layout with its fill cells and no metal fill is streamed as the final GDS is
.PHONY: density-figures
density-figures: $(REPORTS)/density_unfilled.rpt $(REPORTS)/density_filled.rpt

$(STAMPS)/unfilled_gds.md5: flow/gds_merge.py $(BUILD)/11_fill.def FORCE
	$(call stamp,flow/gds_merge.py $(BUILD)/11_fill.def,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(CELL_GDS) $(MACRO_GDS))

$(BUILD)/unfilled.gds: $(STAMPS)/unfilled_gds.md5
	@mkdir -p $(LOGS)
	$(GDS_MERGE) -rd def=$(BUILD)/11_fill.def -rd activ_fill=0 -rd out=$@ > $(LOGS)/12_unfilled_gds.log 2>&1 \
		|| { tail -n 20 $(LOGS)/12_unfilled_gds.log; exit 1; }

$(REPORTS)/density_unfilled.rpt: scripts/layer_density.py $(BUILD)/unfilled.gds
	@mkdir -p $(REPORTS)
	klayout -b -r scripts/layer_density.py -rd gds=$(BUILD)/unfilled.gds -rd out=$@

$(REPORTS)/density_filled.rpt: scripts/layer_density.py $(BUILD)/final.gds
	@mkdir -p $(REPORTS)
	klayout -b -r scripts/layer_density.py -rd gds=$(BUILD)/final.gds -rd out=$@

# picture of the metal fill in a window of the GDS: the 40 um channel between symbol banks 3 and 4
# (the north inner tier) and the logic below their south edges, on each filled layer
FILL_PICTURE := doc/fill_region$(PICTURE_SUFFIX).png
FILL_WINDOW := $(if $(filter hsdpcch,$(LEVEL)),950 1270 1130 1400,950 1550 1130 1680)
.PHONY: fill-picture
fill-picture: $(FILL_PICTURE)
$(FILL_PICTURE): scripts/fill_picture.py $(BUILD)/final.gds
	klayout -b -r scripts/fill_picture.py -rd gds=$(BUILD)/final.gds -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp \
		-rd window="$(FILL_WINDOW)" -rd out=$@

# layout picture for the README
$(LAYOUT_PICTURE): scripts/layout_picture.tcl $(BUILD)/final.def
	PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl \
		> $(LOGS)/layout_picture.log 2>&1

# placement by unit, with the SRAM outlines
$(UNITS_PICTURE): scripts/placement_picture.py $(BUILD)/final.def
	@mkdir -p $(LOGS)
	klayout -zz -r scripts/placement_picture.py -rd def=$(BUILD)/final.def -rd out=$@ -rd lefs="$(CELL_LEF) $(MACRO_LEF)" \
		> $(LOGS)/placement_picture.log 2>&1 || { tail -n 20 $(LOGS)/placement_picture.log; exit 1; }
	@tail -n 1 $(LOGS)/placement_picture.log

# clock arrival of clk_core at every register of the final layout, at slow on the sign-off
# extraction without fill, with the port and macro-path registers marked, and its picture
ARRIVAL_PICTURE := doc/clock_arrival$(PICTURE_SUFFIX).png
.PHONY: clock-arrival
clock-arrival: $(ARRIVAL_PICTURE)
$(REPORTS)/clock_arrivals.tsv: scripts/clock_arrivals.tcl $(BUILD)/final.def $(BUILD)/final_slow.spef $(SDC_FUNC) $(SDC_PORTS)
	@mkdir -p $(LOGS)
	ARRIVAL_DEF=$(BUILD)/final.def ARRIVAL_SPEF=$(BUILD)/final_slow.spef ARRIVAL_OUT=$@ \
		openroad -no_init -no_splash -exit scripts/clock_arrivals.tcl > $(LOGS)/clock_arrivals.log 2>&1 \
		|| { tail -n 20 $(LOGS)/clock_arrivals.log; exit 1; }
$(ARRIVAL_PICTURE): scripts/clock_arrival_picture.py $(REPORTS)/clock_arrivals.tsv $(BUILD)/final.def
	klayout -zz -r scripts/clock_arrival_picture.py -rd def=$(BUILD)/final.def -rd arrivals=$(REPORTS)/clock_arrivals.tsv \
		-rd out=$@ -rd lefs="$(CELL_LEF) $(MACRO_LEF)" -rd title="$(LEVEL): clock arrival of clk_core at slow, sign-off extraction without fill" \
		> $(LOGS)/clock_arrival_picture.log 2>&1 || { tail -n 20 $(LOGS)/clock_arrival_picture.log; exit 1; }
	@tail -n 1 $(LOGS)/clock_arrival_picture.log

# setup slack of the global-route estimate against the extracted routed layout, outside CI
CORRELATION := $(BUILD)/correlation
.PHONY: correlation
correlation: scripts/correlation_paths.tcl scripts/correlation_report.py $(ESTIMATE_COPY) $(BUILD)/9_grt.odb $(BUILD)/10_drt.odb $(BUILD)/10_drt.spef
	@mkdir -p $(CORRELATION) $(LOGS)
	CORRELATION_MODE=estimate CORRELATION_OUT=$(CORRELATION)/estimate_first.txt \
		$(call PNR_RUN,correlation_estimate_first,scripts/correlation_paths.tcl) > /dev/null
	CORRELATION_MODE=extracted CORRELATION_OUT=$(CORRELATION)/extracted.txt \
		CORRELATION_OTHER=$(CORRELATION)/estimate_first.txt \
		$(call PNR_RUN,correlation_extracted,scripts/correlation_paths.tcl) > /dev/null
	CORRELATION_MODE=estimate CORRELATION_OUT=$(CORRELATION)/estimate.txt \
		CORRELATION_OTHER=$(CORRELATION)/extracted.txt \
		$(call PNR_RUN,correlation_estimate,scripts/correlation_paths.tcl) > /dev/null
	scripts/correlation_report.py $(CORRELATION)/estimate.txt $(CORRELATION)/extracted.txt | tee $(REPORTS)/correlation.rpt

# wire estimate of each corner against the extraction of the routed layout (outside CI)
# flow/wire_estimate_factors.txt holds the factors that the flow uses, copied from a run's fit.
# global-route estimate of the routed netlist, fitted to the extraction before the routed repair,
# with the kit's rules (the fit) and with the rules as the flow scales them (what remains)
# Each layer of WIRE_FIT_LAYERS is estimated once more with its capacitance doubled, which gives
# the layer's share of every net and so a factor of its own.
WIRE_FIT := $(BUILD)/wire_fit
WIRE_FIT_LAYERS := Metal2 Metal3 Metal4 Metal5
.PHONY: wire-estimate-fit
wire-estimate-fit: scripts/wire_estimate_spef.tcl scripts/wire_estimate_fit.py scripts/estimate_rules.py \
		$(BUILD)/9_grt.odb $(BUILD)/10_drt.spef $(ESTIMATE_COPY)
	@mkdir -p $(WIRE_FIT) $(LOGS) $(REPORTS)
	ESTIMATE_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ESTIMATE_SPEF=$(WIRE_FIT)/kit.spef \
		$(call PNR_RUN,wire_estimate_kit,scripts/wire_estimate_spef.tcl) > /dev/null \
		|| { tail -n 20 $(LOGS)/wire_estimate_kit.log; exit 1; }
	for layer in $(WIRE_FIT_LAYERS); do \
		printf 'doubled 1\ndoubled %s 2\n' $$layer > $(WIRE_FIT)/doubled_$$layer.txt; \
		python3 scripts/estimate_rules.py --lef $(TECH_LEF) $(PLATFORM_DIR)/rcx_patterns.rules \
			$(WIRE_FIT)/doubled_$$layer.txt doubled $(WIRE_FIT)/doubled_$$layer.rules > /dev/null || exit 1; \
		ESTIMATE_RULES=$(WIRE_FIT)/doubled_$$layer.rules ESTIMATE_SPEF=$(WIRE_FIT)/doubled_$$layer.spef \
			$(call PNR_RUN,wire_estimate_$$layer,scripts/wire_estimate_spef.tcl) > /dev/null \
			|| { tail -n 20 $(LOGS)/wire_estimate_$$layer.log; exit 1; }; \
	done
	ESTIMATE_SPEF=$(WIRE_FIT)/scaled.spef $(call PNR_RUN,wire_estimate_scaled,scripts/wire_estimate_spef.tcl) > /dev/null \
		|| { tail -n 20 $(LOGS)/wire_estimate_scaled.log; exit 1; }
	{ echo "kit's rules:"; \
	python3 scripts/wire_estimate_fit.py --write $(WIRE_FIT)/factors.txt --section $(LEVEL) \
		$(foreach layer,$(WIRE_FIT_LAYERS),--layer $(layer)=$(WIRE_FIT)/doubled_$(layer)_slow.spef) \
		slow=$(WIRE_FIT)/kit_slow.spef,$(BUILD)/10_drt_slow.spef fast=$(WIRE_FIT)/kit_fast.spef,$(BUILD)/10_drt_fast.spef \
		&& echo "rules scaled by the flow's factors ($(ESTIMATE_FACTORS), $(LEVEL)):" \
		&& python3 scripts/wire_estimate_fit.py \
		slow=$(WIRE_FIT)/scaled_slow.spef,$(BUILD)/10_drt_slow.spef fast=$(WIRE_FIT)/scaled_fast.spef,$(BUILD)/10_drt_fast.spef; \
	} | tee $(REPORTS)/wire_estimate_fit.rpt
	rm -f $(WIRE_FIT)/doubled_*.spef

# floorplan and scan targets of the placed design
.PHONY: check-floorplan check-floorplan-test early function function-faults signoff ci ci-block ci-derivative
check-floorplan: $(BUILD)/7_dplace.def
	DEF=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl | tee $(REPORTS)/check_floorplan.rpt

check-floorplan-test: $(BUILD)/7_dplace.def
	DEF=$< openroad -no_init -no_splash -exit scripts/check_floorplan_test.tcl

# live copy loaded from registers of clk_core and from the held ring alone
# The units around the copy are read as RTL and the others as empty boxes, whose outputs fail the
# check should the copy ever read one.
COPY_CHECK := $(BUILD)/copy_enable
COPY_CHECK_RTL := rtl/hsdpcch.v rtl/hsdpcch_config_live.v rtl/hsdpcch_config_ring.v rtl/hsdpcch_reset_sync.v \
	rtl/hsdpcch_sync2.v
COPY_CHECK_READ := read_verilog -DHSDPCCH_NUM_SLICES=$(NUM_SLICES) $(COPY_CHECK_RTL); \
	read_verilog -lib $(filter-out $(COPY_CHECK_RTL),$(RTL)); hierarchy -top $(DESIGN); proc; flatten; opt_clean
LIVE_COPY := cfg_enable cfg_offset cfg_mode cfg_type cfg_drop ack_scale cqi_scale
.PHONY: check-copy-enable
check-copy-enable: scripts/check_copy_enable.py $(RTL)
	@mkdir -p $(COPY_CHECK)
	yosys -q -l $(COPY_CHECK)/yosys.log -p '$(COPY_CHECK_READ); write_json $(COPY_CHECK)/copy.json'
	python3 scripts/check_copy_enable.py $(COPY_CHECK)/copy.json --top $(DESIGN) --count 1424 \
		--live $(addprefix u_config_live.,$(LIVE_COPY)) --qualified u_config_ring.ring_bits | tee $(COPY_CHECK)/check.rpt

# sign-off
# The early run judges the constraints and the placed design, the function run the RTL and its
# benches, and the full run the routed layout. Each run gets a folder of its own, since a run
# empties its folder first.
early: $(BUILD)/7_dplace.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff_early

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

# the function run with the faults that need no layout (the four-slice level's bench fault)
function-faults:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff_function

# SIGNOFF_FLAGS=--release applies the release bars to the same run.
SIGNOFF_FLAGS :=
signoff: gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff
	$(MAKE) check-fill-timing
	$(MAKE) check-setup-target
	$(MAKE) check-floorplan check-reset-x check-scan-shift check-topmetal2 check-utilization check-grid \
		check-displacement check-grid-feed

# the kit's density rules on the filled GDS, with the main deck and without the extra rules,
# outside CI
.PHONY: check-density check-fill-timing
check-density: gds
	signoff run signoff/$(LEVEL)_density.toml --only drc --out $(BUILD)/signoff_density

# timing with the metal fill in place: the copy of the final DEF with its fill as ground wiring
check-fill-timing: $(BUILD)/final_grounded.def
	signoff run signoff/$(LEVEL)_fill_timing.toml --only timing --out $(BUILD)/signoff_fill_timing

# margins for metal-only changes: the least of the setup slacks in func at the slow corner
# and the largest port skew, without fill and with the fill as ground, against their targets
SETUP_TARGET := 0.25
PORT_SKEW_TARGET := 0.25
SETUP_TARGET_CHECK := python3 scripts/check_setup_target.py --target $(SETUP_TARGET) --port-skew-max $(PORT_SKEW_TARGET)
.PHONY: check-setup-target check-setup-target-test
check-setup-target:
	$(SETUP_TARGET_CHECK) without_fill=$(BUILD)/signoff/report.json \
		with_fill=$(BUILD)/signoff_fill_timing/report.json | tee $(REPORTS)/setup_target.rpt

# bad inputs: a report of the grounded-fill run whose setup slack is under the target, and one
# whose port skew is over its bound
SETUP_TEST := $(BUILD)/setup_target_test
check-setup-target-test:
	@mkdir -p $(SETUP_TEST)
	echo '{"figures": {"setup_slack_func_slow_1p08V_125C_ns": 0.40, "port_skew_ns": 0.10}}' > $(SETUP_TEST)/without_fill.json
	echo '{"figures": {"setup_slack_func_slow_1p08V_125C_ns": 0.20, "port_skew_ns": 0.10}}' > $(SETUP_TEST)/slow_fill.json
	echo '{"figures": {"setup_slack_func_slow_1p08V_125C_ns": 0.30, "port_skew_ns": 0.40}}' > $(SETUP_TEST)/skewed_fill.json
	$(SETUP_TARGET_CHECK) without_fill=$(SETUP_TEST)/without_fill.json \
		with_fill=$(SETUP_TEST)/slow_fill.json > $(SETUP_TEST)/setup.log; \
	status=$$?; cat $(SETUP_TEST)/setup.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  check-setup-target: setup_slack.*with_fill +0.200 ns' $(SETUP_TEST)/setup.log; then \
		echo "check-setup-target-test: the report under the setup target failed, as it should"; \
	else \
		echo "check-setup-target-test: the report under the setup target was not failed"; exit 1; \
	fi
	$(SETUP_TARGET_CHECK) without_fill=$(SETUP_TEST)/without_fill.json \
		with_fill=$(SETUP_TEST)/skewed_fill.json > $(SETUP_TEST)/skew.log; \
	status=$$?; cat $(SETUP_TEST)/skew.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  check-setup-target: port_skew_ns.*with_fill 0.400 ns' $(SETUP_TEST)/skew.log \
			&& grep -q '^PASS  check-setup-target: setup_slack' $(SETUP_TEST)/skew.log; then \
		echo "check-setup-target-test: the report over the port skew bound failed, as it should"; \
	else \
		echo "check-setup-target-test: the report over the port skew bound was not failed"; exit 1; \
	fi

# trial of the metal-only procedure with the fill, on a copy of the level's routed layout (outside
# CI): a spare inverter's input onto a logic net, its nets routed again, Metal1 to Metal5 filled
# again by the fill stage, each layer's density after the refill, then DRC with the density rules,
# LVS, [frozen] and the frozen-fill check (refill-trial-layout makes the changed layout alone)
# The frozen-fill script is called directly, since a sub-make does not inherit make's -o.
TRIAL := $(BUILD)/refill_trial
.PHONY: refill-trial refill-trial-layout
refill-trial: refill-trial-layout
	signoff run signoff/$(LEVEL)_refill_trial.toml --only drc,lvs,frozen --out $(TRIAL)/signoff
	$(PYTHON) scripts/check_fill_frozen.py $(BUILD)/final.gds $(TRIAL)/final.gds $(LAYER_PROPERTIES) \
		| tee $(TRIAL)/fill_frozen.log

refill-trial-layout: $(ESTIMATE_COPY) $(BUILD)/11_metal_fill.odb $(BUILD)/11_fill.spef $(BUILD)/fill_keepout_nets.txt $(BUILD)/final.gds
	@mkdir -p $(TRIAL) $(LOGS)
	TRIAL_OUT=$(TRIAL)/routed.odb $(call PNR_RUN,refill_trial,flow/refill_trial.tcl) > /dev/null \
		|| { tail -n 20 $(LOGS)/refill_trial.log; exit 1; }
	grep '^refill trial' $(LOGS)/refill_trial.log
	FILL_IN=$(TRIAL)/routed.odb FILL_OUT=$(TRIAL)/11_metal_fill.odb FILL_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5" \
		FILL_NETS=$(BUILD)/fill_keepout_nets.txt $(call PNR_RUN,refill_trial_fill,flow/metal_fill.tcl) > /dev/null \
		|| { tail -n 20 $(LOGS)/refill_trial_fill.log; exit 1; }
	cat $(TRIAL)/11_metal_fill.rpt
	TRIAL=$(TRIAL) $(call PNR_RUN,refill_trial_views,flow/refill_trial_views.tcl) > /dev/null \
		|| { tail -n 20 $(LOGS)/refill_trial_views.log; exit 1; }
	$(GDS_MERGE) -rd def=$(TRIAL)/final.def -rd out=$(TRIAL)/final.gds > $(LOGS)/refill_trial_gds.log 2>&1 \
		|| { tail -n 20 $(LOGS)/refill_trial_gds.log; exit 1; }
	klayout -b -r scripts/layer_density.py -rd gds=$(TRIAL)/final.gds -rd out=$(TRIAL)/density.rpt \
		> $(LOGS)/refill_trial_density.log 2>&1 || { tail -n 20 $(LOGS)/refill_trial_density.log; exit 1; }
	cat $(TRIAL)/density.rpt

# what sign-off's extraction makes of the fill (outside CI): its parasitics of the routed DEF before
# fill, of the DEF with its fill, and of the copy with the fill as ground wiring, compared net by
# net; the net that rose most with grounded fill is the test net, beside the nets of the ten worst
# setup paths with the fill as ground (from the final timing)
FILL_CAP := $(BUILD)/signoff_fill_capacitance
SIGNOFF_SPEF := parasitics/slow_1p08V_125C.spef
.PHONY: fill-capacitance
fill-capacitance: $(BUILD)/11_fill.def $(BUILD)/final.def $(BUILD)/final_grounded.def $(BUILD)/fill_worst_setup_nets.txt \
		scripts/spef_net_caps.py
	@mkdir -p $(REPORTS)
	for layout in 11_fill final final_grounded; do \
		signoff run signoff/$(LEVEL)_fill_timing.toml -D layout=$$layout --only parasitics \
			--out $(FILL_CAP)/$$layout > $(LOGS)/fill_capacitance_$$layout.log 2>&1 \
			|| { tail -n 5 $(LOGS)/fill_capacitance_$$layout.log; exit 1; }; \
		test -s $(FILL_CAP)/$$layout/$(SIGNOFF_SPEF) || { echo "no $(SIGNOFF_SPEF) from the $$layout run"; exit 1; }; \
	done
	python3 scripts/spef_net_caps.py --worst 10 --nets-file $(BUILD)/fill_worst_setup_nets.txt \
		unfilled=$(FILL_CAP)/11_fill/$(SIGNOFF_SPEF) grounded=$(FILL_CAP)/final_grounded/$(SIGNOFF_SPEF) \
		filled=$(FILL_CAP)/final/$(SIGNOFF_SPEF) > $(REPORTS)/fill_capacitance.rpt
	sed -n '1,6p' $(REPORTS)/fill_capacitance.rpt
	grep -A 11 '^nets that rose most' $(REPORTS)/fill_capacitance.rpt
	grep 'against unfilled: sum' $(REPORTS)/fill_capacitance.rpt

$(BUILD)/fill_worst_setup_nets.txt: $(REPORTS)/11_final_timing.rpt
	@test -f $@

# the chip's fill kept off the block (outside CI): the kit's seal ring and fill scripts on a test
# top that places the block's GDS, with the kit's no-fill layers over its outline, and once without
# them, the bad input on which the chip's fill must get inside
CHIP_FILL := $(BUILD)/chip_fill_demo
.PHONY: chip-fill-demo
chip-fill-demo: $(BUILD)/final.gds scripts/chip_fill_demo.py
	@mkdir -p $(REPORTS)
	klayout -b -r scripts/chip_fill_demo.py -rd block=$(BUILD)/final.gds -rd work_dir=$(CHIP_FILL)/nofill \
		-rd report=$(REPORTS)/chip_fill_demo.rpt > $(LOGS)/chip_fill_demo.log 2>&1 \
		|| { tail -n 25 $(LOGS)/chip_fill_demo.log; exit 1; }
	if klayout -b -r scripts/chip_fill_demo.py -rd block=$(BUILD)/final.gds -rd work_dir=$(CHIP_FILL)/without \
		-rd nofill=0 -rd report=$(REPORTS)/chip_fill_demo_without_nofill.rpt > $(LOGS)/chip_fill_demo_without.log 2>&1; \
		then echo "FAIL chip-fill-demo: the chip's fill stayed off the block without the no-fill layers"; exit 1; fi
	grep -q 'FAIL: chip fill over the block' $(REPORTS)/chip_fill_demo_without_nofill.rpt \
		|| { echo "FAIL chip-fill-demo: without the no-fill layers the run failed for another cause"; exit 1; }
	sed -n '/^layer/,/^Steps/p' $(REPORTS)/chip_fill_demo.rpt
	grep -E '^(PASS|FAIL)' $(REPORTS)/chip_fill_demo.rpt $(REPORTS)/chip_fill_demo_without_nofill.rpt

# the kit's whole DRC deck, extra rules included, outside CI (over an hour on this die)
.PHONY: check-drc-extra
check-drc-extra: gds
	signoff run signoff/$(LEVEL)_drc.toml --only drc --out $(BUILD)/signoff_drc

# continuous integration
# The two levels run side by side, one make each, since each builds in a folder of its own and
# two makes of one level would share its stage stamps. The function runs come first and the
# layouts after them, since the derivative's bench fault is planted in a copy of the project with
# its build folder, which a layout run beside it would be writing.
CI_DERIVATIVE_LOG := build/ci_hsdpcch4.log

# $(1) the block's make arguments, $(2) the derivative's; the derivative's output follows the block's
side_by_side = $(MAKE) $(2) > $(CI_DERIVATIVE_LOG) 2>&1 & derivative=$$!; \
	$(MAKE) $(1); block=$$?; \
	wait $$derivative; derivative=$$?; \
	echo "derivative: make $(2)"; cat $(CI_DERIVATIVE_LOG); \
	echo "ci: block exit $$block, derivative exit $$derivative"; \
	test $$block -eq 0 && test $$derivative -eq 0

ci:
	$(MAKE) tools-check
	$(MAKE) check-copy-enable
	@mkdir -p $(dir $(CI_DERIVATIVE_LOG))
	+$(call side_by_side,LEVEL=hsdpcch function,LEVEL=hsdpcch4 function-faults)
	+$(call side_by_side,ci-block,ci-derivative)

# the block to GDS with the metal fill, and the derivative through the final timing, each with its
# early run, the gates of the routed layout and the equivalence of its routed netlist with the RTL;
# the GDS merge, the early run and the extractions of the final layout take a job each
CI_LAYOUT := $(MAKE) -j 3 -k --output-sync=target
CI_GATES := early check-router-drc check-unrouted check-final-slack

ci-block:
	+$(CI_LAYOUT) LEVEL=hsdpcch gds $(CI_GATES)
	$(MAKE) LEVEL=hsdpcch check-router-drc-test check-unrouted-test check-final-slack-test
	$(MAKE) LEVEL=hsdpcch check-floorplan check-floorplan-test
	$(MAKE) LEVEL=hsdpcch check-reset-x check-reset-x-test check-scan-shift check-scan-shift-test
	$(MAKE) LEVEL=hsdpcch check-topmetal2 check-topmetal2-test check-utilization check-utilization-test
	$(MAKE) LEVEL=hsdpcch check-displacement check-displacement-test
	$(MAKE) LEVEL=hsdpcch metal-fill-test check-fill-frozen-test check-setup-target-test
	$(MAKE) LEVEL=hsdpcch equiv equiv-test
	$(MAKE) LEVEL=hsdpcch equiv EQUIV_NETLIST=final

ci-derivative:
	+$(CI_LAYOUT) LEVEL=hsdpcch4 $(CI_GATES)
	$(MAKE) LEVEL=hsdpcch4 equiv EQUIV_NETLIST=final

clean:
	rm -rf $(BUILD)

include scripts/checks_layout.mk
include scripts/checks_route.mk
include scripts/setup_diagnosis.mk
include scripts/spare_trial.mk
