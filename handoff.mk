# HAND-OFF VIEWS
# Every view that chip integration takes, built from a layout's final database and its GDS. Each
# layout gives the GDS, netlists, SPEF, LEF and scan chains once, and Liberty and SDC for each of its
# grades and modes at SS and FF. Both layouts hold the cell bafa_rld, and the chip places one or the
# other, so the files are named after the layout and the cell inside keeps its name.

# RELEASE
# The views belong to the layout that FINAL_DIR names, timed with the committed constraints.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_SDC_DIR := constraints
HANDOFF_NAME := $(LAYOUT_NAME)

# GRADES
# The constraints take the grade's clk period from CLK_PERIOD_PS. Grade 1g0 is the specification's
# 1.0 GHz (bafa_rld) and 1g2 the 1.2 GHz grade (bafa_rld_1g2). Shift runs clk at 10 ns at both.
HANDOFF_PERIOD_1g0 := 1000
HANDOFF_PERIOD_1g2 := 833

# LAYOUTS
# The main layout runs at both grades and keeps release 1.2's pins. The compact derivative runs at
# 1g0 alone and has pins of its own. Both are release 3.2's. The selftests damage the views
# of one grade, and the SDC selftest holds that grade's constraints to the other grade's period.
ifeq ($(LAYOUT_NAME),bafa_rld)
HANDOFF_RELEASE := 3.2
HANDOFF_GRADES := 1g0 1g2
HANDOFF_GOAL_PREFIX :=
HANDOFF_COMPARE_GOAL := handoff-lef-compare
HANDOFF_COMPARE := $(HANDOFF_DIR)/lef_compare.txt
HANDOFF_DAMAGED_GRADE := 1g2
HANDOFF_OTHER_GRADE := 1g0
else
HANDOFF_RELEASE := 3.2
HANDOFF_GRADES := 1g0
HANDOFF_GOAL_PREFIX := compact-
HANDOFF_COMPARE_GOAL := handoff-pin-table-check
HANDOFF_COMPARE := $(HANDOFF_DIR)/pin_table_check.txt
HANDOFF_DAMAGED_GRADE := 1g0
HANDOFF_OTHER_GRADE := 1g2
endif

HANDOFF_AT_SPEED_MODES := func mbist
HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS := ss ff
HANDOFF_VIEWS := $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(HANDOFF_CORNERS),$(grade)_$(mode)_$(corner))))

HANDOFF_GDS := $(HANDOFF_DIR)/$(HANDOFF_NAME).gds
HANDOFF_NETLIST := $(HANDOFF_DIR)/$(HANDOFF_NAME).v
HANDOFF_NETLISTS := $(HANDOFF_NETLIST) $(HANDOFF_DIR)/$(HANDOFF_NAME)_lvs.v
HANDOFF_SPEF := $(HANDOFF_DIR)/$(HANDOFF_NAME).spef
HANDOFF_LEF := $(HANDOFF_DIR)/$(HANDOFF_NAME).lef
HANDOFF_CHAINS := $(HANDOFF_DIR)/$(HANDOFF_NAME)_scan_chains.txt
HANDOFF_LIBERTY := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/$(HANDOFF_NAME)_$(view).lib)
HANDOFF_SDC := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/$(HANDOFF_NAME)_$(view).sdc)
HANDOFF_LEF_CHECK := $(HANDOFF_DIR)/lef_check.txt
HANDOFF_TIMING_CHECK := $(HANDOFF_DIR)/timing_check.txt

.PHONY: handoff handoff-gds handoff-netlist handoff-spef handoff-lef handoff-chains handoff-liberty \
  handoff-sdc handoff-lef-check handoff-timing-check handoff-lef-selftest handoff-timing-check-selftest \
  handoff-chains-selftest handoff-sdc-selftest handoff-selftest handoff-pin-table $(HANDOFF_COMPARE_GOAL) \
  $(HANDOFF_COMPARE_GOAL)-selftest
handoff: $(HANDOFF_DIR)/MANIFEST.csv
handoff-gds: $(HANDOFF_GDS)
handoff-netlist: $(HANDOFF_NETLISTS)
handoff-spef: $(HANDOFF_SPEF)
handoff-lef: $(HANDOFF_LEF)
handoff-chains: $(HANDOFF_CHAINS)
handoff-liberty: $(HANDOFF_LIBERTY)
handoff-sdc: $(HANDOFF_SDC)
handoff-lef-check: $(HANDOFF_LEF_CHECK)
handoff-timing-check: $(HANDOFF_TIMING_CHECK)
$(HANDOFF_COMPARE_GOAL): $(HANDOFF_COMPARE)
handoff-selftest: handoff-lef-selftest $(HANDOFF_COMPARE_GOAL)-selftest handoff-timing-check-selftest \
  handoff-chains-selftest handoff-sdc-selftest

