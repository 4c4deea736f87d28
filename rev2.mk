# REVISION 2
# A metal-only change on the release 1.1 layout. The RTL, testbench and constraint changes stand as
# patches in eco/rev2, applied to a copy of the sources, and the ECO script starts from the filled
# database of release 1.1, which the stages above rebuild unchanged.
REV2_DIR := $(BUILD_DIR)/rev2
REV2_SRC := $(REV2_DIR)/src
REV2_PATCHES := $(sort $(wildcard eco/rev2/*.patch))
REV2_COPIED := rtl tb tests constraints model flow tools design.json

# PATCHED SOURCES
$(REV2_DIR)/src.sum: $(REV2_PATCHES) $(RTL_FILES) $(shell find $(filter-out design.json,$(REV2_COPIED)) -type f) design.json FORCE
	$(inputs_digest)

$(REV2_SRC)/design.json $(addprefix $(REV2_SRC)/,$(SDC_FILES) constraints/shift.sdc constraints/mbist.sdc) &: $(REV2_DIR)/src.sum eco/rev2/design.py
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cp -r $(REV2_COPIED) $(REV2_SRC)/
	for patch in $(REV2_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(REV2_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) eco/rev2/design.py --prefix $(REV2_SRC) $(REV2_SRC)/design.json $(REV2_DIR)/design.json
	touch $@

REV2_DESIGN := $(REV2_DIR)/design.json
REV2_RTL_FILES = $(addprefix $(REV2_SRC)/,$(RTL_FILES))

.PHONY: rev2-src rev2-synth
rev2-src: $(REV2_SRC)/design.json

# SYNTHESIS
# The patched RTL is synthesized with the release's own script and constraints, from inside the
# copy. Its netlist is the reference that the ECO netlist must equal.
REV2_SYNTH_DIR := $(REV2_DIR)/synth

$(REV2_SYNTH_DIR)/bafa_rld.v: $(REV2_SRC)/design.json
	@mkdir -p $(REV2_SYNTH_DIR)
	cd $(REV2_SRC) && $(SYNTHESIS) tools/synth.tcl $(abspath $(REV2_SYNTH_DIR)) $(RTL_FILES) \
	  > $(abspath $(REV2_SYNTH_DIR))/synth.log 2>&1 || (tail -20 $(REV2_SYNTH_DIR)/synth.log; exit 1)

rev2-synth: $(REV2_SYNTH_DIR)/bafa_rld.v

# ECO
# The script maps the changed registers onto a spare group, moves the version ties and routes the
# touched nets on M1 to M4. The wires that the router took off the held layers are put back, and
# the layout is then checked, extracted and traced. Its files take the names of the release flow's
# last stage, so that the own checks and the hand-off views read it as they read the release.
REV2_FLOW := $(REV2_DIR)/flow
REV2_REVISION := 2
REV2_HELD := M5 M6 M7 M8 M9 V4 V5 V6 V7 V8
REV2_LAYOUT := $(addprefix $(REV2_FLOW)/,fill.odb fill.def fill.spef fill.v scan_stitch.rpt scan_chains.txt)
REV2_COPIES := $(addprefix $(REV2_FLOW)/,floorplan.odb floorplan.def pdn.def bumps.csv)

$(REV2_FLOW)/eco.sum: $(FLOW_DIR)/fill.odb $(FLOW_DIR)/fill.def $(SYNTH_DIR)/bafa_rld.v eco/rev2/eco.tcl eco/rev2/held_wires.py \
  eco/rev2/finish.tcl $(REV2_SRC)/design.json $(REV2_SRC)/constraints/func.sdc $(SETTINGS) FORCE
	$(inputs_digest)

$(REV2_LAYOUT) &: $(REV2_FLOW)/eco.sum
	ECO_START=$(FLOW_DIR)/fill.odb ECO_SYNTH_NETLIST=$(SYNTH_DIR)/bafa_rld.v ECO_DIR=$(REV2_FLOW) ECO_REVISION=$(REV2_REVISION) FLOW_DIR=$(FLOW_DIR) \
	  $(LAYOUT) -threads $(THREADS) -no_splash -exit -log $(REV2_FLOW)/eco.log eco/rev2/eco.tcl > /dev/null \
	  || (tail -20 $(REV2_FLOW)/eco.log; exit 1)
	$(PYTHON) eco/rev2/held_wires.py --start $(FLOW_DIR)/fill.def --routed $(REV2_FLOW)/routed.def \
	  --held "$(REV2_HELD)" --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --out $(REV2_FLOW)/fill.def --report $(REV2_FLOW)/held_wires.rpt
	ECO_DIR=$(REV2_FLOW) ECO_SDC=$(REV2_SRC)/constraints/func.sdc FLOW_DIR=$(FLOW_DIR) \
	  $(LAYOUT) -threads $(THREADS) -no_splash -exit -log $(REV2_FLOW)/finish.log eco/rev2/finish.tcl > /dev/null \
	  || (tail -20 $(REV2_FLOW)/finish.log; exit 1)

$(REV2_COPIES) &: $(addprefix $(FLOW_DIR)/,floorplan.odb floorplan.def pdn.def bumps.csv)
	@mkdir -p $(REV2_FLOW)
	cp $^ $(REV2_FLOW)/

$(REV2_FLOW)/bafa_rld.gds: $(REV2_FLOW)/fill.def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def=$(REV2_FLOW)/fill.def -rd top=bafa_rld -rd out=$@ \
	  > $(REV2_FLOW)/gds.log 2>&1 || (tail -20 $(REV2_FLOW)/gds.log; exit 1)

.PHONY: rev2-eco
rev2-eco: $(REV2_LAYOUT) $(REV2_COPIES) $(REV2_FLOW)/bafa_rld.gds

# OWN CHECKS
# The release's own checks run on the ECO layout and the patched tests, with the status poll and the
# mask comparison added. The ECO round check belongs to the release flow alone.
REV2_OWN_DIR := $(REV2_DIR)/own
REV2_OWN_CHECKS := scan-sim xcheck bist-sim bist-select figures rev2-status rev2-mutants rev2-masks

.PHONY: rev2-own-checks
rev2-own-checks: rev2-eco
	$(MAKE) --no-print-directory own-checks FINAL_DIR=$(REV2_FLOW) OWN_DIR=$(REV2_OWN_DIR) SRC=$(REV2_SRC)/ \
	  OWN_CHECKS="$(REV2_OWN_CHECKS)"

# PICTURE
# The unit map of the ECO layout, for the README.
.PHONY: rev2-picture
rev2-picture: $(REV2_FLOW)/fill_units.png

$(REV2_FLOW)/fill_units.png: $(REV2_FLOW)/fill.def flow/unit_map.py
	$(PYTHON) flow/unit_map.py --def $(REV2_FLOW)/fill.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef --png $@
