# STATUS POLL
# The testbench's status poll (+test=status) at each grade's clk period: on the RTL without the
# synchronizer model, where every read must follow the status timeline, and with the random-resolution
# model bound into the RTL and into the final netlist. STATUS_NETLIST may name another netlist of
# revision 2.
STATUS_DIR := $(OWN_DIR)/status
STATUS_THREADS := 4
STATUS_NETLIST ?= $(OWN_DIR)/final.v
STATUS_SEED ?= 1
STATUS_ROUNDS ?= 120

# The thread count is private, so a layout stage made for the netlist keeps the flow's own.
$(STATUS_DIR)/%: private THREADS = $(STATUS_THREADS)

# GRADES
# Each grade is named by its clk period in picoseconds. The model bounds running, done and refused
# to one period and the fail bits to half a period, rounded down, as the constraints do.
STATUS_GRADES ?= 1000 833
status_period_ns_1000 := 1.0
status_period_ns_833 := 0.833
status_fail_bound_1000 := 500
status_fail_bound_833 := 416

status_grade_args = +period_ns=$(status_period_ns_$(1))
status_model_args = $(call status_grade_args,$(1)) +seed=$(STATUS_SEED) +status_rounds=$(STATUS_ROUNDS) \
  +sync_bound_ps=$(1) +sync_fail_bound_ps=$(status_fail_bound_$(1))

# BENCH AND BINDS
STATUS_BENCH_FILES = $(MACRO_MODELS) $(SRC)model/bafa_model_pkg.sv $(SRC)tb/bafa_rld_tb.sv
STATUS_MODEL = $(SRC)tests/status_sync_model.sv
STATUS_RTL_BINDS = $(STATUS_MODEL) $(SRC)tests/status_sync_rtl_binds.sv
STATUS_CELL_BINDS = $(STATUS_MODEL) $(SRC)tests/status_sync_cell_binds.sv
STATUS_RTL_INPUTS = $(OWN_RTL_FILES) $(STATUS_BENCH_FILES) $(STATUS_RTL_BINDS) status.mk
STATUS_NETLIST_INPUTS = $(STATUS_NETLIST) $(GATE_MODEL_LIST) $(STATUS_BENCH_FILES) $(STATUS_CELL_BINDS) status.mk

# $(1): log, $(2): grade. A model run passes on BENCH PASS when the model ran with the grade's bounds,
# met status changes inside them and kept the old value at some.
define status_model_verdict
	@grep -q '^BENCH PASS$$' $(1) || (tail -20 $(1); exit 1)
	@grep -q '^status sync model: 13 synchronizers, seed [0-9]*, bounds $(2) and $(status_fail_bound_$(2)) ps$$' $(1) \
	  || (tail -20 $(1); echo "the model did not run at the bounds of grade $(2)"; exit 1)
	@awk '/tck edges less than the bound after a change/ { found = 1; exit !($$4 > 0 && $$14 > 0) } \
	  END { if (!found) exit 1 }' $(1) || (echo "the model resolved no status change"; exit 1)
endef

# RUNS
$(STATUS_DIR)/timeline_%.log: $(STATUS_RTL_INPUTS)
	@mkdir -p $(dir $@)
	$(call own_simulation,bafa_rld_tb,$(KIT_CELLS) $(OWN_RTL_FILES) $(STATUS_BENCH_FILES) +test=status \
	  $(call status_grade_args,$*),$@.run) || (tail -20 $@.run; exit 1)
	@grep -q '^BENCH PASS$$' $@.run || (tail -20 $@.run; exit 1)
	@mv $@.run $@

$(STATUS_DIR)/rtl_%.log: $(STATUS_RTL_INPUTS)
	@mkdir -p $(dir $@)
	$(call own_simulation,bafa_rld_tb,$(KIT_CELLS) $(OWN_RTL_FILES) $(STATUS_BENCH_FILES) $(STATUS_RTL_BINDS) +test=status \
	  $(call status_model_args,$*),$@.run) || (tail -20 $@.run; exit 1)
	$(call status_model_verdict,$@.run,$*)
	@mv $@.run $@