# BOTH LAYOUTS
# The main layout's views come first, then the compact derivative's in its own build folder, with the
# same target.
ifeq ($(LAYOUT_NAME),bafa_rld)
handoff handoff-selftest:
	+$(COMPACT) $@
endif

# GDS
# The merged layout that the sign-off reads, with the SRAMs as the kit's abstracts.
$(HANDOFF_GDS): $(FINAL_DIR)/bafa_rld.gds
	@mkdir -p $(dir $@)
	cp $< $@

# PARASITICS
# The final layout's extraction, which equals the sign-off's.
$(HANDOFF_SPEF): $(FINAL_DIR)/fill.spef
	@mkdir -p $(dir $@)
	cp $< $@

# NETLISTS AND THE TOOL'S ABSTRACT
HANDOFF_LAYOUT_FILES := $(HANDOFF_NETLISTS) $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/spacings.txt

$(HANDOFF_LAYOUT_FILES) &: $(FINAL_DIR)/fill.odb flow/handoff_layout.tcl flow/platform.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(call own_layout_run,flow/handoff_layout.tcl,$(HANDOFF_WORK)/layout.log,HANDOFF_NETLISTS='$(HANDOFF_NETLISTS)' \
	  HANDOFF_WORK=$(HANDOFF_WORK)) || (tail -20 $(HANDOFF_WORK)/layout.log; exit 1)

# SCAN CHAINS
# The order of every chain from scan input to scan output, traced in the final layout and held to
# the lengths and end registers of the stitch report.
$(HANDOFF_CHAINS): $(FINAL_DIR)/fill.odb flow/handoff_chains.tcl flow/platform.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(call own_layout_run,flow/handoff_chains.tcl,$(HANDOFF_WORK)/chains.log,CHAIN_REPORT=$(FINAL_DIR)/scan_stitch.rpt \
	  CHAIN_FILE=$@) || (tail -20 $(HANDOFF_WORK)/chains.log; exit 1)
	@grep '^CHAINS' $(HANDOFF_WORK)/chains.log

# The trace must fail against a stitch report that gives chain 3 one register more.
HANDOFF_CHAINS_SELFTEST := $(HANDOFF_WORK)/chains_selftest

handoff-chains-selftest: $(FINAL_DIR)/fill.odb flow/handoff_chains.tcl flow/platform.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_CHAINS_SELFTEST)
	awk '/^scan_in\[3\] / { $$3 = $$3 + 1 } { print }' $(FINAL_DIR)/scan_stitch.rpt > $(HANDOFF_CHAINS_SELFTEST)/scan_stitch.rpt
	! cmp -s $(FINAL_DIR)/scan_stitch.rpt $(HANDOFF_CHAINS_SELFTEST)/scan_stitch.rpt
	! $(call own_layout_run,flow/handoff_chains.tcl,$(HANDOFF_CHAINS_SELFTEST)/chains.log, \
	  CHAIN_REPORT=$(HANDOFF_CHAINS_SELFTEST)/scan_stitch.rpt CHAIN_FILE=$(HANDOFF_CHAINS_SELFTEST)/scan_chains.txt)
	grep '^CHAINS FAIL chain 3 traces [0-9]* registers' $(HANDOFF_CHAINS_SELFTEST)/chains.log
	test ! -e $(HANDOFF_CHAINS_SELFTEST)/scan_chains.txt

# LEF ABSTRACT
$(HANDOFF_LEF): $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/spacings.txt flow/handoff_lef.py
	$(PYTHON) flow/handoff_lef.py write --abstract $< --def $(FINAL_DIR)/fill.def \
	  --spacings $(HANDOFF_WORK)/spacings.txt --out $@

# The abstract is read back into a fresh layout session and held to the layout, the netlist's ports,
# the pin sides and the bumps. $(1): LEF, $(2): folder for the read-back, $(3): report, $(4): bump lists.
handoff_lef_check = rm -f $(2)/lef_dump.txt; \
  $(call own_layout_run,flow/handoff_lef_check.tcl,$(2)/lef_read.log,ABSTRACT_LEF=$(1) ABSTRACT_DUMP=$(2)/lef_dump.txt) \
  || { tail -5 $(2)/lef_read.log; exit 1; }; \
  $(PYTHON) flow/handoff_check_lef.py --dump $(2)/lef_dump.txt --netlist $(HANDOFF_NETLIST) \
  --def $(FINAL_DIR)/fill.def --settings flow/settings.tcl --bumps $(4) --report $(3)

