# REVISION 2 TESTS
# The testbench's status poll (+test=status) runs with a random-resolution model of the status
# synchronizers bound in, from the patched copy of the tests.
REV2_TEST_DIR := $(REV2_DIR)/tests
REV2_TEST_THREADS := 4
REV2_NETLIST := $(REV2_DIR)/own/final.v
RELEASE_NETLIST := $(BUILD_DIR)/own/final.v

$(REV2_TEST_DIR)/%: THREADS = $(REV2_TEST_THREADS)
rev2-status rev2-status-selftest rev2-mutants: THREADS = $(REV2_TEST_THREADS)

# The model resolves a status bit that changed less than the bound before a tck edge to its old or
# new value at random, from the seed. Revision 2 bounds the fail bits' crossing to 500 ps, release
# 1.1 bounds every status bit to 1,000 ps.
STATUS_SEED ?= 1
STATUS_ROUNDS ?= 120
STATUS_BOUND_PS := 1000
REV2_FAIL_BOUND_PS := 500
RELEASE_FAIL_BOUND_PS := 1000
STATUS_MODEL_ARGS = +test=status +seed=$(STATUS_SEED) +status_rounds=$(STATUS_ROUNDS) +sync_bound_ps=$(STATUS_BOUND_PS)

REV2_BENCH = $(patsubst tb/%,$(REV2_SRC)/tb/%,$(sort $(wildcard tb/models/*.sv))) \
  $(REV2_SRC)/model/bafa_model_pkg.sv $(REV2_SRC)/tb/bafa_rld_tb.sv
STATUS_MODEL = $(REV2_SRC)/tests/status_sync_model.sv
STATUS_RTL_BINDS = $(STATUS_MODEL) $(REV2_SRC)/tests/status_sync_rtl_binds.sv
STATUS_CELL_BINDS = $(STATUS_MODEL) $(REV2_SRC)/tests/status_sync_cell_binds.sv

# A passing model run must also show that the model met changes and kept some old values.
define status_model_verdict
	@grep -q '^BENCH PASS$$' $(1) || (tail -20 $(1); exit 1)
	@grep -q '^status sync model: 13 synchronizers' $(1) || (tail -20 $(1); exit 1)
	@awk '/tck edges less than the bound after a change/ { found = 1; exit !($$4 > 0 && $$14 > 0) } \
	  END { if (!found) exit 1 }' $(1) || (echo "the model resolved no status change"; exit 1)
endef

# FINAL NETLISTS
# Each comes from the own checks' rule, run with its layout folder, unless this make already points
# the own checks there.
ifneq ($(abspath $(OWN_DIR)),$(abspath $(REV2_DIR)/own))
$(REV2_NETLIST): $(REV2_DIR)/flow/fill.odb checks/final_netlist.tcl
	$(MAKE) --no-print-directory $@ FINAL_DIR=$(REV2_DIR)/flow OWN_DIR=$(REV2_DIR)/own
endif

ifneq ($(abspath $(OWN_DIR)),$(abspath $(BUILD_DIR)/own))
$(RELEASE_NETLIST): $(FLOW_DIR)/fill.odb checks/final_netlist.tcl
	$(MAKE) --no-print-directory $@ FINAL_DIR=$(FLOW_DIR) OWN_DIR=$(BUILD_DIR)/own
endif

# POLL ON REVISION 2
# The RTL runs twice: without the model, where every read must follow the status timeline as the
# sign-off's bench run does, and with it.
$(REV2_TEST_DIR)/status_timeline.log: $(REV2_SRC)/design.json
	@mkdir -p $(dir $@)
	$(call own_simulation,bafa_rld_tb,$(KIT_CELLS) $(REV2_RTL_FILES) $(REV2_BENCH) +test=status,$@.run) \
	  || (tail -20 $@.run; exit 1)
	@grep -q '^BENCH PASS$$' $@.run || (tail -20 $@.run; exit 1)
	@mv $@.run $@

$(REV2_TEST_DIR)/status_rtl.log: $(REV2_SRC)/design.json
	@mkdir -p $(dir $@)
	$(call own_simulation,bafa_rld_tb,$(KIT_CELLS) $(REV2_RTL_FILES) $(REV2_BENCH) $(STATUS_RTL_BINDS) \
	  $(STATUS_MODEL_ARGS) +sync_fail_bound_ps=$(REV2_FAIL_BOUND_PS),$@.run) || (tail -20 $@.run; exit 1)
	$(call status_model_verdict,$@.run)
	@mv $@.run $@

$(REV2_TEST_DIR)/status_netlist.log: $(REV2_SRC)/design.json $(REV2_NETLIST) $(GATE_MODEL_LIST)
	@mkdir -p $(dir $@)
	$(call own_simulation,bafa_rld_tb,-f $(GATE_MODEL_LIST) $(REV2_SRC)/rtl/bafa_pkg.sv $(REV2_NETLIST) $(REV2_BENCH) \
	  $(STATUS_CELL_BINDS) $(STATUS_MODEL_ARGS) +sync_fail_bound_ps=$(REV2_FAIL_BOUND_PS),$@.run) || (tail -20 $@.run; exit 1)
	$(call status_model_verdict,$@.run)
	@mv $@.run $@

REV2_STATUS_LOGS := $(addprefix $(REV2_TEST_DIR)/,status_timeline.log status_rtl.log status_netlist.log)

.PHONY: rev2-status rev2-status-selftest rev2-mutants
rev2-status: $(REV2_STATUS_LOGS)
	@grep -H '^status' $^

# POLL ON RELEASE 1.1
# The revision 2 testbench, with the version field of its IDCODE put back to 1, on release 1.1's
# RTL and final netlist. Both runs must stop on a finished run read as aborted.
RELEASE_TEST_DIR := $(REV2_TEST_DIR)/release
RELEASE_BENCH = $(subst $(REV2_SRC)/tb/bafa_rld_tb.sv,$(RELEASE_TEST_DIR)/bafa_rld_tb.sv,$(REV2_BENCH))
RELEASE_MISREAD := ^BENCH FAIL status: a finished run read as aborted

$(RELEASE_TEST_DIR)/bafa_rld_tb.sv: $(REV2_SRC)/design.json
	@mkdir -p $(dir $@)
	sed "s/IDCODE = 32'h2BAF_A001;/IDCODE = 32'h1BAF_A001;/" $(REV2_SRC)/tb/bafa_rld_tb.sv > $@
	! cmp -s $(REV2_SRC)/tb/bafa_rld_tb.sv $@

RELEASE_MODEL_ARGS = $(STATUS_MODEL_ARGS) +sync_fail_bound_ps=$(RELEASE_FAIL_BOUND_PS)

rev2-status-selftest: $(RELEASE_TEST_DIR)/bafa_rld_tb.sv $(RELEASE_NETLIST) $(GATE_MODEL_LIST)
	! $(call own_simulation,bafa_rld_tb,$(KIT_CELLS) $(RTL_FILES) $(RELEASE_BENCH) $(STATUS_RTL_BINDS) \
	  $(RELEASE_MODEL_ARGS),$(RELEASE_TEST_DIR)/status_rtl.log)
	grep '$(RELEASE_MISREAD)' $(RELEASE_TEST_DIR)/status_rtl.log
	! $(call own_simulation,bafa_rld_tb,-f $(GATE_MODEL_LIST) $(REV2_SRC)/rtl/bafa_pkg.sv $(RELEASE_NETLIST) \
	  $(RELEASE_BENCH) $(STATUS_CELL_BINDS) $(RELEASE_MODEL_ARGS),$(RELEASE_TEST_DIR)/status_netlist.log)
	grep '$(RELEASE_MISREAD)' $(RELEASE_TEST_DIR)/status_netlist.log
	@grep -h '^status sync model' $(RELEASE_TEST_DIR)/status_rtl.log $(RELEASE_TEST_DIR)/status_netlist.log

# MUTANTS OF THE STATUS STRETCH
# Each mutant changes one line of the STATUS STRETCH block in a copy of the patched mbist.sv, and
# is killed when any of three runs fails on it: the status poll without the model (the status
# timeline), the poll with the model, and the bench's BIST run. The unchanged copy runs first and
# must pass all three. A survivor listed in STATUS_EQUIVALENT is accepted with its reason below;
# any other survivor, or a listed mutant that is killed, fails the target.
MUTANT_DIR := $(REV2_TEST_DIR)/mutants
MUTANT_RUNNING := running <= bist_hold \| hold_delayed;
MUTANT_DELAYED := hold_delayed <= bist_hold;

STATUS_MUTANTS := or_to_and or_to_xor delayed_alone hold_alone delayed_stuck_0 delayed_stuck_1 \
  delayed_inverted running_stuck_0 running_stuck_1 running_inverted
mutant_or_to_and := s/$(MUTANT_RUNNING)/running <= bist_hold & hold_delayed;/
mutant_or_to_xor := s/$(MUTANT_RUNNING)/running <= bist_hold ^ hold_delayed;/
mutant_delayed_alone := s/$(MUTANT_RUNNING)/running <= hold_delayed;/
mutant_hold_alone := s/$(MUTANT_RUNNING)/running <= bist_hold;/
mutant_delayed_stuck_0 := s/$(MUTANT_DELAYED)/hold_delayed <= 1\x27b0;/
mutant_delayed_stuck_1 := s/$(MUTANT_DELAYED)/hold_delayed <= 1\x27b1;/
mutant_delayed_inverted := s/$(MUTANT_DELAYED)/hold_delayed <= !bist_hold;/
mutant_running_stuck_0 := s/$(MUTANT_RUNNING)/running <= 1\x27b0;/
mutant_running_stuck_1 := s/$(MUTANT_RUNNING)/running <= 1\x27b1;/
mutant_running_inverted := s/$(MUTANT_RUNNING)/running <= !(bist_hold | hold_delayed);/
mutant_none :=

# running then rises two clk cycles after the start edge instead of one and falls as before. A
# status read samples at least nine tck edges (180 ns) after the Update-DR that raises start, so no
# read through the TAP can see the difference, for a refused start neither.
STATUS_EQUIVALENT := delayed_alone

MUTANT_RTL_FILES = $(subst $(REV2_SRC)/rtl/mbist.sv,$(MUTANT_DIR)/$*/mbist.sv,$(REV2_RTL_FILES))

.PRECIOUS: $(MUTANT_DIR)/%/mbist.sv

$(MUTANT_DIR)/%/mbist.sv: $(REV2_SRC)/design.json
	@mkdir -p $(dir $@)
	perl -pe '$(mutant_$*)' $(REV2_SRC)/rtl/mbist.sv > $@
	@if [ "$*" = none ]; then cmp -s $(REV2_SRC)/rtl/mbist.sv $@; else ! cmp -s $(REV2_SRC)/rtl/mbist.sv $@; fi \
	  || (echo "mutant $* did not apply as intended"; exit 1)

# The verdict file holds one word a run, pass or FAIL, with the run's first FAIL line.
$(MUTANT_DIR)/%/verdict.txt: $(MUTANT_DIR)/%/mbist.sv
	@rm -f $@.new
	@for run in timeline model bist; do \
	  case $$run in \
	    timeline) args="+test=status" ;; \
	    model) args="$(STATUS_RTL_BINDS) $(STATUS_MODEL_ARGS) +sync_fail_bound_ps=$(REV2_FAIL_BOUND_PS)" ;; \
	    bist) args="+test=bist" ;; \
	  esac; \
	  log=$(MUTANT_DIR)/$*/$$run.log; \
	  if $(call own_simulation,bafa_rld_tb,$(KIT_CELLS) $(MUTANT_RTL_FILES) $(REV2_BENCH) $$args,$$log) \
	    && grep -q '^BENCH PASS$$' $$log; then \
	    echo "$$run pass" >> $@.new; \
	  else \
	    echo "$$run FAIL $$(grep -m1 '^BENCH FAIL' $$log || tail -1 $$log)" >> $@.new; \
	  fi; \
	done
	@mv $@.new $@

