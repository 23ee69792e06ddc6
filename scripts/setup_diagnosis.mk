# setup endpoints of a sign-off run, grouped by unit and launch point, with a picture of the worst paths
# SETUP_DIAGNOSIS_BUILD is the build folder read, with its sign-off run (signoff/) and its run with
# the fill as ground (signoff_fill_timing/). SETUP_PICTURE=doc/setup_paths$(PICTURE_SUFFIX).png
# writes the picture for the README.
SETUP_DIAGNOSIS_BUILD ?= $(BUILD)
SETUP_DIAGNOSIS ?= $(BUILD)/setup_diagnosis
SETUP_PICTURE ?= $(SETUP_DIAGNOSIS)/setup_paths.png
SETUP_LAUNCH_POINTS ?= u_config_live.cfg_drop u_finger_writer.wr_addr u_combine_scheduler.bank_busy
SETUP_TIMING := timing/func/slow_1p08V_125C
SETUP_UNFILLED := $(SETUP_DIAGNOSIS_BUILD)/signoff
SETUP_GROUNDED := $(SETUP_DIAGNOSIS_BUILD)/signoff_fill_timing
SETUP_TEST := $(SETUP_DIAGNOSIS)/test

# The inputs are read, never made: a build folder being rebuilt must not be touched from here.
SETUP_INPUTS := $(SETUP_DIAGNOSIS_BUILD)/final.def $(SETUP_DIAGNOSIS_BUILD)/final_grounded.def \
	$(SETUP_UNFILLED)/$(SETUP_TIMING)/sta.tsv $(SETUP_GROUNDED)/$(SETUP_TIMING)/sta.tsv \
	$(SETUP_UNFILLED)/$(SIGNOFF_SPEF) $(SETUP_GROUNDED)/$(SIGNOFF_SPEF)

# timing session of the worst paths
# $(1) output folder, $(2) name of its files and log, $(3) DEF, $(4) run of the parasitics,
# $(5) run whose worst slack must be met
setup_paths = SETUP_DEF=$(3) SETUP_SPEF=$(4)/$(SIGNOFF_SPEF) SETUP_TSV=$(5)/$(SETUP_TIMING)/sta.tsv \
	SETUP_REPORT=$(1)/$(2).rpt SETUP_CELLS=$(1)/$(2).tsv $(call PNR_RUN,$(2),scripts/setup_paths.tcl) > /dev/null

.PHONY: setup-diagnosis setup-diagnosis-test
setup-diagnosis setup-diagnosis-test: LOGS = $(SETUP_DIAGNOSIS)/logs
setup-diagnosis setup-diagnosis-test: THREADS = 4

setup-diagnosis: scripts/setup_endpoints.py scripts/setup_paths.tcl scripts/setup_paths_picture.py
	@for input in $(SETUP_INPUTS); do \
		test -f $$input || { echo "FAIL  setup diagnosis: no $$input"; exit 1; }; \
	done
	@mkdir -p $(SETUP_DIAGNOSIS) $(LOGS)
	python3 scripts/setup_endpoints.py $(SETUP_UNFILLED)/$(SETUP_TIMING)/sta.tsv $(SETUP_GROUNDED)/$(SETUP_TIMING)/sta.tsv \
		> $(SETUP_DIAGNOSIS)/setup_endpoints.rpt || { cat $(SETUP_DIAGNOSIS)/setup_endpoints.rpt; exit 1; }
	@sed -n '1,2p' $(SETUP_DIAGNOSIS)/setup_endpoints.rpt
	$(call setup_paths,$(SETUP_DIAGNOSIS),setup_paths,$(SETUP_DIAGNOSIS_BUILD)/final.def,$(SETUP_UNFILLED),$(SETUP_UNFILLED)) \
		|| { tail -n 20 $(LOGS)/setup_paths.log; exit 1; }
	$(call setup_paths,$(SETUP_DIAGNOSIS),setup_paths_grounded,$(SETUP_DIAGNOSIS_BUILD)/final_grounded.def,$(SETUP_GROUNDED),$(SETUP_GROUNDED)) \
		|| { tail -n 20 $(LOGS)/setup_paths_grounded.log; exit 1; }
	@head -q -n 1 $(SETUP_DIAGNOSIS)/setup_paths.rpt $(SETUP_DIAGNOSIS)/setup_paths_grounded.rpt
	klayout -zz -r scripts/setup_paths_picture.py -rd def=$(SETUP_DIAGNOSIS_BUILD)/final.def \
		-rd cells=$(SETUP_DIAGNOSIS)/setup_paths.tsv -rd out=$(SETUP_PICTURE) -rd lefs="$(CELL_LEF) $(MACRO_LEF)" \
		-rd launch="$(SETUP_LAUNCH_POINTS)" > $(LOGS)/setup_paths_picture.log 2>&1 \
		|| { tail -n 20 $(LOGS)/setup_paths_picture.log; exit 1; }
	@tail -n 1 $(LOGS)/setup_paths_picture.log

# the report on a copy of the run cut to 50 setup endpoints, on one with a garbled line and on a
# missing file; the timing session on the layout without fill held to the worst slack of the run
# with the fill as ground, which it must miss
setup-diagnosis-test: scripts/setup_endpoints.py scripts/setup_endpoints_test.py scripts/setup_paths.tcl
	@mkdir -p $(SETUP_TEST) $(LOGS)
	python3 scripts/setup_endpoints_test.py $(SETUP_UNFILLED)/$(SETUP_TIMING)/sta.tsv \
		$(SETUP_GROUNDED)/$(SETUP_TIMING)/sta.tsv $(SETUP_TEST) | tee $(SETUP_TEST)/setup_endpoints_test.log
	@if $(call setup_paths,$(SETUP_TEST),setup_paths_crossed,$(SETUP_DIAGNOSIS_BUILD)/final.def,$(SETUP_UNFILLED),$(SETUP_GROUNDED)); \
		then echo "FAIL  setup diagnosis test: the timing session met the worst slack of the other run"; exit 1; fi
	@grep -q '^FAIL  setup paths: worst setup slack' $(LOGS)/setup_paths_crossed.log \
		|| { echo "FAIL  setup diagnosis test: the timing session failed for another cause"; tail -n 5 $(LOGS)/setup_paths_crossed.log; exit 1; }
	@echo "PASS  setup diagnosis test: the timing session failed as it must, $$(grep -h '^FAIL  setup paths' $(LOGS)/setup_paths_crossed.log | sed 's/^FAIL  setup paths: //')"
