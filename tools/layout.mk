# Layout tool

export OPENROAD_EXE = /usr/local/bin/laypnr

# ECO stage on the routed database, with the tool's own repair of routed timing
LAYOUT_ECO_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/eco.tcl

# Own layout checks on the routed database, run in the layout tool
LAYOUT_CHECK_THREADS ?= 4

.PHONY: check-hold-buffers check-clock-macros
check-hold-buffers:
	$(OPENROAD_EXE) -no_init -threads $(LAYOUT_CHECK_THREADS) -exit scripts/check_hold_buffers.tcl

check-clock-macros:
	$(OPENROAD_EXE) -no_init -threads $(LAYOUT_CHECK_THREADS) -exit scripts/check_clock_macros.tcl


# Layout tool on a script of OpenROAD commands, with no start-up file
LAYOUT_TCL = $(OPENROAD_EXE) -no_init -threads $(LAYOUT_CHECK_THREADS) -exit
