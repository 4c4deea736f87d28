# REVISION 2 LAYOUT
# The ECO layout of revision 2 held to the release 1.1 layout that it starts from: the masks that a
# metal-only change keeps, and the spare cells that it leaves.
REV2_LAYOUT_DIR := $(BUILD_DIR)/rev2/flow
REV2_REPORT_DIR := $(BUILD_DIR)/rev2

# MASKS
# The change may rewire M1 to M4 and the vias between them. Every layer from V4 up is held, and so
# is every base layer, which only the cells carry. Layer names are the kit's, from its KLayout
# layer properties and, for the die area, its technology file.
KIT_LAYER_NAMES := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
REV2_HELD_LAYERS := M5 M6 M7 M8 M9 V4 V5 V6 V7 V8
REV2_BASE_LAYERS := well fin Gate Dummy GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT SRAMVT
REV2_OLD_GDS := $(FLOW_DIR)/bafa_rld.gds
REV2_NEW_GDS := $(REV2_LAYOUT_DIR)/bafa_rld.gds
MASK_CHANGES = $(PYTHON) checks/mask_changes.py compare --layer-names $(KIT_LAYER_NAMES) \
  --held $(REV2_HELD_LAYERS) $(REV2_BASE_LAYERS)

.PHONY: rev2-masks rev2-masks-selftest rev2-spares rev2-spares-selftest
rev2-masks: $(REV2_OLD_GDS) $(REV2_NEW_GDS) checks/mask_changes.py
	$(MASK_CHANGES) --old $(REV2_OLD_GDS) --new $(REV2_NEW_GDS) --report $(REV2_REPORT_DIR)/masks.txt

# The comparison must fail on a copy of the new GDS with one box added on M6 (60/0), on one with a
# box on a layer that the kit does not name, and on a file cut short. The copies are removed after.
MASK_TEST_DIR := $(REV2_REPORT_DIR)/masks_selftest

rev2-masks-selftest: $(REV2_OLD_GDS) $(REV2_NEW_GDS) checks/mask_changes.py
	@mkdir -p $(MASK_TEST_DIR)
	$(PYTHON) checks/mask_changes.py add-shape --layer 60/0 $(REV2_NEW_GDS) $(MASK_TEST_DIR)/m6_added.gds
	! $(MASK_CHANGES) --old $(REV2_OLD_GDS) --new $(MASK_TEST_DIR)/m6_added.gds --report $(MASK_TEST_DIR)/m6_added.txt \
	  > /dev/null
	grep '^FAIL held layer M6 changed: M6 drawing (60/0) has 0 shapes only in the old file and 1 only in the new' \
	  $(MASK_TEST_DIR)/m6_added.txt
	$(PYTHON) checks/mask_changes.py add-shape --layer 200/7 $(REV2_NEW_GDS) $(MASK_TEST_DIR)/unnamed.gds
	! $(MASK_CHANGES) --old $(REV2_OLD_GDS) --new $(MASK_TEST_DIR)/unnamed.gds --report $(MASK_TEST_DIR)/unnamed.txt \
	  > /dev/null
	grep '^FAIL layers 200/7 have no name' $(MASK_TEST_DIR)/unnamed.txt
	head -c 1000000 $(REV2_NEW_GDS) > $(MASK_TEST_DIR)/cut.gds
	! $(MASK_CHANGES) --old $(REV2_OLD_GDS) --new $(MASK_TEST_DIR)/cut.gds --report $(MASK_TEST_DIR)/cut.txt > /dev/null
	grep "^FAIL can't read $(MASK_TEST_DIR)/cut.gds" $(MASK_TEST_DIR)/cut.txt
	rm $(MASK_TEST_DIR)/m6_added.gds $(MASK_TEST_DIR)/unnamed.gds $(MASK_TEST_DIR)/cut.gds

# SPARE CELLS
# The groups that the change used, the cells that now reach further to a full group, and the reach
# left, by the rule of the release. The figures go to the report, the cells to its log.
REV2_SPARES := $(REV2_REPORT_DIR)/spares.txt

rev2-spares: $(REV2_LAYOUT_DIR)/fill.odb checks/spare_distance.py flow/settings.tcl
	@mkdir -p $(REV2_REPORT_DIR)
	@status=0; \
	$(SPARE_CHECK) --def $(REV2_LAYOUT_DIR)/fill.def > $(REV2_SPARES:.txt=.log) 2>&1 || status=1; \
	grep -v '^REGROUPED' $(REV2_SPARES:.txt=.log) | tee $(REV2_SPARES); \
	echo "$$(grep -c '^REGROUPED' $(REV2_SPARES:.txt=.log)) cells regrouped, listed in $(REV2_SPARES:.txt=.log)"; \
	exit $$status

# The self-test of the release on the ECO layout, which also uses the group that is the only cover
# of the cell furthest past its bound without it.
SPARE_TEST_DIR := $(REV2_REPORT_DIR)/spares_selftest

rev2-spares-selftest: $(REV2_LAYOUT_DIR)/fill.odb checks/spare_distance.py flow/settings.tcl
	@mkdir -p $(SPARE_TEST_DIR)
	$(SPARE_CHECK) --def $(REV2_LAYOUT_DIR)/fill.def --self-test $(SPARE_TEST_DIR)/spares > $(SPARE_TEST_DIR)/spares.log 2>&1 \
	  || (cat $(SPARE_TEST_DIR)/spares.log; exit 1)
	grep '^SPARES SELFTEST PASS the check fails without spare group' $(SPARE_TEST_DIR)/spares.log
	grep '^SPARES SELFTEST PASS the check fails with spare_' $(SPARE_TEST_DIR)/spares.log
	grep '^SPARES SELFTEST PASS the check fails when spare group .* is used' $(SPARE_TEST_DIR)/spares.log
	rm -f $(SPARE_TEST_DIR)/spares.*.def
