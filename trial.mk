# TRIAL CONGESTION MAP
# The trial global route's guides counted per gcell and layer against the DEF's tracks, drawn in
# two panels by direction with the macros outlined. RUN names the run on the picture.
.PHONY: congestion-map congestion-map-selftest hold-margins hold-margins-selftest

CONGESTION_MAP = $(PYTHON) flow/congestion_map.py --def $(FLOW_DIR)/spares.def \
  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --overflow $(FLOW_DIR)/trial_route_overflow.rpt --run $(RUN) \
  $(addprefix --region ,$(LAYOUT_REGIONS))
CONGESTION_TEST_DIR := $(BUILD_DIR)/own/selftest/congestion_map

congestion-map: $(FLOW_DIR)/trial_route_timing.rpt flow/congestion_map.py
	rm -f $(FLOW_DIR)/trial_congestion.png
	$(CONGESTION_MAP) --guide $(FLOW_DIR)/trial_route.guide --png $(FLOW_DIR)/trial_congestion.png \
	  > $(FLOW_DIR)/trial_congestion.txt; status=$$?; cat $(FLOW_DIR)/trial_congestion.txt; exit $$status

# A guide file cut after the first guide of its second net must fail on the open net, and a region
# outside the die must fail.
congestion-map-selftest: $(FLOW_DIR)/trial_route_timing.rpt flow/congestion_map.py
	@mkdir -p $(CONGESTION_TEST_DIR)
	awk '/^\(/ { nets++ } nets == 2 && /^-?[0-9]/ { print; exit } { print }' $(FLOW_DIR)/trial_route.guide \
	  > $(CONGESTION_TEST_DIR)/cut.guide
	tail -n 3 $(CONGESTION_TEST_DIR)/cut.guide
	! $(CONGESTION_MAP) --guide $(CONGESTION_TEST_DIR)/cut.guide --png $(CONGESTION_TEST_DIR)/cut.png \
	  > $(CONGESTION_TEST_DIR)/cut.log 2>&1
	cat $(CONGESTION_TEST_DIR)/cut.log
	grep -q '^CONGESTION FAIL .*/cut.guide ends inside net ' $(CONGESTION_TEST_DIR)/cut.log
	! $(CONGESTION_MAP) --guide $(FLOW_DIR)/trial_route.guide --png $(CONGESTION_TEST_DIR)/outside.png \
	  --region outside:1000,1000,1100,1100 > $(CONGESTION_TEST_DIR)/outside.log 2>&1
	cat $(CONGESTION_TEST_DIR)/outside.log
	grep -q '^CONGESTION FAIL region outside holds no gcell' $(CONGESTION_TEST_DIR)/outside.log

# HOLD MARGINS
# Hold slack lost between each stage's estimate and the extraction after routing, read from the
# stage censuses in FLOW_DIR. Nothing is rebuilt, so a missing census fails the check.
HOLD_MARGIN_WINDOW ?= 60
HOLD_MARGINS = $(PYTHON) checks/hold_margins.py --settings flow/settings.tcl --settings $(LAYOUT_SETTINGS) \
  --window $(HOLD_MARGIN_WINDOW)
HOLD_MARGINS_TEST_DIR := $(BUILD_DIR)/own/selftest/hold_margins

hold-margins:
	@mkdir -p $(BUILD_DIR)/own
	$(HOLD_MARGINS) --flow-dir $(FLOW_DIR) > $(BUILD_DIR)/own/hold_margins.txt; status=$$?; \
	  cat $(BUILD_DIR)/own/hold_margins.txt; exit $$status

# The copied censuses must pass, and fail once the slack is taken off one line of route_hold_fast.
hold-margins-selftest:
	@mkdir -p $(HOLD_MARGINS_TEST_DIR)
	for stem in cts global_route_before_repair global_route route eco_start eco; do \
	  for corner in fast slow; do cp $(FLOW_DIR)/$${stem}_hold_$$corner.rpt $(HOLD_MARGINS_TEST_DIR)/ || exit 1; done; \
	done
	$(HOLD_MARGINS) --flow-dir $(HOLD_MARGINS_TEST_DIR) > $(HOLD_MARGINS_TEST_DIR)/intact.log
	awk 'NF == 6 && ++lines == 100 { $$5 = ""; $$0 = $$0; print "damaged: " $$0 > "/dev/stderr" } { print }' \
	  $(FLOW_DIR)/route_hold_fast.rpt > $(HOLD_MARGINS_TEST_DIR)/route_hold_fast.rpt
	! $(HOLD_MARGINS) --flow-dir $(HOLD_MARGINS_TEST_DIR) > $(HOLD_MARGINS_TEST_DIR)/damaged.log 2>&1
	tail -n 1 $(HOLD_MARGINS_TEST_DIR)/damaged.log
	grep -q '^HOLD MARGINS FAIL .*/route_hold_fast.rpt:[0-9]*: unparsed line' $(HOLD_MARGINS_TEST_DIR)/damaged.log
