# OWN CHECKS
# Command lines for the project's own checks, called from the Makefile's own section with the
# files and plusargs as arguments.

# $(1): testbench top, $(2): sources and plusargs, $(3): log. poppy runs in four states, reads
# the kit's cell models without their timing blocks, and exits 1 on $error or $fatal.
own_simulation = $(SIMULATOR) sim -nospecify --threads $(THREADS) +incdir+$(SRC)tests --top $(1) $(2) > $(3) 2>&1

# $(1): Tcl script, $(2): log, $(3): settings for the script as NAME=value.
own_layout_run = $(3) FLOW_DIR=$(FINAL_DIR) $(LAYOUT) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1