$(STATUS_DIR)/netlist_%.log: $(STATUS_NETLIST_INPUTS)
	@mkdir -p $(dir $@)
	$(call own_simulation,bafa_rld_tb,-f $(GATE_MODEL_LIST) $(SRC)rtl/bafa_pkg.sv $(STATUS_NETLIST) $(STATUS_BENCH_FILES) \
	  $(STATUS_CELL_BINDS) +test=status $(call status_model_args,$*),$@.run) || (tail -20 $@.run; exit 1)
	$(call status_model_verdict,$@.run,$*)
	@mv $@.run $@

STATUS_LOGS := $(foreach grade,$(STATUS_GRADES),$(addprefix $(STATUS_DIR)/,timeline_$(grade).log rtl_$(grade).log netlist_$(grade).log))

# Every run goes ahead when one before it fails, and the summary gives each result.
.PHONY: status-poll status-poll-selftest mutants-status mutants-status-selftest
status-poll:
	@failed=0; \
	for log in $(STATUS_LOGS); do \
	  if $(MAKE) --no-print-directory $$log; then result=pass; else result=FAIL; failed=1; log=$$log.run; fi; \
	  echo "STATUS $$result $$(basename $$log)"; \
	  grep -h '^status\|^BENCH FAIL' $$log 2>/dev/null | sed 's/^/  /'; \
	done; \
	exit $$failed

# SELF-TEST
# Two damaged copies of mbist.sv. In the first, running follows the engine's hold a cycle late
# instead of two, which only the timeline sees: done then leads the fall of running by exactly the
# bound, so the model can't resolve a read to the all-clear state. In the second, running is the
# hold itself and falls at the edge where done rises, as in release 1.1, which the model must read as
# an abort on the RTL and on a netlist whose running register takes the hold's clock and next state.
STATUS_SELFTEST_DIR := $(STATUS_DIR)/selftest
STATUS_SELFTEST_GRADES := 833 1000
MUTANT_RUNNING := running <= bist_hold \| hold_delayed;
MUTANT_DELAYED := hold_delayed <= bist_hold;
MUTANT_REVISION := REVISION = 4\x27h3;
SHORT_STRETCH_MISREAD := ^BENCH FAIL status: a finished run: MBIST_STATUS [01]*0 sampled .* after the release edge, expected [01]*1 
NO_STRETCH_MISREAD := ^BENCH FAIL status: a finished run read as aborted

$(STATUS_SELFTEST_DIR)/short_stretch/mbist.sv: $(SRC)rtl/mbist.sv
	@mkdir -p $(dir $@)
	perl -pe 's/$(MUTANT_RUNNING)/running <= bist_hold;/' $< > $@
	! cmp -s $< $@

$(STATUS_SELFTEST_DIR)/no_stretch/mbist.sv: $(SRC)rtl/mbist.sv
	@mkdir -p $(dir $@)
	perl -0pe 's/ *$(MUTANT_RUNNING)\n  end\n/  end\n\n  assign running = bist_hold;\n/ or die "no status stretch\n"' $< > $@

$(STATUS_SELFTEST_DIR)/no_stretch/final.v: $(STATUS_NETLIST)
	@mkdir -p $(dir $@)
	perl -0pe 'my ($$hold) = /(\\u_mbist\.bist_hold\$$\S*\s+\([^;]*;)/ or die "no bist_hold register\n";' \
	  -e 'my ($$clock) = $$hold =~ /\.CLK\(([^()]+)\)/; my ($$next) = $$hold =~ /\.D\(([^()]+)\)/;' \
	  -e 's/(\\u_mbist\.running\$$\S*\s+\([^;]*?\.CLK\()[^()]+/$$1$$clock/ or die "no running register\n";' \
	  -e 's/(\\u_mbist\.running\$$\S*\s+\([^;]*?\.D\()[^()]+/$$1$$next/ or die "no running register\n";' $< > $@

selftest_rtl_files = $(subst $(SRC)rtl/mbist.sv,$(STATUS_SELFTEST_DIR)/$(1)/mbist.sv,$(OWN_RTL_FILES))

$(STATUS_SELFTEST_DIR)/short_stretch_%.log: $(STATUS_SELFTEST_DIR)/short_stretch/mbist.sv $(STATUS_RTL_INPUTS)
	! $(call own_simulation,bafa_rld_tb,$(KIT_CELLS) $(call selftest_rtl_files,short_stretch) $(STATUS_BENCH_FILES) \
	  +test=status $(call status_grade_args,$*),$@.run)
	grep '$(SHORT_STRETCH_MISREAD)' $@.run || (tail -3 $@.run; exit 1)
	@mv $@.run $@

