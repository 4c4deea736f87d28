# TOOLS
SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
OPENROAD := openroad
PYTHON := python3

# A layout repeats exactly only at the thread count that built it, and releases are built at eight.
THREADS ?= 8

# SYNTHESIS
$(SYNTH_DIR)/bafa_rld.v: $(SYNTH_DIR)/inputs.sum
	$(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

# LAYOUT STAGES
# Each stage reads the database of the stage before and writes its own .odb and .def. The hooks
# hold laypnr's own options, which plain OpenROAD would refuse.
LAYOUT_HOOKS := tools/hooks
LAYOUT_HOOK_FILES := $(wildcard $(LAYOUT_HOOKS)/*.tcl)
$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.sum
	FLOW_DIR=$(FLOW_DIR) SYNTH_NETLIST=$(SYNTH_DIR)/bafa_rld.v LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  $(LAYOUT) -threads $(THREADS) -no_splash -exit -log $(FLOW_DIR)/$*.log flow/$*.tcl > /dev/null \
	  || (tail -20 $(FLOW_DIR)/$*.log; exit 1)

# PICTURE
# The layout tool draws no pictures, so OpenROAD renders the DEF.
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	FLOW_DIR=$(FLOW_DIR) STAGE=$* QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit -threads $(THREADS) flow/picture.tcl > $(FLOW_DIR)/$*_picture.log 2>&1

# EXTRACTION AND EXTRACTED TIMING
# OpenROAD extracts each routed stage from its DEF, as the sign-off does, and laypnr times the stage
# on that SPEF. laypnr's own extraction read about 11% more capacitance, and hold at FF up to 6.5 ps
# better, than the sign-off on release 2.0's layout.
extract_run = FLOW_DIR=$(1) STAGE=$(2) $(OPENROAD) -no_splash -no_init -threads 1 -exit flow/extract.tcl \
  > $(1)/$(2)_extract.log 2>&1 || (tail -20 $(1)/$(2)_extract.log; exit 1)
# OpenROAD takes the ports' reference register of a routed stage at each corner in a session of its
# own, on the stage's DEF and SPEF, as the sign-off does, and the layout tool's sessions on that
# extraction read them (flow/references.tcl).
references_run = for corner in slow fast; do \
  FLOW_DIR=$(1) STAGE=$(2) REFERENCE_CORNER=$$corner REFERENCES=$(1)/$(2)_references_$$corner.txt \
    $(OPENROAD) -no_splash -no_init -threads 1 -exit flow/references.tcl > $(1)/$(2)_references_$$corner.log 2>&1 \
    || { tail -20 $(1)/$(2)_references_$$corner.log; exit 1; }; \
  done; cat $(1)/$(2)_references_slow.txt $(1)/$(2)_references_fast.txt > $(1)/$(2)_references.txt
timing_run = FLOW_DIR=$(FLOW_DIR) STAGE=$(1) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  $(LAYOUT) -threads $(THREADS) -no_splash -exit -log $(FLOW_DIR)/$(1)_timing.log flow/timing.tcl > /dev/null \
  || (tail -20 $(FLOW_DIR)/$(1)_timing.log; exit 1)

# A layout script that writes reports alone, named without its .tcl: $(1).
layout_script_run = FLOW_DIR=$(FLOW_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  $(LAYOUT) -threads $(THREADS) -no_splash -exit -log $(FLOW_DIR)/$(1).log flow/$(1).tcl > /dev/null \
  || (tail -20 $(FLOW_DIR)/$(1).log; exit 1)

# OWN CHECKS
include tools/checks.mk

# EQUIVALENCE
# eqcheck proves the legalized netlist, spare cells included, equal to the RTL with scan_en held at
# 0 and scan_out taken off both. It refuses inputs in its working folder and paths through a link, so it runs in the
# real folder with its inputs one folder below.
EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram7_128x64,$(EQUIV_LIB_DIR)/$(macro).lib)
comma := ,
empty :=
space := $(empty) $(empty)

$(EQUIV_DIR)/in/ref.v: $(SYNTH_DIR)/inputs.sum
	@mkdir -p $(dir $@)
	$(SYNTHESIS) ref --top bafa_rld $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/ref_findings.txt -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)

# The copy keeps scan_out as inner wires.
$(EQUIV_DIR)/in/net.v: $(FLOW_DIR)/spares.odb
	@mkdir -p $(dir $@)
	sed -e '/^ *scan_out,$$/d' -e 's/^\( *\)output \(.*\) scan_out;$$/\1wire \2 scan_out;/' $(FLOW_DIR)/spares.v > $@

$(EQUIV_DIR)/job.yaml: tools/equiv.yaml tools/tools.mk
	@mkdir -p $(dir $@)
	sed "s|@LIBERTY@|[$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]|" $< > $@

.PHONY: equiv
equiv: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 \
	  || (tail -5 run.log; exit 1)
	@grep -h Verdict $(EQUIV_DIR)/run.log