# BUMP PHASES
# Every phase's feed points must land on the straps of their own rail. The main layout has the even
# phase alone, as bumps.csv.
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest

ifeq ($(LAYOUT_NAME),bafa_rld)
HANDOFF_EVEN_BUMPS := $(FINAL_DIR)/bumps.csv
HANDOFF_BUMPS := $(HANDOFF_EVEN_BUMPS)
HANDOFF_BUMP_FILES := $(HANDOFF_BUMPS)
HANDOFF_RAILS_BUMPS := $(HANDOFF_SELFTEST)/rails/bumps.csv
HANDOFF_RAILS_FAULT := the VSS bump at row 0, column 0 has 15 of its 15 feed points off the M9 straps of VSS
else
HANDOFF_EVEN_BUMPS := $(FINAL_DIR)/bumps_even.csv
HANDOFF_BUMP_FILES := $(foreach phase,$(BUMP_PHASES),$(FINAL_DIR)/bumps_$(phase).csv)
HANDOFF_BUMPS := $(foreach phase,$(BUMP_PHASES),$(phase)=$(FINAL_DIR)/bumps_$(phase).csv)
HANDOFF_RAILS_BUMPS := even=$(HANDOFF_SELFTEST)/rails/bumps.csv odd=$(FINAL_DIR)/bumps_odd.csv
HANDOFF_RAILS_FAULT := the VSS bump of the even phase at row 0, column 0 has \([0-9]*\) of its \1 feed points off the M9 straps of VSS
endif
HANDOFF_LEF_CHECK_INPUTS := $(HANDOFF_NETLIST) $(HANDOFF_BUMP_FILES) flow/handoff_lef_check.tcl \
  flow/handoff_check_lef.py flow/check_layout.py flow/settings.tcl

$(HANDOFF_LEF_CHECK): $(HANDOFF_LEF) $(HANDOFF_LEF_CHECK_INPUTS)
	$(call handoff_lef_check,$<,$(HANDOFF_WORK),$@,$(HANDOFF_BUMPS))

# The check must fail on a copy with one pin moved onto its neighbour, one with a pin moved to the
# wrong edge, one that leaves M6 open, and on a bump plan with the rails swapped, in each phase.
handoff-lef-selftest: $(HANDOFF_LEF) $(HANDOFF_LEF_CHECK_INPUTS)
	@mkdir -p $(HANDOFF_SELFTEST)/overlap $(HANDOFF_SELFTEST)/edge $(HANDOFF_SELFTEST)/open $(HANDOFF_SELFTEST)/rails
	$(PYTHON) flow/handoff_lef.py move-pin --pin sel_valid --onto sel_ready $< $(HANDOFF_SELFTEST)/overlap/bafa_rld.lef
	! ($(call handoff_lef_check,$(HANDOFF_SELFTEST)/overlap/bafa_rld.lef,$(HANDOFF_SELFTEST)/overlap, \
	  $(HANDOFF_SELFTEST)/overlap.txt,$(HANDOFF_BUMPS)))
	grep '^LEF FAIL pins sel_ready and sel_valid overlap on M4' $(HANDOFF_SELFTEST)/overlap.txt
	sed '/^  PIN sel_valid$$/,/^  END sel_valid$$/ s/RECT .*/RECT  120.000 0.000 120.024 0.084 ;/' $< \
	  > $(HANDOFF_SELFTEST)/edge/bafa_rld.lef
	! ($(call handoff_lef_check,$(HANDOFF_SELFTEST)/edge/bafa_rld.lef,$(HANDOFF_SELFTEST)/edge,$(HANDOFF_SELFTEST)/edge.txt, \
	  $(HANDOFF_BUMPS)))
	grep '^LEF FAIL pin sel_valid .* is not on the west edge' $(HANDOFF_SELFTEST)/edge.txt
	sed '/^    LAYER M6 ;$$/,/^    LAYER M7 ;$$/{/LAYER M7/!d}' $< > $(HANDOFF_SELFTEST)/open/bafa_rld.lef
	! ($(call handoff_lef_check,$(HANDOFF_SELFTEST)/open/bafa_rld.lef,$(HANDOFF_SELFTEST)/open,$(HANDOFF_SELFTEST)/open.txt, \
	  $(HANDOFF_BUMPS)))
	grep '^LEF FAIL the obstructions on M6 leave part of the core open' $(HANDOFF_SELFTEST)/open.txt
	sed -e 's/^VDD,/swap,/' -e 's/^VSS,/VDD,/' -e 's/^swap,/VSS,/' $(HANDOFF_EVEN_BUMPS) > $(HANDOFF_SELFTEST)/rails/bumps.csv
	! ($(call handoff_lef_check,$<,$(HANDOFF_SELFTEST)/rails,$(HANDOFF_SELFTEST)/rails.txt,$(HANDOFF_RAILS_BUMPS)))
	grep '^LEF FAIL $(HANDOFF_RAILS_FAULT)' $(HANDOFF_SELFTEST)/rails.txt