$(STATUS_SELFTEST_DIR)/no_stretch_rtl_%.log: $(STATUS_SELFTEST_DIR)/no_stretch/mbist.sv $(STATUS_RTL_INPUTS)
	! $(call own_simulation,bafa_rld_tb,$(KIT_CELLS) $(call selftest_rtl_files,no_stretch) $(STATUS_BENCH_FILES) \
	  $(STATUS_RTL_BINDS) +test=status $(call status_model_args,$*),$@.run)
	grep '$(NO_STRETCH_MISREAD)' $@.run || (tail -3 $@.run; exit 1)
	@mv $@.run $@

$(STATUS_SELFTEST_DIR)/no_stretch_netlist_%.log: $(STATUS_SELFTEST_DIR)/no_stretch/final.v $(STATUS_NETLIST_INPUTS)
	! $(call own_simulation,bafa_rld_tb,-f $(GATE_MODEL_LIST) $(SRC)rtl/bafa_pkg.sv $< $(STATUS_BENCH_FILES) \
	  $(STATUS_CELL_BINDS) +test=status $(call status_model_args,$*),$@.run)
	grep '$(NO_STRETCH_MISREAD)' $@.run || (tail -3 $@.run; exit 1)
	@mv $@.run $@

STATUS_SELFTEST_LOGS := $(foreach grade,$(STATUS_SELFTEST_GRADES),$(addprefix $(STATUS_SELFTEST_DIR)/, \
  short_stretch_$(grade).log no_stretch_rtl_$(grade).log no_stretch_netlist_$(grade).log))

status-poll-selftest:
	@failed=0; \
	for log in $(STATUS_SELFTEST_LOGS); do \
	  if $(MAKE) --no-print-directory $$log; then result=pass; else result=FAIL; failed=1; log=$$log.run; fi; \
	  echo "STATUS SELFTEST $$result $$(basename $$log)"; \
	  grep -h '^BENCH FAIL\|^BENCH PASS\|kept the old value' $$log 2>/dev/null | sed 's/^/  /'; \
	done; \
	exit $$failed

# MUTANTS OF THE STATUS STRETCH AND THE REVISION FIELD
# Each mutant changes one line of the status stretch in mbist.sv or of the revision in tap.sv, runs
# at MUTANT_GRADE, and is killed when a run fails on it that passes on the unchanged copy: the status
# poll without the model (the timeline), the poll with the model, the bench's BIST run, and the
# four-state test, which also reads the IDCODE. The unchanged copy must pass all four.
# A survivor listed in STATUS_EQUIVALENT is accepted with its reason below. Any other survivor, or a
# listed mutant that is killed, fails the target.
MUTANT_GRADE ?= 833
MUTANT_DIR := $(STATUS_DIR)/mutants_$(MUTANT_GRADE)
MUTANT_RUNS := timeline model bist xcheck

STATUS_MUTANTS := or_to_and or_to_xor delayed_alone hold_alone delayed_stuck_0 delayed_stuck_1 \
  delayed_inverted running_stuck_0 running_stuck_1 running_inverted revision_1 revision_2 revision_0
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
mutant_revision_1 := s/$(MUTANT_REVISION)/REVISION = 4\x27h1;/
mutant_revision_2 := s/$(MUTANT_REVISION)/REVISION = 4\x27h2;/
mutant_revision_0 := s/$(MUTANT_REVISION)/REVISION = 4\x27h0;/
mutant_none :=
mutant_file = rtl/$(if $(filter revision_%,$(1)),tap,mbist).sv

# running then rises two clk cycles after the start edge instead of one and falls as before. A
# status read samples at least 170 ns after the falling edge of tck in the Update-DR that raises
# start, so no read through the TAP can see the difference, for a refused start neither.
STATUS_EQUIVALENT := delayed_alone

MUTANT_RTL_FILES = $(subst $(SRC)$(call mutant_file,$*),$(MUTANT_DIR)/$*/$(notdir $(call mutant_file,$*)),$(OWN_RTL_FILES))

.PRECIOUS: $(MUTANT_DIR)/%/changed

