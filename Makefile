# Wulfenite-TCON build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

export BUILD THREADS

.PHONY: all test bench early signoff ci clean

all: gds

# Testbench on RTL
test bench:
	scripts/run_bench.sh

# Tool-specific rules: synthesis, equivalence, layout
include tools/tools.mk
-include tools/layout.mk
-include flow/flow.mk

# Constraints against the limits before routing
early: synth
	signoff run signoff/tcon.toml --early $(SYNTH_NETLIST) --out $(BUILD)/signoff/tcon.early

# Continuous integration: function checks, flow to global placement, equivalence, early checks
ci:
	scripts/ci.sh

# Whole sign-off from a clean build
signoff: gds
	signoff run signoff/tcon.toml -j $(THREADS)
	scripts/own_checks.sh

clean:
	rm -rf $(BUILD)/*