ifneq ($(LAYOUT_NAME),bafa_rld)
	@mkdir -p $(HANDOFF_SELFTEST)/rails_odd
	sed -e 's/^VDD,/swap,/' -e 's/^VSS,/VDD,/' -e 's/^swap,/VSS,/' $(FINAL_DIR)/bumps_odd.csv \
	  > $(HANDOFF_SELFTEST)/rails_odd/bumps.csv
	! ($(call handoff_lef_check,$<,$(HANDOFF_SELFTEST)/rails_odd,$(HANDOFF_SELFTEST)/rails_odd.txt, \
	  even=$(FINAL_DIR)/bumps_even.csv odd=$(HANDOFF_SELFTEST)/rails_odd/bumps.csv))
	grep '^LEF FAIL the VDD bump of the odd phase at row 0, column 0 has \([0-9]*\) of its \1 feed points off the M9 straps of VDD' \
	  $(HANDOFF_SELFTEST)/rails_odd.txt
	! grep 'of the even phase' $(HANDOFF_SELFTEST)/rails_odd.txt
endif

# PIN TABLE
ifeq ($(LAYOUT_NAME),bafa_rld)
# Releases 2.0 to 3.2 replace release 1.2 in the chip as it stands, so the LEF must give the same size,
# signal pins (name, direction, layer, rectangle), pin order and supply pins as the pin table of
# 1.2's LEF. Release 1.2's supply pins are its M8 and M9 straps, and both layers are held.
HANDOFF_PIN_TABLE := tests/fixtures/bafa_rld_1.2_pins.txt
HANDOFF_PIN_LABEL := release 1.2
HANDOFF_BASE_RUN := run R15, the release run of release 1.2 (commit a36b3fe)
HANDOFF_PINS := $(HANDOFF_WORK)/lef_pins.txt
HANDOFF_PIN_ENTRY :=

# The committed table is written again from the LEF of run R15, whose build folder must be given.
handoff-pin-table:
	@test -f "$(HANDOFF_BASE_LEF)" || { echo "HANDOFF_BASE_LEF must name build/handoff/bafa_rld.lef of $(HANDOFF_BASE_RUN)"; exit 1; }
	$(PYTHON) flow/handoff_pin_table.py write --lef $(HANDOFF_BASE_LEF) \
	  --source "build/handoff/bafa_rld.lef of $(HANDOFF_BASE_RUN)" --out $(HANDOFF_PIN_TABLE)

$(HANDOFF_PINS): $(HANDOFF_LEF) flow/handoff_pin_table.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/handoff_pin_table.py write --lef $< --out $@
else
# The compact derivative placed its pins afresh in release 3.0, so its pin table ships with the views.
# A copy of that table is committed, later layouts place their pins from it, and the table of every
# later build of the LEF must equal it. make compact-handoff-pin-table writes the copy again, for a
# release that moves a pin.
HANDOFF_PIN_TABLE := doc/bafa_rld_compact_pins.txt
HANDOFF_PIN_LABEL := release 3.0
HANDOFF_PINS := $(HANDOFF_DIR)/$(HANDOFF_NAME)_pins.txt
HANDOFF_PIN_ENTRY := pins=$(HANDOFF_PINS)

.PHONY: handoff-pins
handoff-pins: $(HANDOFF_PINS)

$(HANDOFF_PINS): $(HANDOFF_LEF) flow/handoff_pin_table.py
	$(PYTHON) flow/handoff_pin_table.py write --lef $< --source "$(notdir $<) of release $(HANDOFF_RELEASE)" --out $@

