BUILD_DIR := build
SYNTH_DIR := $(BUILD_DIR)/synth
FLOW_DIR := $(BUILD_DIR)/flow

include tools/tools.mk

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
SETTINGS := flow/platform.tcl flow/settings.tcl flow/load.tcl

.DELETE_ON_ERROR:

.PHONY: all synth floorplan pdn scan place stitch detail check check-selftest picture clean-flow FORCE
all: detail check

# CONTENT STAMPS
# A stage runs again only when the digest of its inputs changes; the digest file keeps its date otherwise.
define inputs_digest
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sum: design.json $(RTL_FILES) tools/synth.tcl $(SDC_FILES) flow/platform.tcl FORCE
	$(inputs_digest)

$(FLOW_DIR)/floorplan.sum: $(SYNTH_DIR)/bafa_rld.v flow/floorplan.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(inputs_digest)

$(FLOW_DIR)/pdn.sum: $(FLOW_DIR)/floorplan.odb flow/pdn.tcl $(SETTINGS) FORCE
	$(inputs_digest)

$(FLOW_DIR)/scan_swap.sum: $(FLOW_DIR)/pdn.odb flow/scan_swap.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(inputs_digest)

$(FLOW_DIR)/place.sum: $(FLOW_DIR)/scan_swap.odb flow/place.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(inputs_digest)

$(FLOW_DIR)/scan_stitch.sum: $(FLOW_DIR)/place.odb flow/scan_stitch.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(inputs_digest)

$(FLOW_DIR)/detail.sum: $(FLOW_DIR)/scan_stitch.odb flow/detail.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(inputs_digest)

# STAGES
synth: $(SYNTH_DIR)/bafa_rld.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan_swap.odb
place: $(FLOW_DIR)/place.odb
stitch: $(FLOW_DIR)/scan_stitch.odb
detail: $(FLOW_DIR)/detail.odb
picture: $(FLOW_DIR)/detail.png

# CHECKS
check: $(FLOW_DIR)/detail.odb
	$(PYTHON) flow/check_layout.py --floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/detail.def \
	  --settings flow/settings.tcl

# The layout check must fail on a layout with one pin moved to the wrong edge.
check-selftest: $(FLOW_DIR)/detail.odb
	$(PYTHON) flow/check_layout.py --self-test --floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/detail.def \
	  --settings flow/settings.tcl

clean-flow:
	rm -rf $(FLOW_DIR)

# ROUTED STAGES
# Clock tree, routing, the ECO round and fill, each from the database of the stage before, with both
# corners loaded.
ROUTED_SETTINGS := flow/platform.tcl flow/settings.tcl flow/load_corners.tcl $(LAYOUT_HOOK_FILES)

$(FLOW_DIR)/cts.sum: $(FLOW_DIR)/detail.odb flow/cts.tcl $(ROUTED_SETTINGS) $(SDC_FILES) FORCE
	$(inputs_digest)

$(FLOW_DIR)/route.sum: $(FLOW_DIR)/cts.odb flow/route.tcl $(ROUTED_SETTINGS) $(SDC_FILES) FORCE
	$(inputs_digest)

$(FLOW_DIR)/eco.sum: $(FLOW_DIR)/route.odb flow/eco.tcl $(ROUTED_SETTINGS) $(SDC_FILES) FORCE
	$(inputs_digest)

$(FLOW_DIR)/fill.sum: $(FLOW_DIR)/eco.odb flow/fill.tcl $(ROUTED_SETTINGS) $(SDC_FILES) FORCE
	$(inputs_digest)

.PHONY: cts route eco fill gds signoff signoff-slack
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
fill: $(FLOW_DIR)/fill.odb
gds: $(FLOW_DIR)/bafa_rld.gds

# GDS
# KLayout merges the kit's cell layouts into the filled DEF.
KLAYOUT := klayout
$(FLOW_DIR)/bafa_rld.gds: $(FLOW_DIR)/fill.odb flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def=$(FLOW_DIR)/fill.def -rd top=bafa_rld -rd out=$@ \
	  > $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; exit 1)

# SIGN-OFF
# The full run takes long and much memory, so it runs on a fixed number of cores, one at a time.
SIGNOFF := signoff
SIGNOFF_JOBS ?= 4
signoff: $(FLOW_DIR)/bafa_rld.gds check
	$(SIGNOFF) run signoff/bafa_rld.toml -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/full

# Timing and electrical limits alone, for a quick look between layouts.
signoff-slack: $(FLOW_DIR)/bafa_rld.gds
	$(SIGNOFF) run signoff/bafa_rld.toml -j $(SIGNOFF_JOBS) --only slack,electrical --out $(BUILD_DIR)/signoff/slack

# CI
# Every step runs even when one before it fails, and the summary gives each step's result and time.
# The layout stages run in a build folder of their own and go on to detailed placement, so that the
# floorplan and scan check sees cells in legal sites.
CI_DIR := $(BUILD_DIR)/ci
CI_THREADS := 8
CI_STEPS := function flow equiv early layout

# The stages source the flow checks, so a change to them runs the stages again.
$(addprefix $(FLOW_DIR)/,floorplan.sum pdn.sum scan_swap.sum place.sum scan_stitch.sum detail.sum): flow/checks.tcl

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/summary.txt
	@failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-10s %-5s %5d s\n' $$step $$result $$(($$(date +%s) - start)) >> $(CI_DIR)/summary.txt; \
	done; \
	echo; cat $(CI_DIR)/summary.txt; \
	exit $$failed

ci-function:
	$(SIGNOFF) run signoff/bafa_rld.toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci-flow:
	$(MAKE) --no-print-directory BUILD_DIR=$(CI_DIR) THREADS=$(CI_THREADS) detail

ci-equiv:
	$(MAKE) --no-print-directory BUILD_DIR=$(CI_DIR) THREADS=$(CI_THREADS) equiv

ci-early:
	$(SIGNOFF) run signoff/bafa_rld.toml -j $(CI_THREADS) --early $(CI_DIR)/flow/detail.def --out $(CI_DIR)/early

ci-layout:
	$(MAKE) --no-print-directory BUILD_DIR=$(CI_DIR) check
