# TOOLS
SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
OPENROAD := openroad
PYTHON := python3

THREADS ?= 4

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
