# HAND-OFF VIEWS
# Every view that chip integration takes, built from a release's final layout, which is the filled
# database and its GDS. Liberty and SDC come for each mode at SS and FF.

# RELEASE
# The views belong to the layout that FINAL_DIR names, timed with the committed constraints.
HANDOFF_RELEASE := 2.0
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_SDC_DIR := constraints
HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS := ss ff
HANDOFF_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

HANDOFF_GDS := $(HANDOFF_DIR)/bafa_rld.gds
HANDOFF_NETLISTS := $(HANDOFF_DIR)/bafa_rld.v $(HANDOFF_DIR)/bafa_rld_lvs.v
HANDOFF_SPEF := $(HANDOFF_DIR)/bafa_rld.spef
HANDOFF_LEF := $(HANDOFF_DIR)/bafa_rld.lef
HANDOFF_LIBERTY := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/bafa_rld_$(view).lib)
HANDOFF_SDC := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/bafa_rld_$(view).sdc)
HANDOFF_LEF_CHECK := $(HANDOFF_DIR)/lef_check.txt
HANDOFF_TIMING_CHECK := $(HANDOFF_DIR)/timing_check.txt

.PHONY: handoff handoff-gds handoff-netlist handoff-spef handoff-lef handoff-liberty \
  handoff-sdc handoff-lef-check handoff-timing-check handoff-lef-selftest
handoff: $(HANDOFF_DIR)/MANIFEST.csv
handoff-gds: $(HANDOFF_GDS)
handoff-netlist: $(HANDOFF_NETLISTS)
handoff-spef: $(HANDOFF_SPEF)
handoff-lef: $(HANDOFF_LEF)
handoff-liberty: $(HANDOFF_LIBERTY)
handoff-sdc: $(HANDOFF_SDC)
handoff-lef-check: $(HANDOFF_LEF_CHECK)
handoff-timing-check: $(HANDOFF_TIMING_CHECK)

# GDS
# The merged layout that the sign-off reads, with the SRAMs as the kit's abstracts.
$(HANDOFF_GDS): $(FINAL_DIR)/bafa_rld.gds
	@mkdir -p $(dir $@)
	cp $< $@

# NETLISTS, PARASITICS AND THE TOOL'S ABSTRACT
HANDOFF_LAYOUT_FILES := $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/spacings.txt

$(HANDOFF_LAYOUT_FILES) &: $(FINAL_DIR)/fill.odb flow/handoff_layout.tcl flow/platform.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(call own_layout_run,flow/handoff_layout.tcl,$(HANDOFF_WORK)/layout.log,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)) \
	  || (tail -20 $(HANDOFF_WORK)/layout.log; exit 1)

# LEF ABSTRACT
$(HANDOFF_LEF): $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/spacings.txt flow/handoff_lef.py
	$(PYTHON) flow/handoff_lef.py write --abstract $< --def $(FINAL_DIR)/fill.def \
	  --spacings $(HANDOFF_WORK)/spacings.txt --out $@

# The abstract is read back into a fresh layout session and held to the layout, the netlist's ports,
# the pin sides and the bumps. $(1): LEF, $(2): folder for the read-back, $(3): report, $(4): bumps.
handoff_lef_check = rm -f $(2)/lef_dump.txt; \
  $(call own_layout_run,flow/handoff_lef_check.tcl,$(2)/lef_read.log,ABSTRACT_LEF=$(1) ABSTRACT_DUMP=$(2)/lef_dump.txt) \
  || { tail -5 $(2)/lef_read.log; exit 1; }; \
  $(PYTHON) flow/handoff_check_lef.py --dump $(2)/lef_dump.txt --netlist $(HANDOFF_DIR)/bafa_rld.v \
  --def $(FINAL_DIR)/fill.def --settings flow/settings.tcl --bumps $(4) --report $(3)
HANDOFF_LEF_CHECK_INPUTS := $(HANDOFF_DIR)/bafa_rld.v $(FINAL_DIR)/bumps.csv flow/handoff_lef_check.tcl \
  flow/handoff_check_lef.py flow/check_layout.py flow/settings.tcl

$(HANDOFF_LEF_CHECK): $(HANDOFF_LEF) $(HANDOFF_LEF_CHECK_INPUTS)
	$(call handoff_lef_check,$<,$(HANDOFF_WORK),$@,$(FINAL_DIR)/bumps.csv)

# The check must fail on a copy with one pin moved onto its neighbour, one with a pin moved to the
# wrong edge, one that leaves M6 open, and on a bump plan with the rails swapped.
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest

handoff-lef-selftest: $(HANDOFF_LEF) $(HANDOFF_LEF_CHECK_INPUTS)
	@mkdir -p $(HANDOFF_SELFTEST)/overlap $(HANDOFF_SELFTEST)/edge $(HANDOFF_SELFTEST)/open $(HANDOFF_SELFTEST)/rails
	$(PYTHON) flow/handoff_lef.py move-pin --pin sel_valid --onto sel_ready $< $(HANDOFF_SELFTEST)/overlap/bafa_rld.lef
	! ($(call handoff_lef_check,$(HANDOFF_SELFTEST)/overlap/bafa_rld.lef,$(HANDOFF_SELFTEST)/overlap, \
	  $(HANDOFF_SELFTEST)/overlap.txt,$(FINAL_DIR)/bumps.csv))
	grep '^LEF FAIL pins sel_ready and sel_valid overlap on M4' $(HANDOFF_SELFTEST)/overlap.txt
	sed '/^  PIN sel_valid$$/,/^  END sel_valid$$/ s/RECT .*/RECT  120.000 0.000 120.024 0.084 ;/' $< \
	  > $(HANDOFF_SELFTEST)/edge/bafa_rld.lef
	! ($(call handoff_lef_check,$(HANDOFF_SELFTEST)/edge/bafa_rld.lef,$(HANDOFF_SELFTEST)/edge,$(HANDOFF_SELFTEST)/edge.txt, \
	  $(FINAL_DIR)/bumps.csv))
	grep '^LEF FAIL pin sel_valid .* is not on the west edge' $(HANDOFF_SELFTEST)/edge.txt
	sed '/^    LAYER M6 ;$$/,/^    LAYER M7 ;$$/{/LAYER M7/!d}' $< > $(HANDOFF_SELFTEST)/open/bafa_rld.lef
	! ($(call handoff_lef_check,$(HANDOFF_SELFTEST)/open/bafa_rld.lef,$(HANDOFF_SELFTEST)/open,$(HANDOFF_SELFTEST)/open.txt, \
	  $(FINAL_DIR)/bumps.csv))
	grep '^LEF FAIL the obstructions on M6 leave part of the core open' $(HANDOFF_SELFTEST)/open.txt
	sed -e 's/^VDD,/swap,/' -e 's/^VSS,/VDD,/' -e 's/^swap,/VSS,/' $(FINAL_DIR)/bumps.csv > $(HANDOFF_SELFTEST)/rails/bumps.csv
	! ($(call handoff_lef_check,$<,$(HANDOFF_SELFTEST)/rails,$(HANDOFF_SELFTEST)/rails.txt,$(HANDOFF_SELFTEST)/rails/bumps.csv))
	grep '^LEF FAIL the VSS bump at row 0, column 0 has 15 of its 15 feed points off the M9 straps of VSS' \
	  $(HANDOFF_SELFTEST)/rails.txt

# TIMING VIEWS
# Each mode and corner is timed in sessions of its own, one corner loaded. The first reads the
# release's constraints and writes them back as the timer holds them, with the clock arrival at
# each register that a port budget counts from. The hand-off SDC then writes every budget as a
# number. The Liberty view is written from it without the driving cells, which would otherwise
# enter every arc, and is timed again in a context of its own to compare it with the block.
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

handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

# $(1): mode and corner, $(2): name of the session's log, $(3): settings for the script.
handoff_timing_run = $(call own_layout_run,flow/handoff_timing.tcl,$(HANDOFF_WORK)/$(1)/$(2).log, \
  TIMING_CORNER=$(call handoff_corner,$(1)) TIMING_SPEF=$(HANDOFF_SPEF) TIMING_PORTS='$(HANDOFF_PORTS)' $(3)) \
  || (tail -20 $(HANDOFF_WORK)/$(1)/$(2).log; exit 1)

$(HANDOFF_WORK)/%/raw.sdc $(HANDOFF_WORK)/%/references.txt $(HANDOFF_WORK)/%/signoff_slacks.txt: \
  $(HANDOFF_TIMING_INPUTS) $(HANDOFF_CONSTRAINTS)
	@mkdir -p $(HANDOFF_WORK)/$*
	$(call handoff_timing_run,$*,signoff,TIMING_SDC=$(HANDOFF_SDC_DIR)/$(call handoff_mode,$*).sdc \
	  TIMING_RAW_SDC=$(HANDOFF_WORK)/$*/raw.sdc TIMING_REFERENCES=$(HANDOFF_WORK)/$*/references.txt \
	  TIMING_SLACKS=$(HANDOFF_WORK)/$*/signoff_slacks.txt)