# The copy is written only from a LEF that passes its check.
handoff-pin-table: $(HANDOFF_PINS) $(HANDOFF_LEF_CHECK)
	cp $< $(HANDOFF_PIN_TABLE)

$(HANDOFF_PIN_TABLE):
	@echo "LEF FAIL $@ is missing: run make compact-handoff-pin-table on the release's layout and commit the table"
	@exit 1
endif

# $(1): pin table of the new LEF, $(2): report.
handoff_lef_compare = $(PYTHON) flow/handoff_pin_table.py compare --reference $(HANDOFF_PIN_TABLE) \
  --label "$(HANDOFF_PIN_LABEL)" --new $(1) --report $(2)

# The report is written in the work folder first, so that it stays when the comparison fails.
$(HANDOFF_COMPARE): $(HANDOFF_PINS) $(HANDOFF_PIN_TABLE) flow/handoff_pin_table.py
	@rm -f $@
	$(call handoff_lef_compare,$<,$(HANDOFF_WORK)/$(notdir $@))
	cp $(HANDOFF_WORK)/$(notdir $@) $@

# The comparison must fail on a copy with one pin moved onto its neighbour, one with two pins
# swapped in the file and nothing else changed, and one whose supply pins keep their M9 straps alone.
# The table must not be written from a LEF with a shape that it can't read.
HANDOFF_COMPARE_SELFTEST := $(HANDOFF_WORK)/compare_selftest

$(HANDOFF_COMPARE_GOAL)-selftest: $(HANDOFF_LEF) $(HANDOFF_PIN_TABLE) flow/handoff_pin_table.py flow/handoff_lef.py
	@mkdir -p $(HANDOFF_COMPARE_SELFTEST)
	$(PYTHON) flow/handoff_lef.py move-pin --pin sel_valid --onto sel_ready $< $(HANDOFF_COMPARE_SELFTEST)/moved.lef
	$(PYTHON) flow/handoff_pin_table.py write --lef $(HANDOFF_COMPARE_SELFTEST)/moved.lef --out $(HANDOFF_COMPARE_SELFTEST)/moved_pins.txt
	! $(call handoff_lef_compare,$(HANDOFF_COMPARE_SELFTEST)/moved_pins.txt,$(HANDOFF_COMPARE_SELFTEST)/moved.txt) > /dev/null
	grep '^LEF FAIL pin sel_valid is at M4 .* in the new LEF, at M4 .* in $(HANDOFF_PIN_LABEL)$$' $(HANDOFF_COMPARE_SELFTEST)/moved.txt
	$(PYTHON) flow/handoff_lef.py swap-pins --first sel_valid --second sel_ready $< $(HANDOFF_COMPARE_SELFTEST)/swapped.lef
	$(PYTHON) flow/handoff_pin_table.py write --lef $(HANDOFF_COMPARE_SELFTEST)/swapped.lef \
	  --out $(HANDOFF_COMPARE_SELFTEST)/swapped_pins.txt
	! $(call handoff_lef_compare,$(HANDOFF_COMPARE_SELFTEST)/swapped_pins.txt,$(HANDOFF_COMPARE_SELFTEST)/swapped.txt) > /dev/null
	grep '^LEF FAIL the pin order differs at 2 of [0-9]* places: place [0-9]* holds sel_valid' $(HANDOFF_COMPARE_SELFTEST)/swapped.txt
	test $$(wc -l < $(HANDOFF_COMPARE_SELFTEST)/swapped.txt) -eq 1
	sed '/^  PIN VDD$$/,/^  END VSS$$/{/LAYER M8/,/LAYER M9/{/LAYER M9/!d}}' $< > $(HANDOFF_COMPARE_SELFTEST)/m9_only.lef
	$(PYTHON) flow/handoff_pin_table.py write --lef $(HANDOFF_COMPARE_SELFTEST)/m9_only.lef \
	  --out $(HANDOFF_COMPARE_SELFTEST)/m9_only_pins.txt
	! $(call handoff_lef_compare,$(HANDOFF_COMPARE_SELFTEST)/m9_only_pins.txt,$(HANDOFF_COMPARE_SELFTEST)/m9_only.txt) > /dev/null
	grep '^LEF FAIL supply pin VDD has 0 rectangles on M8 in the new LEF' $(HANDOFF_COMPARE_SELFTEST)/m9_only.txt
	grep '^LEF FAIL supply pin VSS has 0 rectangles on M8 in the new LEF' $(HANDOFF_COMPARE_SELFTEST)/m9_only.txt
	sed '/^  PIN tdi$$/,/^  END tdi$$/ s/^\( *\)RECT .*/&\n\1VIA 0.042 0.012 VIA45 ;/' $< > $(HANDOFF_COMPARE_SELFTEST)/via.lef
	! $(PYTHON) flow/handoff_pin_table.py write --lef $(HANDOFF_COMPARE_SELFTEST)/via.lef \
	  --out $(HANDOFF_COMPARE_SELFTEST)/via_pins.txt > $(HANDOFF_COMPARE_SELFTEST)/via.log
	grep '^LEF FAIL .* pin tdi: unparsed port statement: VIA' $(HANDOFF_COMPARE_SELFTEST)/via.log

