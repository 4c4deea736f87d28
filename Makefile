BUILD_DIR := build
SYNTH_DIR := $(BUILD_DIR)/synth
FLOW_DIR := $(BUILD_DIR)/flow
# The layout that the own checks and the hand-off views read, and the folder of the test sources.
FINAL_DIR ?= $(FLOW_DIR)
SRC ?=
OWN_RTL_FILES = $(addprefix $(SRC),$(RTL_FILES))

# LAYOUTS
# One set of layout scripts serves two layouts of the same netlist, each with its own settings in
# flow/layouts and its own build folder: the main layout's (bafa_rld, in build/) and the compact
# derivative's (bafa_rld_compact, in build/compact/). The compact-% targets run a target on the
# derivative: make compact-fill, make compact-signoff.
LAYOUT_NAME ?= bafa_rld
LAYOUT_SETTINGS := flow/layouts/$(LAYOUT_NAME).tcl
export LAYOUT_SETTINGS
COMPACT_BUILD_DIR := $(BUILD_DIR)/compact
COMPACT = $(MAKE) --no-print-directory LAYOUT_NAME=bafa_rld_compact BUILD_DIR=$(COMPACT_BUILD_DIR)

ifeq ($(LAYOUT_NAME),bafa_rld)
# The main layout: one layout signed off at two grades, its bumps in the even phase.
SIGNOFF_RUNS := 1g0 1g2
BUMP_PHASES := even
BUMP_FILE_even := signoff/bafa_rld.bumps.toml
LAYOUT_OWN_CHECKS := scan-sim xcheck bist-sim bist-select figures eco-noop status-poll mutants-status hold-correlation
# The reports time the layout at the 1.2 GHz grade, and the drop maps and hold correlation read its
# sign-off run.
LAYOUT_PERIOD_PS := 833
LAYOUT_SIGNOFF_RUN := full_1g2
PHASE_SIGNOFF_RUN = $(LAYOUT_SIGNOFF_RUN)
# Each run's drop maps are named by the run, as runs/r24_ir_vdd.png; release 2.1's, of run R20,
# stand as runs/ir_vdd.png and runs/ir_vss.png.
IR_MAP_STEM = runs/$(shell echo $(RUN) | tr A-Z a-z)_ir
# Regions of the congestion and drop maps, in um: the west strip up to the west chunk column's halo,
# and the channel between the chunk columns' halos.
LAYOUT_REGIONS := west:0,0,49.194,156.6 channel:86.764,0,198.410,156.6
STATUS_GRADES := 1000 833
# Bounds of the figures check on the hold cells that the flow adds and on the standard cells' power at
# the workload (the sign-off's power less its macros'), at each grade's run: release 3.1's targets,
# at most 3,500 cells, 3% under release 2.1's 16.49 mW at 1.0 GHz and no more than its 19.38 mW at
# 1.2 GHz.
HOLD_CELL_LIMIT := 3500
CELL_POWER_LIMIT_MW_1g0 := 16.00
CELL_POWER_LIMIT_MW_1g2 := 19.38
# Release 3.2's filled DEF, run R25.
RELEASE_LAYOUT := 3.2
RELEASE_DEF_SHA256 := a095beed99a38646ce6f4ed127f09ccda0ad4b4dbd36af15105cd10810fdc873
else ifeq ($(LAYOUT_NAME),bafa_rld_compact)
# The compact derivative: one layout at 1.0 GHz, signed off in both bump phases. The checks on the
# RTL alone (BIST select, status mutants) are the main layout's and are not run again here.
SIGNOFF_RUNS := even odd
BUMP_PHASES := even odd
BUMP_FILE_even := signoff/bafa_rld_compact.bumps-even.toml
BUMP_FILE_odd := signoff/bafa_rld_compact.bumps-odd.toml
LAYOUT_OWN_CHECKS := scan-sim xcheck bist-sim figures eco-noop status-poll hold-correlation
LAYOUT_PERIOD_PS := 1000
LAYOUT_SIGNOFF_RUN := full_even
# The drop maps and bump currents are those of the phase that BUMP_PHASE names, each named by its run.
PHASE_SIGNOFF_RUN = full_$(BUMP_PHASE)
IR_MAP_STEM = runs/$(shell echo $(RUN) | tr A-Z a-z)_ir
LAYOUT_REGIONS := west:0,0,49.194,145.8 channel:86.764,0,181.940,145.8
STATUS_GRADES := 1000
# Release 3.0's figures (run R22) bound its hold cells and its standard cells' power in both phases.
HOLD_CELL_LIMIT := 2803
# Release 3.2's filled DEF, run R25.
RELEASE_LAYOUT := 3.2
RELEASE_DEF_SHA256 := 4cbf092cd26bf477f3a87cb2c46365162754dd3fa59de1848f5e8618438a7425
CELL_POWER_LIMIT_MW_even := 16.00
CELL_POWER_LIMIT_MW_odd := 16.00
else
$(error LAYOUT_NAME must be bafa_rld or bafa_rld_compact, not $(LAYOUT_NAME))
endif

.PHONY: compact-%
compact-%:
	+$(COMPACT) $*

include tools/tools.mk
include handoff.mk
include trial.mk

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Synthesis and layout time the func constraints and the files that they source; the other modes are
# only the sign-off's.
SDC_FILES := constraints/func.sdc constraints/common.sdc constraints/datapath.sdc constraints/tck_reset.sdc constraints/grade.sdc
SETTINGS := flow/platform.tcl flow/settings.tcl $(LAYOUT_SETTINGS) flow/load.tcl $(LAYOUT_HOOK_FILES)

.DELETE_ON_ERROR:

.PHONY: all synth floorplan pdn scan place stitch spares detail check check-selftest picture clean-flow FORCE
all: spares check

# ONE MAKE AT A TIME
# Two makes in one build folder race on the content stamps, so the outermost make locks the folder,
# and the makes that it starts find the folder in MAKE_LOCKED_DIRS. A watcher in the background holds
# the lock until that make exits. A make that has just ended holds it a moment longer, until its
# watcher sees it gone, so a lock whose holder has ended is awaited for up to 2 s. A dry run takes no
# lock.
define make_lock
dir=$$(mkdir -p $(BUILD_DIR) && cd $(BUILD_DIR) && pwd -P) || exit;
case " $(MAKE_LOCKED_DIRS) " in *" $$dir "*) echo held $$dir; exit;; esac;
command -v flock > /dev/null || { echo flock not found; exit; };
lock=$$dir/.make.lock;
exec 9<> $$lock || exit;
if ! flock -n 9; then
  if kill -0 "$$(cat $$lock)" 2> /dev/null || ! flock -w 2 9; then echo busy $$(cat $$lock); exit; fi;
fi;
echo $$PPID > $$lock;
tail --pid=$$PPID -s 0.2 -f /dev/null < /dev/null > /dev/null 2>&1 &
echo held $$dir
endef

# A make whose goals are all compact-% targets only starts makes on the derivative's folder, which
# lock that folder, so it takes no lock of its own.
ifeq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
ifneq ($(if $(MAKECMDGOALS),$(filter-out compact-%,$(MAKECMDGOALS)),all),)
MAKE_LOCK := $(shell $(make_lock))
ifeq ($(firstword $(MAKE_LOCK)),busy)
$(error another make is running in $(BUILD_DIR) (pid $(word 2,$(MAKE_LOCK))); run one make at a time)
else ifneq ($(firstword $(MAKE_LOCK)),held)
$(error no lock on $(BUILD_DIR): $(or $(MAKE_LOCK),the lock command failed))
endif
export MAKE_LOCKED_DIRS := $(sort $(MAKE_LOCKED_DIRS) $(word 2,$(MAKE_LOCK)))
endif
endif