$(HANDOFF_DIR)/bafa_rld_%.sdc $(HANDOFF_WORK)/%/no_drive.sdc $(HANDOFF_WORK)/%/ports_only.sdc: \
  $(HANDOFF_WORK)/%/raw.sdc $(HANDOFF_WORK)/%/references.txt flow/handoff_sdc.py
	$(PYTHON) flow/handoff_sdc.py --raw $(HANDOFF_WORK)/$*/raw.sdc --references $(HANDOFF_WORK)/$*/references.txt \
	  --mode $(call handoff_mode,$*) --corner $(call handoff_corner,$*) --out $(HANDOFF_DIR)/bafa_rld_$*.sdc \
	  --no-drive $(HANDOFF_WORK)/$*/no_drive.sdc --ports-only $(HANDOFF_WORK)/$*/ports_only.sdc

$(HANDOFF_WORK)/%/handoff_sdc_slacks.txt: $(HANDOFF_DIR)/bafa_rld_%.sdc $(HANDOFF_TIMING_INPUTS)
	$(call handoff_timing_run,$*,handoff_sdc,TIMING_SDC=$< TIMING_SLACKS=$@)

$(HANDOFF_DIR)/bafa_rld_%.lib $(HANDOFF_WORK)/%/full_slacks.txt: $(HANDOFF_WORK)/%/no_drive.sdc $(HANDOFF_TIMING_INPUTS)
	$(call handoff_timing_run,$*,liberty,TIMING_SDC=$< TIMING_LIBERTY=$(HANDOFF_DIR)/bafa_rld_$*.lib \
	  TIMING_LIBRARY=bafa_rld_$* TIMING_SLACKS=$(HANDOFF_WORK)/$*/full_slacks.txt)

$(HANDOFF_WORK)/context.v: $(HANDOFF_DIR)/bafa_rld.v flow/handoff_timing_check.py
	$(PYTHON) flow/handoff_timing_check.py context --netlist $< --out $@

$(HANDOFF_WORK)/%/model_slacks.txt: $(HANDOFF_DIR)/bafa_rld_%.lib $(HANDOFF_WORK)/%/ports_only.sdc \
  $(HANDOFF_WORK)/context.v $(HANDOFF_LEF) flow/handoff_model_check.tcl flow/handoff_slacks.tcl
	$(call own_layout_run,flow/handoff_model_check.tcl,$(HANDOFF_WORK)/$*/model.log,MODEL_LEF=$(HANDOFF_LEF) \
	  MODEL_LIBERTY=$< MODEL_CONTEXT=$(HANDOFF_WORK)/context.v MODEL_SDC=$(HANDOFF_WORK)/$*/ports_only.sdc \
	  MODEL_SLACKS=$@ MODEL_PORTS='$(HANDOFF_PORTS)') || (tail -20 $(HANDOFF_WORK)/$*/model.log; exit 1)

HANDOFF_SLACKS := $(foreach view,$(HANDOFF_VIEWS),$(foreach kind,signoff handoff_sdc full model, \
  $(HANDOFF_WORK)/$(view)/$(kind)_slacks.txt))

$(HANDOFF_TIMING_CHECK): $(HANDOFF_SLACKS) flow/handoff_timing_check.py
	$(PYTHON) flow/handoff_timing_check.py report --work $(HANDOFF_WORK) --modes '$(HANDOFF_MODES)' \
	  --corners '$(HANDOFF_CORNERS)' --ports '$(HANDOFF_PORTS)' --out $@

# The session files stay for a look after the run.
.SECONDARY: $(HANDOFF_SLACKS) $(foreach view,$(HANDOFF_VIEWS),$(addprefix $(HANDOFF_WORK)/$(view)/, \
  raw.sdc references.txt no_drive.sdc ports_only.sdc))

# MANIFEST
# Every file with its size and digest, the release, the commit that it was built from and the
# target that builds it. It is written on every run, so that the commit is the current one.
HANDOFF_ENTRIES := $(addprefix handoff-gds=,$(HANDOFF_GDS)) $(addprefix handoff-netlist=,$(HANDOFF_NETLISTS)) \
  $(addprefix handoff-spef=,$(HANDOFF_SPEF)) $(addprefix handoff-lef=,$(HANDOFF_LEF)) \
  $(addprefix handoff-liberty=,$(HANDOFF_LIBERTY)) $(addprefix handoff-sdc=,$(HANDOFF_SDC)) \
  $(addprefix handoff-lef-check=,$(HANDOFF_LEF_CHECK)) $(addprefix handoff-timing-check=,$(HANDOFF_TIMING_CHECK))

$(HANDOFF_DIR)/MANIFEST.csv: $(foreach entry,$(HANDOFF_ENTRIES),$(lastword $(subst =, ,$(entry)))) \
  flow/handoff_manifest.py FORCE
	$(PYTHON) flow/handoff_manifest.py --release $(HANDOFF_RELEASE) --out $@ $(HANDOFF_ENTRIES)