# TIMING VIEWS
# Each grade, mode and corner is timed in sessions of its own, one corner loaded and CLK_PERIOD_PS
# set for the grade. The first reads the release's constraints and writes them back as the timer
# holds them, with the clock arrival at each register that a port budget counts from. The hand-off
# SDC then writes every budget as a number. The Liberty view is written from it without the driving
# cells, which would otherwise enter every arc, and is timed again in a context of its own to
# compare it with the block.
HANDOFF_PORTS := s_chunk_tvalid s_chunk_tdata[0] s_chunk_tdata[255] s_chunk_tready \
  sel_valid sel_row_first[0] sel_row_last[31] sel_ready \
  m_val_tready m_val_tvalid m_val_tdata[0] m_val_tdata[511] m_val_tlast \
  scan_en scan_in[0] scan_out[0] tdi tms tdo
HANDOFF_TIMING_INPUTS := $(FINAL_DIR)/fill.odb $(HANDOFF_SPEF) flow/handoff_timing.tcl flow/handoff_slacks.tcl \
  flow/platform.tcl flow/settings.tcl
# The views follow the digest of the constraints rather than their dates.
HANDOFF_CONSTRAINTS := $(HANDOFF_WORK)/constraints.sum

$(HANDOFF_CONSTRAINTS): $(wildcard $(HANDOFF_SDC_DIR)/*.sdc) FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(HANDOFF_SDC_DIR)/*.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

handoff_grade = $(word 1,$(subst _, ,$(1)))
handoff_mode = $(word 2,$(subst _, ,$(1)))
handoff_corner = $(word 3,$(subst _, ,$(1)))
handoff_period = $(HANDOFF_PERIOD_$(call handoff_grade,$(1)))

# $(1): view, $(2): name of the session's log, $(3): settings for the script.
handoff_timing_run = $(call own_layout_run,flow/handoff_timing.tcl,$(HANDOFF_WORK)/$(1)/$(2).log, \
  CLK_PERIOD_PS=$(call handoff_period,$(1)) TIMING_CORNER=$(call handoff_corner,$(1)) TIMING_SPEF=$(HANDOFF_SPEF) \
  TIMING_PORTS='$(HANDOFF_PORTS)' $(3)) || (tail -20 $(HANDOFF_WORK)/$(1)/$(2).log; exit 1)

$(HANDOFF_WORK)/%/raw.sdc $(HANDOFF_WORK)/%/references.txt $(HANDOFF_WORK)/%/signoff_slacks.txt: \
  $(HANDOFF_TIMING_INPUTS) $(HANDOFF_CONSTRAINTS)
	@mkdir -p $(HANDOFF_WORK)/$*
	$(call handoff_timing_run,$*,signoff,TIMING_SDC=$(HANDOFF_SDC_DIR)/$(call handoff_mode,$*).sdc \
	  TIMING_RAW_SDC=$(HANDOFF_WORK)/$*/raw.sdc TIMING_REFERENCES=$(HANDOFF_WORK)/$*/references.txt \
	  TIMING_SLACKS=$(HANDOFF_WORK)/$*/signoff_slacks.txt)

$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.sdc $(HANDOFF_WORK)/%/no_drive.sdc $(HANDOFF_WORK)/%/ports_only.sdc: \
  $(HANDOFF_WORK)/%/raw.sdc $(HANDOFF_WORK)/%/references.txt flow/handoff_sdc.py
	$(PYTHON) flow/handoff_sdc.py --raw $(HANDOFF_WORK)/$*/raw.sdc --references $(HANDOFF_WORK)/$*/references.txt \
	  --mode $(call handoff_mode,$*) --corner $(call handoff_corner,$*) --grade $(call handoff_grade,$*) \
	  --grade-period $(call handoff_period,$*) $(if $(filter $(call handoff_mode,$*),$(HANDOFF_AT_SPEED_MODES)),--at-speed) \
	  --out $(HANDOFF_DIR)/$(HANDOFF_NAME)_$*.sdc --no-drive $(HANDOFF_WORK)/$*/no_drive.sdc --ports-only $(HANDOFF_WORK)/$*/ports_only.sdc

