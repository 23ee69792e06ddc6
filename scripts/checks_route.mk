# gates of the routed layout on the flow's own reports
ROUTE_CHECK := $(PYTHON) scripts/check_route.py
ROUTE_TEST := $(PYTHON) scripts/check_route_test.py
PENDING := signoff/pending

# A pending row names sign-off's corners, which are named as the Liberty files end, and the flow's
# constraints are those of func with the scan ports left free, so the flow's slack counts as func's.
CORNER_SLOW := $(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(firstword $(LIB_SLOW))))
CORNER_FAST := $(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(firstword $(LIB_FAST))))
SLACK_OPTIONS := --level $(LEVEL) --mode func --corner slow=$(CORNER_SLOW) --corner fast=$(CORNER_FAST)

.PHONY: check-router-drc check-router-drc-test check-unrouted check-unrouted-test check-final-slack check-final-slack-test

# router violations of the routed repair pass that is kept
check-router-drc: $(BUILD)/10_eco.odb
	@mkdir -p $(CHECKS)
	$(ROUTE_CHECK) router-drc --level $(LEVEL) --pending $(PENDING) $(REPORTS)/10_eco.rpt $(REPORTS)/10_eco_drc.rpt \
		| tee $(CHECKS)/router_drc.log

check-router-drc-test:
	@mkdir -p $(CHECKS)
	$(ROUTE_TEST) router-drc $(CHECKS)/router_drc_test --level $(LEVEL) --pending $(PENDING) \
		| tee $(CHECKS)/router_drc_test.log

# unrouted and partly routed nets of the final layout
check-unrouted: $(REPORTS)/11_wiring.rpt
	@mkdir -p $(CHECKS)
	$(ROUTE_CHECK) unrouted $< | tee $(CHECKS)/unrouted.log

check-unrouted-test:
	@mkdir -p $(CHECKS)
	$(ROUTE_TEST) unrouted $(CHECKS)/unrouted_test | tee $(CHECKS)/unrouted_test.log

# setup and hold slack of the final timing at both corners, without fill and with the fill as ground
check-final-slack: $(REPORTS)/11_final_timing.rpt
	@mkdir -p $(CHECKS)
	$(ROUTE_CHECK) final-slack $(SLACK_OPTIONS) --pending $(PENDING) $< | tee $(CHECKS)/final_slack.log

check-final-slack-test:
	@mkdir -p $(CHECKS)
	$(ROUTE_TEST) final-slack $(CHECKS)/final_slack_test $(SLACK_OPTIONS) --pending $(PENDING) \
		| tee $(CHECKS)/final_slack_test.log
