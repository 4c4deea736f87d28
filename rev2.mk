# REVISION 2
# A metal-only change on the release 1.1 layout. The RTL, testbench and constraint changes stand as
# patches in eco/rev2, applied to a copy of the sources, and the ECO script starts from the filled
# database of release 1.1, which the stages above rebuild unchanged.
REV2_DIR := $(BUILD_DIR)/rev2
REV2_SRC := $(REV2_DIR)/src
REV2_PATCHES := $(sort $(wildcard eco/rev2/*.patch))
REV2_COPIED := rtl tb tests constraints model flow tools checks design.json

# PATCHED SOURCES
$(REV2_DIR)/src.sum: $(REV2_PATCHES) $(RTL_FILES) $(shell find $(filter-out design.json,$(REV2_COPIED)) -type f) design.json FORCE
	$(inputs_digest)

$(REV2_SRC)/design.json: $(REV2_DIR)/src.sum eco/rev2/design.py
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