# The SDC must fail when the constraints read at one grade are held to the period of the other: 1g2
# read and held to 1g0 on the main layout, 1g0 read and held to 1g2 on the compact derivative.
HANDOFF_SDC_SELFTEST := $(HANDOFF_WORK)/sdc_selftest
HANDOFF_DAMAGED_VIEW := $(HANDOFF_DAMAGED_GRADE)_func_ss
HANDOFF_OTHER_PERIOD := $(HANDOFF_PERIOD_$(HANDOFF_OTHER_GRADE))

handoff-sdc-selftest: $(HANDOFF_WORK)/$(HANDOFF_DAMAGED_VIEW)/raw.sdc $(HANDOFF_WORK)/$(HANDOFF_DAMAGED_VIEW)/references.txt \
  flow/handoff_sdc.py
	@mkdir -p $(HANDOFF_SDC_SELFTEST)
	! $(PYTHON) flow/handoff_sdc.py --raw $< --references $(HANDOFF_WORK)/$(HANDOFF_DAMAGED_VIEW)/references.txt --mode func \
	  --corner ss --grade $(HANDOFF_OTHER_GRADE) --grade-period $(HANDOFF_OTHER_PERIOD) --at-speed \
	  --out $(HANDOFF_SDC_SELFTEST)/func_ss.sdc --no-drive $(HANDOFF_SDC_SELFTEST)/no_drive.sdc \
	  --ports-only $(HANDOFF_SDC_SELFTEST)/ports_only.sdc > $(HANDOFF_SDC_SELFTEST)/sdc.log
	grep '^SDC FAIL .* gives clk the periods \[$(HANDOFF_PERIOD_$(HANDOFF_DAMAGED_GRADE)).0\], not the $(HANDOFF_OTHER_PERIOD) ps of grade $(HANDOFF_OTHER_GRADE)' \
	  $(HANDOFF_SDC_SELFTEST)/sdc.log

$(HANDOFF_WORK)/%/handoff_sdc_slacks.txt: $(HANDOFF_DIR)/$(HANDOFF_NAME)_%.sdc $(HANDOFF_TIMING_INPUTS)
	$(call handoff_timing_run,$*,handoff_sdc,TIMING_SDC=$< TIMING_SLACKS=$@)

$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.lib $(HANDOFF_WORK)/%/full_slacks.txt: $(HANDOFF_WORK)/%/no_drive.sdc $(HANDOFF_TIMING_INPUTS)
	$(call handoff_timing_run,$*,liberty,TIMING_SDC=$< TIMING_LIBERTY=$(HANDOFF_DIR)/$(HANDOFF_NAME)_$*.lib \
	  TIMING_LIBRARY=$(HANDOFF_NAME)_$* TIMING_SLACKS=$(HANDOFF_WORK)/$*/full_slacks.txt)

$(HANDOFF_WORK)/context.v: $(HANDOFF_NETLIST) flow/handoff_timing_check.py
	$(PYTHON) flow/handoff_timing_check.py context --netlist $< --out $@

$(HANDOFF_WORK)/%/model_slacks.txt: $(HANDOFF_DIR)/$(HANDOFF_NAME)_%.lib $(HANDOFF_WORK)/%/ports_only.sdc \
  $(HANDOFF_WORK)/context.v $(HANDOFF_LEF) flow/handoff_model_check.tcl flow/handoff_slacks.tcl
	$(call own_layout_run,flow/handoff_model_check.tcl,$(HANDOFF_WORK)/$*/model.log,CLK_PERIOD_PS=$(call handoff_period,$*) \
	  MODEL_LEF=$(HANDOFF_LEF) MODEL_LIBERTY=$< MODEL_CONTEXT=$(HANDOFF_WORK)/context.v MODEL_SDC=$(HANDOFF_WORK)/$*/ports_only.sdc \
	  MODEL_SLACKS=$@ MODEL_PORTS='$(HANDOFF_PORTS)') || (tail -20 $(HANDOFF_WORK)/$*/model.log; exit 1)