$(MUTANT_DIR)/%/changed: $(OWN_RTL_FILES) status.mk
	@mkdir -p $(dir $@)
	perl -pe '$(mutant_$*)' $(SRC)$(call mutant_file,$*) > $(dir $@)$(notdir $(call mutant_file,$*))
	@if [ "$*" = none ]; then cmp -s $(SRC)$(call mutant_file,$*) $(dir $@)$(notdir $(call mutant_file,$*)); \
	  else ! cmp -s $(SRC)$(call mutant_file,$*) $(dir $@)$(notdir $(call mutant_file,$*)); fi \
	  || (echo "mutant $* did not apply as intended"; exit 1)
	@touch $@

# The verdict file holds one line a run, pass or FAIL, with the run's first FAIL line.
$(MUTANT_DIR)/%/verdict.txt: $(MUTANT_DIR)/%/changed $(STATUS_RTL_INPUTS) $(XCHECK_SOURCES)
	@rm -f $@.new
	@for run in $(MUTANT_RUNS); do \
	  log=$(MUTANT_DIR)/$*/$$run.log; \
	  case $$run in \
	    timeline) top=bafa_rld_tb; args="$(STATUS_BENCH_FILES) +test=status $(call status_grade_args,$(MUTANT_GRADE))" ;; \
	    model) top=bafa_rld_tb; args="$(STATUS_BENCH_FILES) $(STATUS_RTL_BINDS) +test=status $(call status_model_args,$(MUTANT_GRADE))" ;; \
	    bist) top=bafa_rld_tb; args="$(STATUS_BENCH_FILES) +test=bist $(call status_grade_args,$(MUTANT_GRADE))" ;; \
	    xcheck) top=xcheck_tb; args="$(filter-out %.svh,$(XCHECK_SOURCES))" ;; \
	  esac; \
	  if $(call own_simulation,$$top,$(KIT_CELLS) $(MUTANT_RTL_FILES) $$args,$$log) \
	    && grep -q '^BENCH PASS$$\|^XCHECK PASS$$' $$log; then \
	    echo "$$run pass" >> $@.new; \
	  else \
	    echo "$$run FAIL $$(grep -m1 '^BENCH FAIL\|^XCHECK FAIL' $$log || tail -1 $$log)" >> $@.new; \
	  fi; \
	done
	@mv $@.new $@

# A run that fails on the unchanged copy kills nothing, and fails the target.
mutants-status: $(foreach mutant,none $(STATUS_MUTANTS),$(MUTANT_DIR)/$(mutant)/verdict.txt)
	@failed=0; \
	baseline=$(MUTANT_DIR)/none/verdict.txt; \
	if grep -q FAIL $$baseline; then \
	  echo "the unchanged copy fails at grade $(MUTANT_GRADE):"; grep FAIL $$baseline | sed 's/^/  /'; failed=1; \
	fi; \
	for mutant in $(STATUS_MUTANTS); do \
	  killers=$$(awk 'NR == FNR { if ($$2 == "pass") usable[$$1] = 1; next } \
	    $$2 == "FAIL" && usable[$$1] { runs = runs " " $$1; if (reason == "") { reason = $$0; sub(/^[^ ]+ FAIL /, "", reason) } } \
	    END { if (runs != "") print runs ": " reason }' $$baseline $(MUTANT_DIR)/$$mutant/verdict.txt); \
	  equivalent=$$(echo " $(STATUS_EQUIVALENT) " | grep -c " $$mutant "); \
	  if [ -n "$$killers" ]; then \
	    printf 'MUTANT %-18s killed by%s\n' $$mutant "$$killers"; \
	    [ $$equivalent = 0 ] || { echo "  listed as equivalent but killed"; failed=1; }; \
	  elif [ $$equivalent = 1 ]; then \
	    printf 'MUTANT %-18s survived, equivalent at the ports\n' $$mutant; \
	  else \
	    printf 'MUTANT %-18s survived\n' $$mutant; failed=1; \
	  fi; \
	done; \
	exit $$failed

# With the equivalent mutant unlisted, its survival must fail the target.
mutants-status-selftest: $(foreach mutant,none $(STATUS_MUTANTS),$(MUTANT_DIR)/$(mutant)/verdict.txt)
	@mkdir -p $(STATUS_SELFTEST_DIR)
	! $(MAKE) --no-print-directory mutants-status STATUS_EQUIVALENT= > $(STATUS_SELFTEST_DIR)/mutants.log 2>&1
	grep '^MUTANT delayed_alone  *survived$$' $(STATUS_SELFTEST_DIR)/mutants.log