# A make started from this one and a make on another folder must run, and a second make on either
# folder must stop. A make that failed or was killed must leave its folder free.
LOCK_TEST_DIR := $(BUILD_DIR)/lock_selftest
LOCK_OTHER_DIR := $(LOCK_TEST_DIR)/other
lock_test_make = env -u MAKE_LOCKED_DIRS $(MAKE) --no-print-directory

.PHONY: make-lock-selftest
make-lock-selftest:
	@mkdir -p $(LOCK_TEST_DIR)
	$(MAKE) --no-print-directory FORCE
	! $(lock_test_make) FORCE > $(LOCK_TEST_DIR)/second.log 2>&1
	grep 'another make is running in $(BUILD_DIR) (pid [0-9][0-9]*); run one make at a time' $(LOCK_TEST_DIR)/second.log
	$(lock_test_make) BUILD_DIR=$(LOCK_OTHER_DIR) FORCE
	! $(lock_test_make) BUILD_DIR=$(LOCK_OTHER_DIR) --eval 'lock-fail: ; @false' lock-fail
	$(lock_test_make) BUILD_DIR=$(LOCK_OTHER_DIR) FORCE
	$(lock_test_make) BUILD_DIR=$(LOCK_OTHER_DIR) --eval 'lock-hold: ; @sleep 60' lock-hold > $(LOCK_TEST_DIR)/hold.log 2>&1 & \
	holder=$$!; \
	for step in $$(seq 50); do [ "$$(cat $(LOCK_OTHER_DIR)/.make.lock)" = $$holder ] && break; sleep 0.1; done; \
	! $(lock_test_make) BUILD_DIR=$(LOCK_OTHER_DIR) FORCE > $(LOCK_TEST_DIR)/second_other.log 2>&1 \
	  && grep "another make is running in $(LOCK_OTHER_DIR) (pid $$holder)" $(LOCK_TEST_DIR)/second_other.log; \
	status=$$?; \
	kill -TERM $$holder; wait $$holder; \
	[ $$status = 0 ] && $(lock_test_make) BUILD_DIR=$(LOCK_OTHER_DIR) FORCE

# CONTENT STAMPS
# A stage runs again only when the digest of its inputs changes; the digest file keeps its date otherwise.
define inputs_digest
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sum: design.json $(RTL_FILES) tools/synth.tcl $(SDC_FILES) flow/platform.tcl FORCE
	$(inputs_digest)

$(FLOW_DIR)/floorplan.sum: $(SYNTH_DIR)/bafa_rld.v flow/floorplan.tcl tests/fixtures/bafa_rld_1.2_pins.txt $(SETTINGS) $(SDC_FILES) FORCE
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

$(FLOW_DIR)/spares.sum: $(FLOW_DIR)/detail.odb flow/spares.tcl $(SETTINGS) $(SDC_FILES) FORCE
	$(inputs_digest)

# STAGES
synth: $(SYNTH_DIR)/bafa_rld.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb $(FLOW_DIR)/bumps.csv
scan: $(FLOW_DIR)/scan_swap.odb
place: $(FLOW_DIR)/place.odb
stitch: $(FLOW_DIR)/scan_stitch.odb
detail: $(FLOW_DIR)/detail.odb
spares: $(FLOW_DIR)/spares.odb
picture: $(FLOW_DIR)/detail.png $(FLOW_DIR)/fill_units.png

# BUMP FEED POINTS
# The drop analysis feeds each rail at points on the M9 straps under its bumps, taken from the grid
# stage, for each bump phase that the layout is signed off in. Sign-off includes a committed copy of
# each phase's points, which must equal the one made here. bumps.csv is the even phase's list.
BUMP_SOURCES := $(BUMP_FILE_even)
BUMP_PHASE_FILES := $(foreach phase,$(BUMP_PHASES),$(FLOW_DIR)/bumps_$(phase).toml)

$(FLOW_DIR)/bumps_%.csv $(FLOW_DIR)/bumps_%.toml: $(FLOW_DIR)/pdn.odb flow/bump_sources.py flow/settings.tcl
	$(PYTHON) flow/bump_sources.py --def $(FLOW_DIR)/pdn.def --settings flow/settings.tcl --phase $* \
	  --csv $(FLOW_DIR)/bumps_$*.csv --toml $(FLOW_DIR)/bumps_$*.toml

$(FLOW_DIR)/bumps.csv: $(FLOW_DIR)/bumps_even.csv
	cp $< $@

.PHONY: bumps bumps-check bumps-selftest
bumps: $(BUMP_PHASE_FILES)
	@$(foreach phase,$(BUMP_PHASES),cp $(FLOW_DIR)/bumps_$(phase).toml $(BUMP_FILE_$(phase)) &&) true

bumps-check: $(BUMP_PHASE_FILES)
	@status=0; \
	$(foreach phase,$(BUMP_PHASES),if diff -u $(if $(BUMP_CHECK_FILE),$(BUMP_CHECK_FILE),$(BUMP_FILE_$(phase))) \
	  $(FLOW_DIR)/bumps_$(phase).toml > $(FLOW_DIR)/bumps_$(phase).diff; then \
	  echo "BUMPS PASS $(if $(BUMP_CHECK_FILE),$(BUMP_CHECK_FILE),$(BUMP_FILE_$(phase))) equals the $(phase) phase's feed points of $(FLOW_DIR)/pdn.def"; \
	else \
	  head -20 $(FLOW_DIR)/bumps_$(phase).diff; \
	  echo "BUMPS FAIL $(if $(BUMP_CHECK_FILE),$(BUMP_CHECK_FILE),$(BUMP_FILE_$(phase))) differs from the $(phase) phase's feed points of $(FLOW_DIR)/pdn.def: run make bumps"; \
	  status=1; \
	fi;) \
	exit $$status

# The script must fail on a grid without M9 straps, and the comparison on a copy that lost a line
# of feed points, and on the feed points of the other phase.
BUMP_TEST_DIR := $(FLOW_DIR)/bumps_selftest

bumps-selftest: $(BUMP_PHASE_FILES)
	@mkdir -p $(BUMP_TEST_DIR)
	sed 's/ M9 / M7 /' $(FLOW_DIR)/pdn.def > $(BUMP_TEST_DIR)/no_m9.def
	! $(PYTHON) flow/bump_sources.py --def $(BUMP_TEST_DIR)/no_m9.def --settings flow/settings.tcl --phase even \
	  --csv $(BUMP_TEST_DIR)/bumps.csv --toml $(BUMP_TEST_DIR)/bumps.toml > $(BUMP_TEST_DIR)/no_m9.log
	grep '^BUMPS FAIL .* has no M9 strap' $(BUMP_TEST_DIR)/no_m9.log
	sed '0,/"M9"/{/"M9"/d}' $(BUMP_SOURCES) > $(BUMP_TEST_DIR)/short.toml
	! $(MAKE) --no-print-directory bumps-check BUMP_PHASES=even BUMP_CHECK_FILE=$(BUMP_TEST_DIR)/short.toml \
	  > $(BUMP_TEST_DIR)/short.log 2>&1
	grep '^BUMPS FAIL' $(BUMP_TEST_DIR)/short.log
	$(PYTHON) flow/bump_sources.py --def $(FLOW_DIR)/pdn.def --settings flow/settings.tcl --phase odd \
	  --csv $(BUMP_TEST_DIR)/odd.csv --toml $(BUMP_TEST_DIR)/odd.toml > $(BUMP_TEST_DIR)/odd.log
	! $(MAKE) --no-print-directory bumps-check BUMP_PHASES=even BUMP_CHECK_FILE=$(BUMP_TEST_DIR)/odd.toml \
	  > $(BUMP_TEST_DIR)/odd_check.log 2>&1
	grep '^BUMPS FAIL' $(BUMP_TEST_DIR)/odd_check.log