HANDOFF_SLACKS := $(foreach view,$(HANDOFF_VIEWS),$(foreach kind,signoff handoff_sdc full model, \
  $(HANDOFF_WORK)/$(view)/$(kind)_slacks.txt))
handoff_timing_check = $(PYTHON) flow/handoff_timing_check.py report --work $(1) \
  --grades '$(foreach grade,$(HANDOFF_GRADES),$(grade)=$(HANDOFF_PERIOD_$(grade)))' --modes '$(HANDOFF_MODES)' \
  --corners '$(HANDOFF_CORNERS)' --ports '$(HANDOFF_PORTS)' --out $(2)

# A model slack above the block's own fails the check, and the report stays in the work folder.
$(HANDOFF_TIMING_CHECK): $(HANDOFF_SLACKS) flow/handoff_timing_check.py
	@rm -f $@
	$(call handoff_timing_check,$(HANDOFF_WORK),$(HANDOFF_WORK)/timing_check.txt)
	cp $(HANDOFF_WORK)/timing_check.txt $@

# The check must fail when one model slack of one view reads 5 ps above full timing.
HANDOFF_TIMING_SELFTEST := $(HANDOFF_WORK)/timing_selftest

handoff-timing-check-selftest: $(HANDOFF_SLACKS) flow/handoff_timing_check.py
	@rm -rf $(HANDOFF_TIMING_SELFTEST)
	@mkdir -p $(HANDOFF_TIMING_SELFTEST)
	cd $(HANDOFF_WORK) && cp --parents $(patsubst $(HANDOFF_WORK)/%,%,$(HANDOFF_SLACKS)) $(abspath $(HANDOFF_TIMING_SELFTEST))
	awk '$$2 == "sel_ready" && $$3 == "setup" { $$4 = sprintf("%.2f", $$4 + 5) } { print }' \
	  $(HANDOFF_WORK)/$(HANDOFF_DAMAGED_VIEW)/model_slacks.txt > $(HANDOFF_TIMING_SELFTEST)/$(HANDOFF_DAMAGED_VIEW)/model_slacks.txt
	! cmp -s $(HANDOFF_WORK)/$(HANDOFF_DAMAGED_VIEW)/model_slacks.txt $(HANDOFF_TIMING_SELFTEST)/$(HANDOFF_DAMAGED_VIEW)/model_slacks.txt
	! $(call handoff_timing_check,$(HANDOFF_TIMING_SELFTEST),$(HANDOFF_TIMING_SELFTEST)/timing_check.txt) \
	  > $(HANDOFF_TIMING_SELFTEST)/timing_check.log
	grep '^TIMING VIEWS FAIL 1 optimistic model slacks, such as $(HANDOFF_DAMAGED_GRADE) func SS sel_ready setup' \
	  $(HANDOFF_TIMING_SELFTEST)/timing_check.log

# The session files stay for a look after the run.
.SECONDARY: $(HANDOFF_SLACKS) $(foreach view,$(HANDOFF_VIEWS),$(addprefix $(HANDOFF_WORK)/$(view)/, \
  raw.sdc references.txt no_drive.sdc ports_only.sdc))

# MANIFEST
# Every file with its size and digest, the release, the commit that it was built from and the
# target that builds it. It is written on every run, so that the commit is the current one. The
# compact derivative's targets are named as the top-level make runs them.
HANDOFF_ENTRIES := gds=$(HANDOFF_GDS) $(addprefix netlist=,$(HANDOFF_NETLISTS)) spef=$(HANDOFF_SPEF) lef=$(HANDOFF_LEF) \
  chains=$(HANDOFF_CHAINS) $(addprefix liberty=,$(HANDOFF_LIBERTY)) $(addprefix sdc=,$(HANDOFF_SDC)) \
  lef-check=$(HANDOFF_LEF_CHECK) $(patsubst handoff-%,%,$(HANDOFF_COMPARE_GOAL))=$(HANDOFF_COMPARE) \
  timing-check=$(HANDOFF_TIMING_CHECK) $(HANDOFF_PIN_ENTRY)
HANDOFF_ENTRIES := $(addprefix $(HANDOFF_GOAL_PREFIX)handoff-,$(HANDOFF_ENTRIES))

$(HANDOFF_DIR)/MANIFEST.csv: $(foreach entry,$(HANDOFF_ENTRIES),$(lastword $(subst =, ,$(entry)))) \
  flow/handoff_manifest.py FORCE
	$(PYTHON) flow/handoff_manifest.py --release $(HANDOFF_RELEASE) --out $@ $(HANDOFF_ENTRIES)
