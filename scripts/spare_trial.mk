# spare timing trial, outside CI
# A spare buffer goes in series on the worst setup path into the combine scheduler, on a copy of the
# level's routed layout, so the metal-only procedure can fail on timing. spare-trial-layout makes
# the changed layout alone.
SPARE_TRIAL := $(BUILD)/spare_trial
# the free buffer nearest the sink is taken from every spare group, unless a buffer is named, such
# as a far one for a trial that must fail on timing, or a group whose nearest free buffer is taken
SPARE_TRIAL_SPARE :=
SPARE_TRIAL_GROUP :=
SPARE_SIGNOFF = signoff run -D build=$(BUILD) -j $(THREADS)

.PHONY: spare-trial spare-trial-layout
spare-trial-layout: $(ESTIMATE_COPY) $(BUILD)/11_metal_fill.odb $(BUILD)/11_fill.spef $(BUILD)/fill_keepout_nets.txt $(BUILD)/final.gds
	@mkdir -p $(SPARE_TRIAL) $(LOGS)
	TRIAL_SPARE=$(SPARE_TRIAL_SPARE) TRIAL_GROUP=$(SPARE_TRIAL_GROUP) \
		TRIAL_OUT=$(SPARE_TRIAL)/routed.odb $(call PNR_RUN,spare_trial,flow/spare_trial.tcl) > /dev/null \
		|| { tail -n 20 $(LOGS)/spare_trial.log; exit 1; }
	grep '^spare trial' $(LOGS)/spare_trial.log
	FILL_IN=$(SPARE_TRIAL)/routed.odb FILL_OUT=$(SPARE_TRIAL)/11_metal_fill.odb FILL_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5" \
		FILL_NETS=$(BUILD)/fill_keepout_nets.txt $(call PNR_RUN,spare_trial_fill,flow/metal_fill.tcl) > /dev/null \
		|| { tail -n 20 $(LOGS)/spare_trial_fill.log; exit 1; }
	cat $(SPARE_TRIAL)/11_metal_fill.rpt
	TRIAL=$(SPARE_TRIAL) $(call PNR_RUN,spare_trial_views,flow/refill_trial_views.tcl) > /dev/null \
		|| { tail -n 20 $(LOGS)/spare_trial_views.log; exit 1; }
	$(GDS_MERGE) -rd def=$(SPARE_TRIAL)/final.def -rd out=$(SPARE_TRIAL)/final.gds > $(LOGS)/spare_trial_gds.log 2>&1 \
		|| { tail -n 20 $(LOGS)/spare_trial_gds.log; exit 1; }
	python3 scripts/grounded_fill_def.py $(SPARE_TRIAL)/final.def $(SPARE_TRIAL)/final_grounded.def

# Each run and check goes ahead when an earlier one fails, so that the report holds them all. The
# report then fails the target on a failed or missing run, a failed check or a figure it cannot
# read. drc runs apart from lvs and frozen, since the three together held 13.8 GB and were stopped
# for want of memory beside the block's own sign-off run. The frozen-fill script is called
# directly, since a sub-make does not inherit make's -o.
spare-trial: spare-trial-layout scripts/spare_trial_report.py
	-$(SPARE_SIGNOFF) signoff/$(LEVEL)_spare_trial.toml --only timing --out $(SPARE_TRIAL)/signoff_timing
	-$(SPARE_SIGNOFF) signoff/$(LEVEL)_spare_trial_fill_timing.toml --only timing --out $(SPARE_TRIAL)/signoff_fill_timing
	-$(SPARE_SIGNOFF) signoff/$(LEVEL)_spare_trial.toml --only lvs,frozen --out $(SPARE_TRIAL)/signoff_lvs
	-$(SPARE_SIGNOFF) signoff/$(LEVEL)_spare_trial.toml --only drc --out $(SPARE_TRIAL)/signoff_drc
	@rm -f $(SPARE_TRIAL)/fill_frozen.log
	-$(PYTHON) scripts/check_fill_frozen.py $(BUILD)/final.gds $(SPARE_TRIAL)/final.gds $(LAYER_PROPERTIES) \
		| tee $(SPARE_TRIAL)/fill_frozen.log
	$(PYTHON) scripts/spare_trial_report.py --trial $(SPARE_TRIAL) --signed-off $(BUILD)/signoff \
		--signed-off-fill $(BUILD)/signoff_fill_timing --out $(SPARE_TRIAL)/spare_trial.rpt