# UNIT MAP
# The placed cells coloured by the unit that they belong to, for the README and the run records.
$(FLOW_DIR)/%_units.png: $(FLOW_DIR)/%.odb flow/unit_map.py
	$(PYTHON) flow/unit_map.py --def $(FLOW_DIR)/$*.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef --png $@

# CHECKS
check: $(FLOW_DIR)/spares.odb bumps-check
	$(PYTHON) flow/check_layout.py --floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/spares.def \
	  --settings flow/settings.tcl --layout $(LAYOUT_SETTINGS)

# The layout check must fail on a layout with one pin moved to the wrong edge.
check-selftest: $(FLOW_DIR)/spares.odb
	$(PYTHON) flow/check_layout.py --self-test --floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/spares.def \
	  --settings flow/settings.tcl --layout $(LAYOUT_SETTINGS)

clean-flow:
	rm -rf $(FLOW_DIR)

# ROUTED STAGES
# Clock tree, routing, the ECO round and fill, each from the database of the stage before, with both
# corners loaded.
ROUTED_SETTINGS := flow/platform.tcl flow/settings.tcl $(LAYOUT_SETTINGS) flow/load_corners.tcl $(LAYOUT_HOOK_FILES)

$(FLOW_DIR)/cts.sum: $(FLOW_DIR)/spares.odb flow/cts.tcl $(ROUTED_SETTINGS) $(SDC_FILES) FORCE
	$(inputs_digest)

$(FLOW_DIR)/route.sum: $(FLOW_DIR)/cts.odb flow/route.tcl $(ROUTED_SETTINGS) $(SDC_FILES) FORCE
	$(inputs_digest)

$(FLOW_DIR)/eco.sum: $(FLOW_DIR)/route.odb $(FLOW_DIR)/route.spef $(FLOW_DIR)/route_references.txt flow/eco.tcl $(ROUTED_SETTINGS) $(SDC_FILES) FORCE
	$(inputs_digest)

$(FLOW_DIR)/fill.sum: $(FLOW_DIR)/eco.odb flow/fill.tcl $(ROUTED_SETTINGS) $(SDC_FILES) FORCE
	$(inputs_digest)

# EXTRACTION
# Each routed stage is extracted from its DEF as the sign-off extracts, and timed on that SPEF.
ROUTED_TIMING := $(FLOW_DIR)/route_timing.rpt $(FLOW_DIR)/eco_timing.rpt $(FLOW_DIR)/fill_timing.rpt
.PRECIOUS: $(FLOW_DIR)/%.spef

$(FLOW_DIR)/%.spef: $(FLOW_DIR)/%.odb flow/extract.tcl flow/platform.tcl
	$(call extract_run,$(FLOW_DIR),$*)

$(FLOW_DIR)/%_timing.rpt: $(FLOW_DIR)/%.spef $(FLOW_DIR)/%_references.txt flow/timing.tcl $(ROUTED_SETTINGS) $(SDC_FILES)
	$(call timing_run,$*)

# The registers that each routed stage's port budgets count from at each corner, taken one corner a
# session as the sign-off takes them (flow/load_corners.tcl, section Port references by corner).
.PRECIOUS: $(FLOW_DIR)/%_references.txt
$(FLOW_DIR)/%_references.txt: $(FLOW_DIR)/%.spef flow/references.tcl flow/platform.tcl flow/settings.tcl $(LAYOUT_SETTINGS) $(SDC_FILES)
	$(call references_run,$(FLOW_DIR),$*)

# TRIAL GLOBAL ROUTE
# The legalized placement routed globally on ideal clocks, for judging a floorplan before the tree.
.PHONY: trial-route
trial-route: $(FLOW_DIR)/trial_route_timing.rpt

$(FLOW_DIR)/trial_route_timing.rpt: $(FLOW_DIR)/spares.odb flow/trial_route.tcl $(ROUTED_SETTINGS) $(SDC_FILES)
	$(call layout_script_run,trial_route)

.PHONY: cts route eco fill gds signoff signoff-slack paths hold-cells ir-maps
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb $(FLOW_DIR)/route_timing.rpt
eco: $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco_timing.rpt
fill: $(FLOW_DIR)/fill.odb $(FLOW_DIR)/fill_timing.rpt
gds: $(FLOW_DIR)/bafa_rld.gds $(FLOW_DIR)/bumps.csv

# GDS
# KLayout merges the kit's cell layouts into the filled DEF.
KLAYOUT := klayout
$(FLOW_DIR)/bafa_rld.gds: $(FLOW_DIR)/fill.odb flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def=$(FLOW_DIR)/fill.def -rd top=bafa_rld -rd out=$@ \
	  > $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; exit 1)

# SIGN-OFF
# A full run takes long and much memory. Each layout's runs go one at a time on a fixed number of
# cores, and the two layouts go side by side, so that both fit the machine's 15 cores.
SIGNOFF := signoff
SIGNOFF_JOBS ?= 7
SIGNOFF_DIR := $(BUILD_DIR)/signoff

# The main layout is signed off at both grades, 1.0 GHz and then 1.2 GHz; the compact
# derivative at 1.0 GHz in the even and then the odd bump phase. Each run has its own folder.
SIGNOFF_CONFIG_1g0 := signoff/bafa_rld.toml
SIGNOFF_CONFIG_1g2 := signoff/bafa_rld_1g2.toml
SIGNOFF_CONFIG_even := signoff/bafa_rld_compact.toml -D phase=even
SIGNOFF_CONFIG_odd := signoff/bafa_rld_compact.toml -D phase=odd
SIGNOFF_OUT_1g0 := full
SIGNOFF_OUT_1g2 := full_1g2
SIGNOFF_OUT_even := full_even
SIGNOFF_OUT_odd := full_odd

# The layout's runs, then its own checks. Any failure fails the target, after every step has run.
.PHONY: signoff-layout $(addprefix signoff-,1g0 1g2 even odd)
signoff-layout: $(FLOW_DIR)/bafa_rld.gds $(ROUTED_TIMING) check
	@status=0; \
	for run in $(SIGNOFF_RUNS); do $(MAKE) --no-print-directory signoff-$$run || status=1; done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

$(addprefix signoff-,1g0 1g2 even odd): signoff-%: $(FLOW_DIR)/bafa_rld.gds check
	$(SIGNOFF) run $(SIGNOFF_CONFIG_$*) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(SIGNOFF_OUT_$*)

# Both layouts: the main layout at both grades with its own checks and, side by side, the compact
# derivative in both phases with its own checks, whose output follows once both are done; then the
# checks that both layouts rebuilt byte for byte.
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/compact.status
	@status=0; \
	{ $(COMPACT) signoff-layout > $(SIGNOFF_DIR)/compact.log 2>&1; echo $$? > $(SIGNOFF_DIR)/compact.status; } & \
	$(MAKE) --no-print-directory signoff-layout || status=1; \
	wait; \
	cat $(SIGNOFF_DIR)/compact.log; \
	[ "$$(cat $(SIGNOFF_DIR)/compact.status 2> /dev/null)" = 0 ] || { echo "the compact derivative's sign-off failed"; status=1; }; \
	$(MAKE) --no-print-directory release-layout-check || status=1; \
	$(COMPACT) release-layout-check || status=1; \
	exit $$status

# Timing and electrical limits alone, for a quick look between layouts.
signoff-slack: $(FLOW_DIR)/bafa_rld.gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG_$(firstword $(SIGNOFF_RUNS))) -j $(SIGNOFF_JOBS) --only slack,electrical \
	  --out $(SIGNOFF_DIR)/slack