rev2-mutants: $(foreach mutant,none $(STATUS_MUTANTS),$(MUTANT_DIR)/$(mutant)/verdict.txt)
	@if grep -q FAIL $(MUTANT_DIR)/none/verdict.txt; then \
	  echo "the unchanged copy fails:"; cat $(MUTANT_DIR)/none/verdict.txt; exit 1; \
	fi
	@failed=0; \
	for mutant in $(STATUS_MUTANTS); do \
	  verdict=$(MUTANT_DIR)/$$mutant/verdict.txt; \
	  killers=$$(awk '$$2 == "FAIL" { printf " %s", $$1 }' $$verdict); \
	  equivalent=$$(echo " $(STATUS_EQUIVALENT) " | grep -c " $$mutant "); \
	  if [ -n "$$killers" ]; then \
	    printf 'MUTANT %-18s killed by%s: %s\n' $$mutant "$$killers" "$$(grep -m1 FAIL $$verdict | cut -d' ' -f3-)"; \
	    [ $$equivalent = 0 ] || { echo "  listed as equivalent but killed"; failed=1; }; \
	  elif [ $$equivalent = 1 ]; then \
	    printf 'MUTANT %-18s survived, equivalent at the ports\n' $$mutant; \
	  else \
	    printf 'MUTANT %-18s survived\n' $$mutant; failed=1; \
	  fi; \
	done; \
	exit $$failed