# RELEASED LAYOUTS
# Each layout's filled DEF must rebuild byte for byte, both release 3.2's (run R25). make signoff
# checks both.
RELEASE_DEF_BUILT := $(FLOW_DIR)/fill.def
RELEASE_DEF ?= $(RELEASE_DEF_BUILT)

.PHONY: release-layout-check release-layout-check-selftest
release-layout-check: $(if $(filter $(RELEASE_DEF_BUILT),$(RELEASE_DEF)),$(FLOW_DIR)/fill.odb)
	@digest=$$(sha256sum < $(RELEASE_DEF) | cut -d' ' -f1) || exit 1; \
	if [ "$$digest" = $(RELEASE_DEF_SHA256) ]; then \
	  echo "RELEASE LAYOUT PASS $(RELEASE_DEF) is release $(RELEASE_LAYOUT)'s filled DEF (sha256 $$digest)"; \
	else \
	  echo "RELEASE LAYOUT FAIL $(RELEASE_DEF) has sha256 $${digest:-none}, not release $(RELEASE_LAYOUT)'s $(RELEASE_DEF_SHA256)"; \
	  exit 1; \
	fi

# A copy with one component moved by one database unit must fail, and so must a missing file.
release-layout-check-selftest: $(FLOW_DIR)/fill.odb
	@mkdir -p $(BUILD_DIR)/own/selftest
	sed '0,/ PLACED ( \([0-9]*\) /s// PLACED ( \1 1 /' $(FLOW_DIR)/fill.def > $(BUILD_DIR)/own/selftest/moved.def
	! $(MAKE) --no-print-directory release-layout-check RELEASE_DEF=$(BUILD_DIR)/own/selftest/moved.def \
	  > $(BUILD_DIR)/own/selftest/release_layout.log 2>&1
	grep '^RELEASE LAYOUT FAIL' $(BUILD_DIR)/own/selftest/release_layout.log
	! $(MAKE) --no-print-directory release-layout-check RELEASE_DEF=$(BUILD_DIR)/own/selftest/missing.def \
	  > $(BUILD_DIR)/own/selftest/release_missing.log 2>&1
	grep '^RELEASE LAYOUT FAIL' $(BUILD_DIR)/own/selftest/release_missing.log

# GRADES
# The 1.2 GHz grade's sign-off reads design_1g2.json, which is design.json with clk at 833 ps,
# written by checks/design_grade.py. The check fails when the committed copy is out of date.
.PHONY: design-grade design-grade-check
design-grade:
	$(PYTHON) checks/design_grade.py

design-grade-check:
	$(PYTHON) checks/design_grade.py --check

# CI
# Every step runs even when one before it fails, and the summary gives each step's result and time.
# The layout stages run in a build folder of their own and go on to detailed placement and the spare
# cells, so that the floorplan and scan check sees every cell in a legal site. Both grades' lock,
# design and bench checks run, and the early sign-off takes the 1.2 GHz grade's constraints, at
# which the flow is built.
CI_DIR := $(BUILD_DIR)/ci
CI_THREADS := 8
CI_STEPS := function flow equiv early layout compact

# The stages source the flow checks, so a change to them runs the stages again.
$(addprefix $(FLOW_DIR)/,floorplan.sum pdn.sum scan_swap.sum place.sum scan_stitch.sum spares.sum detail.sum): flow/checks.tcl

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
	$(MAKE) --no-print-directory design-grade-check
	$(SIGNOFF) run signoff/bafa_rld_1g2.toml -j $(CI_THREADS) --only lock,design,bench --out $(CI_DIR)/function_1g2

ci-flow:
	$(MAKE) --no-print-directory BUILD_DIR=$(CI_DIR) THREADS=$(CI_THREADS) spares

ci-equiv:
	$(MAKE) --no-print-directory BUILD_DIR=$(CI_DIR) THREADS=$(CI_THREADS) equiv

ci-early:
	$(SIGNOFF) run signoff/bafa_rld_1g2.toml -j $(CI_THREADS) --early $(CI_DIR)/flow/spares.def --out $(CI_DIR)/early

ci-layout:
	$(MAKE) --no-print-directory BUILD_DIR=$(CI_DIR) check

# The compact derivative: floorplan to spare cells, its layout check and its early sign-off in the
# even phase, in a folder of its own.
CI_COMPACT_DIR := $(CI_DIR)/compact

ci-compact:
	$(MAKE) --no-print-directory LAYOUT_NAME=bafa_rld_compact BUILD_DIR=$(CI_COMPACT_DIR) THREADS=$(CI_THREADS) check
	$(SIGNOFF) run signoff/bafa_rld_compact.toml -D phase=even -j $(CI_THREADS) --early $(CI_COMPACT_DIR)/flow/spares.def \
	  --out $(CI_COMPACT_DIR)/early

# OWN CHECKS
# Scan shift, four-state outputs and memory BIST on the netlist of the filled layout, and the
# figures that sign-off does not measure. Each *-selftest target damages a copy made at run time,
# and passes only when the check fails on it.
OWN_DIR := $(BUILD_DIR)/own
OWN_CHECKS := $(LAYOUT_OWN_CHECKS)
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS := $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*.v)
MACRO_MODELS := $(sort $(wildcard $(SRC)tb/models/*.sv))
BIST_INVERT_MACRO ?= 3
BIST_STUCK_MACRO ?= 8
BIST_STUCK_BIT ?= 17

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS) $(addsuffix -selftest,$(OWN_CHECKS))

# Every check runs even when one before it fails, and the summary gives each result.
own-checks:
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/summary.txt
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-10s %s\n' $$check $$result >> $(OWN_DIR)/summary.txt; \
	done; \
	echo; cat $(OWN_DIR)/summary.txt; \
	exit $$failed

own-checks-selftest: $(addsuffix -selftest,$(OWN_CHECKS))

# CELL MODELS
# The kit models only its RVT cells. The LVT and SLVT cells have the same functions, so their
# models are the RVT ones renamed. The UDPs stay defined once, by the RVT files read first.
GATE_MODELS := $(KIT_CELLS) $(foreach vt,L SL,$(patsubst $(KIT_CELL_DIR)/%,$(OWN_DIR)/cells/$(vt)/%,$(KIT_CELLS)))
GATE_MODEL_LIST := $(OWN_DIR)/cells/models.f

$(OWN_DIR)/cells/L/%.v: $(KIT_CELL_DIR)/%.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(OWN_DIR)/cells/SL/%.v: $(KIT_CELL_DIR)/%.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

$(GATE_MODEL_LIST): $(GATE_MODELS)
	@test -n "$(KIT_CELLS)" || (echo "no cell models in $(KIT_CELL_DIR)"; exit 1)
	@mkdir -p $(dir $@)
	printf '%s\n' $^ > $@

# FINAL NETLIST
$(OWN_DIR)/final.v: $(FINAL_DIR)/fill.odb checks/final_netlist.tcl
	@mkdir -p $(dir $@)
	$(call own_layout_run,checks/final_netlist.tcl,$(OWN_DIR)/final_netlist.log,NETLIST=$@) \
	  || (tail -20 $(OWN_DIR)/final_netlist.log; exit 1)

# SCAN SHIFT
# The chains are traced in the netlist and held to the stitch report, and the shift testbench
# takes each length from the report and each inversion from the trace.
SCAN_TRACE = $(PYTHON) checks/scan_chains.py --report $(FINAL_DIR)/scan_stitch.rpt --models $(KIT_CELLS)
SCAN_SOURCES = $(MACRO_MODELS) $(SRC)tests/scan_shift_tb.sv

$(OWN_DIR)/scan_chains.args: $(OWN_DIR)/final.v checks/scan_chains.py $(GATE_MODEL_LIST)
	$(SCAN_TRACE) --netlist $< --plusargs $@ > $(OWN_DIR)/scan_chains.log || (cat $(OWN_DIR)/scan_chains.log; exit 1)

$(OWN_DIR)/scan_sim.log: $(OWN_DIR)/scan_chains.args $(SCAN_SOURCES) $(GATE_MODEL_LIST)
	$(call own_simulation,scan_shift_tb,-f $(GATE_MODEL_LIST) $(SCAN_SOURCES) $(OWN_DIR)/final.v -f $<,$@.run) \
	  || (tail -20 $@.run; exit 1)
	@grep -q '^SCAN PASS$$' $@.run || (tail -20 $@.run; exit 1)
	@mv $@.run $@

scan-sim: $(OWN_DIR)/scan_sim.log
	@grep -h '^chain' $(OWN_DIR)/scan_chains.log $<

# The first clock gate gets both enables tied low, so its flops never shift.
scan-sim-selftest: $(OWN_DIR)/scan_chains.args $(SCAN_SOURCES) $(GATE_MODEL_LIST)
	@mkdir -p $(OWN_DIR)/selftest
	$(PYTHON) checks/damage_netlist.py --close-gate $(OWN_DIR)/final.v $(OWN_DIR)/selftest/closed_gate.v
	! $(SCAN_TRACE) --netlist $(OWN_DIR)/selftest/closed_gate.v --plusargs $(OWN_DIR)/selftest/scan_chains.args \
	  > $(OWN_DIR)/selftest/scan_chains.log
	grep 'does not take scan_en' $(OWN_DIR)/selftest/scan_chains.log
	! $(call own_simulation,scan_shift_tb,-f $(GATE_MODEL_LIST) $(SCAN_SOURCES) \
	  $(OWN_DIR)/selftest/closed_gate.v -f $<,$(OWN_DIR)/selftest/scan_sim.log)
	grep '^SCAN FAIL chain' $(OWN_DIR)/selftest/scan_sim.log
	sed -z 's/\(spare_00_0 ([^;]*\.CLK(\)[^()]*/\1clk/' $(OWN_DIR)/final.v > $(OWN_DIR)/selftest/clocked_spare.v
	! cmp -s $(OWN_DIR)/final.v $(OWN_DIR)/selftest/clocked_spare.v
	! $(SCAN_TRACE) --netlist $(OWN_DIR)/selftest/clocked_spare.v --plusargs $(OWN_DIR)/selftest/clocked_spare.args \
	  > $(OWN_DIR)/selftest/clocked_spare.log
	grep '^FAULT spare flop spare_00_0 is clocked by clk' $(OWN_DIR)/selftest/clocked_spare.log

# FOUR-STATE OUTPUTS
XCHECK_SOURCES = $(MACRO_MODELS) $(SRC)tests/xcheck_tb.sv $(SRC)tests/tap_tasks.svh

$(OWN_DIR)/xcheck_rtl.log: $(OWN_RTL_FILES) $(XCHECK_SOURCES) $(GATE_MODEL_LIST)
	@mkdir -p $(dir $@)
	$(call own_simulation,xcheck_tb,$(KIT_CELLS) $(OWN_RTL_FILES) $(filter-out %.svh,$(XCHECK_SOURCES)),$@.run) \
	  || (tail -20 $@.run; exit 1)
	@grep -q '^XCHECK PASS$$' $@.run || (tail -20 $@.run; exit 1)
	@mv $@.run $@

$(OWN_DIR)/xcheck_netlist.log: $(OWN_DIR)/final.v $(GATE_MODEL_LIST) $(XCHECK_SOURCES)
	$(call own_simulation,xcheck_tb,-f $(GATE_MODEL_LIST) $< $(filter-out %.svh,$(XCHECK_SOURCES)),$@.run) \
	  || (tail -20 $@.run; exit 1)
	@grep -q '^XCHECK PASS$$' $@.run || (tail -20 $@.run; exit 1)
	@mv $@.run $@

xcheck: $(OWN_DIR)/xcheck_rtl.log $(OWN_DIR)/xcheck_netlist.log
	@grep -H 'cycles after reset' $^

# The buffer that drives m_val_tlast loses its input.
xcheck-selftest: $(OWN_DIR)/final.v $(GATE_MODEL_LIST) $(XCHECK_SOURCES)
	@mkdir -p $(OWN_DIR)/selftest
	$(PYTHON) checks/damage_netlist.py --float-output m_val_tlast $< $(OWN_DIR)/selftest/floating_tlast.v
	! $(call own_simulation,xcheck_tb,-f $(GATE_MODEL_LIST) $(OWN_DIR)/selftest/floating_tlast.v \
	  $(filter-out %.svh,$(XCHECK_SOURCES)),$(OWN_DIR)/selftest/xcheck.log)
	grep '^XCHECK FAIL m_val_tlast unknown' $(OWN_DIR)/selftest/xcheck.log
	perl -0p -e 'my ($$net) = /g_revision\[0\]\.u_revision\.g_\w+\.u_tie\s+\(\s*\.[HL]\(([^()]+)\)/ or die "no revision tie\n";' \
	  -e 's/(g_revision\[0\]\.u_revision\.g_\w+\.u_tie\s+\(\s*\.[HL]\()[^()]+/$$1/ or die "no revision tie\n";' \
	  -e 's/(g_revision\[0\]\.u_revision\.g_\w+\.u_spare_tie\s+\(\s*\.[HL]\()[^()]*/$$1$$net/ or die "no unused tie\n";' \
	  $(OWN_DIR)/final.v > $(OWN_DIR)/selftest/revision_moved.v
	! $(call own_simulation,xcheck_tb,-f $(GATE_MODEL_LIST) $(OWN_DIR)/selftest/revision_moved.v \
	  $(filter-out %.svh,$(XCHECK_SOURCES)),$(OWN_DIR)/selftest/xcheck_revision.log)
	grep '^XCHECK FAIL IDCODE 2bafa001, expected 3bafa001' $(OWN_DIR)/selftest/xcheck_revision.log

# BIST SELECT
# The testbench runs on the RTL with its select checkers bound into every SRAM wrapper and the BIST
# engine, which the sign-off's bench can't reach.
BENCH_SOURCES = $(MACRO_MODELS) $(SRC)model/bafa_model_pkg.sv $(SRC)tb/bafa_rld_tb.sv $(SRC)tests/bist_select_binds.sv
BIST_SELECT_TESTS := bist reset tap_edges idle_abort

$(OWN_DIR)/bist_select_%.log: $(OWN_RTL_FILES) $(BENCH_SOURCES)
	@mkdir -p $(dir $@)
	$(call own_simulation,bafa_rld_tb,$(KIT_CELLS) $(OWN_RTL_FILES) $(BENCH_SOURCES) +test=$*,$@.run) \
	  || (tail -20 $@.run; exit 1)
	@grep -q '^BENCH PASS$$' $@.run || (tail -20 $@.run; exit 1)
	@grep -q '^bist select: 10 wrappers each saw' $@.run || (tail -20 $@.run; exit 1)
	@mv $@.run $@

bist-select: $(foreach test,$(BIST_SELECT_TESTS),$(OWN_DIR)/bist_select_$(test).log)
	@grep -H '^bist select' $^

# The 128x64 wrapper's macro enable ignores the BIST enable.
bist-select-selftest: $(OWN_RTL_FILES) $(BENCH_SOURCES)
	@mkdir -p $(OWN_DIR)/selftest
	sed 's/access_bist <= bist_ce & bist_enable;/access_bist <= 1'"'"'b1 \& bist_enable;/' $(SRC)rtl/sram_128x64.sv \
	  > $(OWN_DIR)/selftest/sram_128x64.sv
	! cmp -s $(SRC)rtl/sram_128x64.sv $(OWN_DIR)/selftest/sram_128x64.sv
	! $(call own_simulation,bafa_rld_tb,$(KIT_CELLS) $(subst $(SRC)rtl/sram_128x64.sv,$(OWN_DIR)/selftest/sram_128x64.sv,$(OWN_RTL_FILES)) \
	  $(BENCH_SOURCES) +test=reset,$(OWN_DIR)/selftest/bist_select.log)
	grep 'BENCH FAIL reset: .*u_fifo_.*macro ce 1 we 1 in the cycle after the BIST select rose' $(OWN_DIR)/selftest/bist_select.log

# MEMORY BIST
# The project's macro models are renamed with a _core suffix at run time, under test-only models
# that can hold one read bit stuck.
CORE_MODELS := $(patsubst $(SRC)tb/models/%.sv,$(OWN_DIR)/models/%_core.sv,$(MACRO_MODELS))
BIST_SOURCES = $(CORE_MODELS) $(SRC)tests/stuck_bit_models.sv $(SRC)tests/bist_sim_tb.sv

$(OWN_DIR)/models/%_core.sv: $(SRC)tb/models/%.sv
	@mkdir -p $(dir $@)
	sed 's/^module $* (/module $*_core (/' $< > $@

# The macro numbers are part of the log names, so that another choice runs again.
BIST_LOGS := $(OWN_DIR)/bist_pass_invert$(BIST_INVERT_MACRO).log \
  $(OWN_DIR)/bist_stuck$(BIST_STUCK_MACRO)_bit$(BIST_STUCK_BIT).log

$(word 1,$(BIST_LOGS)): $(OWN_DIR)/final.v $(BIST_SOURCES) $(SRC)tests/tap_tasks.svh $(GATE_MODEL_LIST)
	$(call own_simulation,bist_sim_tb,-f $(GATE_MODEL_LIST) $(BIST_SOURCES) $< +invert_macro=$(BIST_INVERT_MACRO),$@.run) \
	  || (tail -20 $@.run; exit 1)
	@grep -q '^BIST PASS$$' $@.run || (tail -20 $@.run; exit 1)
	@mv $@.run $@

$(word 2,$(BIST_LOGS)): $(OWN_DIR)/final.v $(BIST_SOURCES) $(SRC)tests/tap_tasks.svh $(GATE_MODEL_LIST)
	$(call own_simulation,bist_sim_tb,-f $(GATE_MODEL_LIST) $(BIST_SOURCES) $< +stuck_macro=$(BIST_STUCK_MACRO) \
	  +stuck_bit=$(BIST_STUCK_BIT) +expect_fail_macro=$(BIST_STUCK_MACRO),$@.run) || (tail -20 $@.run; exit 1)
	@grep -q '^BIST PASS$$' $@.run || (tail -20 $@.run; exit 1)
	@mv $@.run $@

bist-sim: $(BIST_LOGS)
	@grep -h 'MBIST_STATUS\|stuck at' $^

# A stuck bit that the testbench is not told of must fail the run.
bist-sim-selftest: $(OWN_DIR)/final.v $(BIST_SOURCES) $(SRC)tests/tap_tasks.svh $(GATE_MODEL_LIST)
	@mkdir -p $(OWN_DIR)/selftest
	! $(call own_simulation,bist_sim_tb,-f $(GATE_MODEL_LIST) $(BIST_SOURCES) $< +stuck_macro=$(BIST_STUCK_MACRO) \
	  +stuck_bit=$(BIST_STUCK_BIT),$(OWN_DIR)/selftest/bist.log)
	grep '^BIST FAIL all ten macros' $(OWN_DIR)/selftest/bist.log

# FIGURES
# The floorplan and the final layout are read in sessions of their own.
FIGURES_INPUTS := $(FINAL_DIR)/floorplan.odb $(FINAL_DIR)/fill.odb $(FINAL_DIR)/bumps.csv $(FINAL_DIR)/fill.spef checks/figures.tcl checks/spare_distance.py checks/power_classes.py checks/hold_cells.py flow/settings.tcl $(LAYOUT_SETTINGS)
SPARE_CHECK = $(PYTHON) checks/spare_distance.py --settings flow/settings.tcl \
  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --models $(KIT_CELLS)

figures: $(FIGURES_INPUTS)
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/figures.txt
	@status=0; \
	for stage in floorplan final; do \
	  $(call own_layout_run,checks/figures.tcl,$(OWN_DIR)/figures_$$stage.log,FIGURES_STAGE=$$stage) \
	    || { status=1; tail -5 $(OWN_DIR)/figures_$$stage.log; }; \
	  grep -h '^FIGURE\|^MISS' $(OWN_DIR)/figures_$$stage.log | tee -a $(OWN_DIR)/figures.txt; \
	done; \
	$(SPARE_CHECK) --def $(FINAL_DIR)/fill.def > $(OWN_DIR)/spares.log 2>&1 || { status=1; tail -5 $(OWN_DIR)/spares.log; }; \
	grep -h '^FIGURE\|^MISS' $(OWN_DIR)/spares.log | tee -a $(OWN_DIR)/figures.txt; \
	$(foreach run,$(SIGNOFF_RUNS),\
	  $(call power_classes,$(run),$(OWN_DIR)/power_$(run).txt) || { status=1; tail -3 $(OWN_DIR)/power_$(run).txt; }; \
	  grep -h '^FIGURE\|^MISS' $(OWN_DIR)/power_$(run).txt | tee -a $(OWN_DIR)/figures.txt;) \
	exit $$status

# POWER BY CLASS
# The standard cells' power at the workload by class of cell, from each sign-off run's per-instance
# table, with the clock tree by level and master, and the hold cells that the flow added, each
# bounded by the layout's limit. $(1) is the run, $(2) the report; further arguments are appended.
STAGE_DEFS = $(addprefix $(FINAL_DIR)/,detail.def cts.def route.def eco.def fill.def)
power_classes = $(PYTHON) checks/power_classes.py --def $(FINAL_DIR)/fill.def --signoff $(SIGNOFF_DIR)/$(SIGNOFF_OUT_$(1)) \
  --name $(1) --tree --stage-defs $(STAGE_DEFS) --max-hold-cells $(HOLD_CELL_LIMIT) \
  --max-cell-power-mw $(CELL_POWER_LIMIT_MW_$(1)) $(3) > $(2) 2>&1

# The spare check loses the group whose absence takes a cell furthest past its bound, and in
# another copy a group gets a member of the wrong master.
.PHONY: spares-selftest
spares-selftest: $(FINAL_DIR)/fill.odb checks/spare_distance.py flow/settings.tcl
	@mkdir -p $(OWN_DIR)/selftest
	$(SPARE_CHECK) --def $(FINAL_DIR)/fill.def --self-test $(OWN_DIR)/selftest/spares > $(OWN_DIR)/selftest/spares.log 2>&1 \
	  || (cat $(OWN_DIR)/selftest/spares.log; exit 1)
	grep '^SPARES SELFTEST PASS the check fails without spare group' $(OWN_DIR)/selftest/spares.log
	grep '^SPARES SELFTEST PASS the check fails with spare_' $(OWN_DIR)/selftest/spares.log

# The bump list loses its VSS lines. The power classes pass under wide bounds and miss both bounds
# under their figures, and a power table without its hold cells' rows cannot be read.
DAMAGED_BUMPS := $(OWN_DIR)/selftest/bumps_without_vss.csv
POWER_TEST_DIR := $(OWN_DIR)/selftest/power_signoff

figures-selftest: $(FIGURES_INPUTS) spares-selftest
	@mkdir -p $(OWN_DIR)/selftest
	grep -v '^VSS,' $(FINAL_DIR)/bumps.csv > $(DAMAGED_BUMPS)
	! $(call own_layout_run,checks/figures.tcl,$(OWN_DIR)/selftest/figures.log,FIGURES_STAGE=final BUMPS=$(DAMAGED_BUMPS))
	grep '^MISS no bump feeds VSS' $(OWN_DIR)/selftest/figures.log
	! $(call own_layout_run,checks/figures.tcl,$(OWN_DIR)/selftest/figures_port.log,FIGURES_STAGE=final \
	  DAMAGE_PORT_CLOCK='u_chunk_in.skid_keep[0]$$_DFF_P_/CLK')
	grep '^MISS port register u_chunk_in.skid_keep\[0\]' $(OWN_DIR)/selftest/figures_port.log
	$(call power_classes,$(firstword $(SIGNOFF_RUNS)),$(OWN_DIR)/selftest/power_intact.txt,--max-hold-cells 100000 --max-cell-power-mw 1000)
	! $(call power_classes,$(firstword $(SIGNOFF_RUNS)),$(OWN_DIR)/selftest/power_bounds.txt,--max-hold-cells 100 --max-cell-power-mw 1.0)
	grep '^MISS the flow added [0-9]* hold cells, over 100' $(OWN_DIR)/selftest/power_bounds.txt
	grep '^MISS standard-cell power at $(firstword $(SIGNOFF_RUNS)) is [0-9.]* mW, over 1.000 mW' $(OWN_DIR)/selftest/power_bounds.txt
	mkdir -p $(POWER_TEST_DIR)/power && cp $(SIGNOFF_DIR)/$(SIGNOFF_OUT_$(firstword $(SIGNOFF_RUNS)))/report.json $(POWER_TEST_DIR)/
	awk '!/^hold/' $(SIGNOFF_DIR)/$(SIGNOFF_OUT_$(firstword $(SIGNOFF_RUNS)))/power/instances.tsv > $(POWER_TEST_DIR)/power/instances.tsv
	! $(PYTHON) checks/power_classes.py --def $(FINAL_DIR)/fill.def --signoff $(POWER_TEST_DIR) \
	  > $(OWN_DIR)/selftest/power_rows.txt 2>&1
	grep '^POWER CLASSES FAIL [0-9]* instances of .* are not in the power table' $(OWN_DIR)/selftest/power_rows.txt

# ECO ROUND
# Run again on the database that it wrote, the round must find nothing to repair and change
# nothing. On a copy whose chunk registers lost their hold cells it must repair only those misses,
# with a few cells and nets.
ECO_CHECK_DIR := $(OWN_DIR)/eco
ECO_RUN = FLOW_DIR=$(ECO_CHECK_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

eco-noop: $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.spef $(FLOW_DIR)/eco_references.txt
	@mkdir -p $(ECO_CHECK_DIR)
	cp $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.spef $(FLOW_DIR)/eco_references.txt $(ECO_CHECK_DIR)/
	$(ECO_RUN) ECO_INPUT=eco ECO_OUTPUT=eco_again $(LAYOUT) -threads $(THREADS) -no_splash -exit flow/eco.tcl \
	  > $(ECO_CHECK_DIR)/eco_again.log 2>&1
	cat $(ECO_CHECK_DIR)/eco_again_changes.rpt
	grep -qx 'cells added 0, resized 0, removed 0' $(ECO_CHECK_DIR)/eco_again_changes.rpt
	grep -qx 'nets routed again 0' $(ECO_CHECK_DIR)/eco_again_changes.rpt

eco-noop-selftest: $(FLOW_DIR)/eco.odb
	@mkdir -p $(ECO_CHECK_DIR)
	cp $(FLOW_DIR)/eco.odb $(ECO_CHECK_DIR)/eco.odb
	$(ECO_RUN) $(LAYOUT) -threads $(THREADS) -no_splash -exit flow/eco_damage.tcl > $(ECO_CHECK_DIR)/eco_damage.log 2>&1
	$(call extract_run,$(ECO_CHECK_DIR),eco_damaged)
	$(call references_run,$(ECO_CHECK_DIR),eco_damaged)
	$(ECO_RUN) ECO_INPUT=eco_damaged ECO_OUTPUT=eco_repaired $(LAYOUT) -threads $(THREADS) -no_splash -exit flow/eco.tcl \
	  > $(ECO_CHECK_DIR)/eco_repaired.log 2>&1
	cat $(ECO_CHECK_DIR)/eco_repaired_changes.rpt
	! grep -qx 'cells added 0, resized 0, removed 0' $(ECO_CHECK_DIR)/eco_repaired_changes.rpt
	awk '/^nets routed again/ { exit !($$4 > 0 && $$4 <= 50) }' $(ECO_CHECK_DIR)/eco_repaired_changes.rpt

# GRADE
# The reports below time the layout at one grade's clk period: the main layout's at the 1.2 GHz grade
# unless CLK_PERIOD_PS names the other (1000), the compact derivative's at 1.0 GHz.
CLK_PERIOD_PS ?= $(LAYOUT_PERIOD_PS)

# WORST PATHS
# The ten worst setup and hold paths of each mode on the filled layout, with the units that each
# passes and the distance that it covers, in a session a mode.
PATH_MODES := func shift mbist

paths: $(FINAL_DIR)/fill.odb $(FINAL_DIR)/fill.spef checks/worst_paths.tcl
	@mkdir -p $(OWN_DIR)
	@for mode in $(PATH_MODES); do \
	  $(call own_layout_run,checks/worst_paths.tcl,$(OWN_DIR)/paths_$$mode.log,MODE=$$mode CLK_PERIOD_PS=$(CLK_PERIOD_PS) \
	    REPORT=$(OWN_DIR)/paths_$$mode.rpt) \
	    || { tail -5 $(OWN_DIR)/paths_$$mode.log; exit 1; }; \
	done

# PATH CLASSES
# The worst setup path at SS of each tight class of the timing plan, at any stage of the flow, for
# judging a layout before it is routed. Stages before the tree have ideal clocks, and only the
# filled layout is read with its extracted wires.
CLASS_STAGE ?= fill

.PHONY: path-classes
path-classes: $(FLOW_DIR)/$(CLASS_STAGE).odb $(if $(filter fill,$(CLASS_STAGE)),$(FINAL_DIR)/fill.spef) checks/path_classes.tcl
	@mkdir -p $(OWN_DIR)
	$(call own_layout_run,checks/path_classes.tcl,$(OWN_DIR)/classes_$(CLASS_STAGE).log,STAGE=$(CLASS_STAGE) \
	  CLK_PERIOD_PS=$(CLK_PERIOD_PS) REPORT=$(OWN_DIR)/classes_$(CLASS_STAGE).txt \
	  SPEF=$(if $(filter fill,$(CLASS_STAGE)),$(FINAL_DIR)/fill.spef)) || (tail -5 $(OWN_DIR)/classes_$(CLASS_STAGE).log; exit 1)
	@! grep '^MISS' $(OWN_DIR)/classes_$(CLASS_STAGE).log
	@cat $(OWN_DIR)/classes_$(CLASS_STAGE).txt

# SRAM HOLD
# Hold slack at every SRAM input pin of the filled layout, in a session a mode and corner, with the
# pins counted under each corner's margin for the typical-only SRAM views, and at SS each macro's
# worst input setup slack by class.
SRAM_HOLD_MODES := func mbist
SRAM_HOLD_MARGINS := SS:45 FF:20
SRAM_HOLD_INPUTS := $(FINAL_DIR)/fill.odb $(FINAL_DIR)/fill.spef checks/sram_hold.tcl

.PHONY: sram-hold sram-hold-selftest
sram-hold: $(SRAM_HOLD_INPUTS)
	@mkdir -p $(OWN_DIR)
	@for mode in $(SRAM_HOLD_MODES); do \
	  for pair in $(SRAM_HOLD_MARGINS); do \
	    corner=$${pair%%:*}; \
	    log=$(OWN_DIR)/sram_hold_$${mode}_$$corner.log; \
	    $(call own_layout_run,checks/sram_hold.tcl,$$log,MODE=$$mode CORNER=$$corner HOLD_MARGIN=$${pair#*:} CLK_PERIOD_PS=$(CLK_PERIOD_PS) \
	      REPORT=$(OWN_DIR)/sram_hold_$${mode}_$$corner.rpt) || { tail -5 $$log; exit 1; }; \
	    grep -h "^$$mode $$corner " $$log; \
	  done; \
	done

# The worst pin of run R10 loses its net, so no hold path reaches it.
sram-hold-selftest: $(SRAM_HOLD_INPUTS)
	@mkdir -p $(OWN_DIR)/selftest
	! $(call own_layout_run,checks/sram_hold.tcl,$(OWN_DIR)/selftest/sram_hold.log,MODE=func CORNER=FF HOLD_MARGIN=20 CLK_PERIOD_PS=$(CLK_PERIOD_PS) \
	  REPORT=$(OWN_DIR)/selftest/sram_hold.rpt DAMAGE_SRAM_PIN='u_run_index.g_page[1].u_page.u_macro/wd_in[62]')
	grep 'no hold path to 1 SRAM pins' $(OWN_DIR)/selftest/sram_hold.log

# HOLD CORRELATION
# The flow's hold slack on the filled layout at FF and SS against the sign-off's at the grade that
# the layout is built at, on the ten worst endpoints of each corner and the ten worst behind input
# ports. Every gap must be 1 ps or less. The SRAM inputs are left out, because the flow repairs them
# to a margin of its own.
HOLD_CORRELATION_SIGNOFF ?= $(SIGNOFF_DIR)/$(LAYOUT_SIGNOFF_RUN)
HOLD_CORRELATION = $(PYTHON) checks/hold_correlation.py --flow-dir $(FLOW_DIR) --stage fill \
  --signoff-dir $(HOLD_CORRELATION_SIGNOFF)

.PHONY: hold-correlation hold-correlation-selftest
hold-correlation: $(FLOW_DIR)/fill_timing.rpt checks/hold_correlation.py
	@mkdir -p $(OWN_DIR)
	$(HOLD_CORRELATION) > $(OWN_DIR)/hold_correlation.txt; status=$$?; cat $(OWN_DIR)/hold_correlation.txt; exit $$status

hold-correlation-selftest: $(FLOW_DIR)/fill_timing.rpt checks/hold_correlation.py
	$(HOLD_CORRELATION) --self-test $(OWN_DIR)/selftest/hold_correlation

# HOLD CELLS
# The hold cells that each stage added, by the kind of endpoint that they delay, with their area.
hold-cells: $(FLOW_DIR)/eco.odb checks/hold_cells.py
	@mkdir -p $(OWN_DIR)
	$(PYTHON) checks/hold_cells.py --flow-dir $(FLOW_DIR) --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  detail cts route eco | tee $(OWN_DIR)/hold_cells.txt

# DROP MAPS
# One picture a rail from the voltages that the full sign-off run's drop analysis wrote, for the
# run records. RUN names the run on the pictures. The maps and bump currents are those of the
# 1.2 GHz grade, whose workload draws the most, unless SIGNOFF_FULL names the other run, and the
# compact derivative's those of the phase that BUMP_PHASE names, the even one by default.
BUMP_PHASE ?= even
SIGNOFF_FULL ?= $(SIGNOFF_DIR)/$(PHASE_SIGNOFF_RUN)
RUN ?= latest

ir-maps: $(SIGNOFF_FULL)/report.json checks/ir_map.py
	@for rail in VDD VSS; do \
	  $(PYTHON) checks/ir_map.py --voltages $(SIGNOFF_FULL)/ir/$$rail.voltage.csv --report $(SIGNOFF_FULL)/report.json \
	    --rail $$rail --run $(RUN) --def $(FINAL_DIR)/fill.def $(addprefix --region ,$(LAYOUT_REGIONS)) --png $(IR_MAP_STEM)_$$(echo $$rail | tr A-Z a-z).png || exit 1; \
	done
	$(MAKE) --no-print-directory bump-current

# BUMP CURRENTS
# The current that each bump feeds into the grid, summed from the segment currents of the full
# sign-off run's drop analysis, with the largest bump of each rail, for the integration notes.
BUMP_CURRENT = $(PYTHON) checks/bump_current.py --bumps $(FINAL_DIR)/bumps_$(BUMP_PHASE).csv --def $(FINAL_DIR)/pdn.def \
  --report $(SIGNOFF_FULL)/report.json --run $(RUN)
BUMP_CURRENT_STEM = runs/$(shell echo $(RUN) | tr A-Z a-z)_bump_current

.PHONY: bump-current bump-current-selftest
bump-current: $(SIGNOFF_FULL)/report.json checks/bump_current.py
	$(BUMP_CURRENT) --vdd-currents $(SIGNOFF_FULL)/ir/VDD.current.csv --vss-currents $(SIGNOFF_FULL)/ir/VSS.current.csv \
	  --csv $(BUMP_CURRENT_STEM).csv --table $(BUMP_CURRENT_STEM).txt

# One copy of the VDD currents loses every segment under the landing of the corner bump at
# (22.5, 22.5) um, and another is cut short in the middle of a line.
BUMP_TEST_DIR := $(OWN_DIR)/selftest/bump_current

bump-current-selftest: $(SIGNOFF_FULL)/report.json checks/bump_current.py
	@mkdir -p $(BUMP_TEST_DIR)
	awk -F, '!($$1 == "M9" && $$2 > 12.5 && $$2 < 32.5 && $$3 > 12.5 && $$3 < 32.5) && \
	  !($$4 == "M9" && $$5 > 12.5 && $$5 < 32.5 && $$6 > 12.5 && $$6 < 32.5)' \
	  $(SIGNOFF_FULL)/ir/VDD.current.csv > $(BUMP_TEST_DIR)/vdd_without_bump.csv
	! $(BUMP_CURRENT) --vdd-currents $(BUMP_TEST_DIR)/vdd_without_bump.csv --vss-currents $(SIGNOFF_FULL)/ir/VSS.current.csv \
	  --csv $(BUMP_TEST_DIR)/without_bump.csv --table $(BUMP_TEST_DIR)/without_bump.txt > $(BUMP_TEST_DIR)/without_bump.log
	grep '^FAIL feed point .* of the VDD bump at row 0, column 0 has no segment' $(BUMP_TEST_DIR)/without_bump.log
	grep '^FAIL the VDD bumps feed' $(BUMP_TEST_DIR)/without_bump.log
	head -c 20000000 $(SIGNOFF_FULL)/ir/VDD.current.csv > $(BUMP_TEST_DIR)/vdd_cut.csv
	! $(BUMP_CURRENT) --vdd-currents $(BUMP_TEST_DIR)/vdd_cut.csv --vss-currents $(SIGNOFF_FULL)/ir/VSS.current.csv \
	  --csv $(BUMP_TEST_DIR)/cut.csv --table $(BUMP_TEST_DIR)/cut.txt > $(BUMP_TEST_DIR)/cut.log
	grep '^FAIL line .* has no line end' $(BUMP_TEST_DIR)/cut.log

include status.mk
