# Wulfenite-TCON build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

export BUILD THREADS

.PHONY: all test bench early place cts route final gds views signoff own-checks ci clean

all: gds

# Testbench on RTL
test bench:
	scripts/run_bench.sh

# Tool-specific rules: synthesis and equivalence
include tools/tools.mk

# Layout stages, each saving its database
place cts route final: synth
	$(MAKE) -f flow/flow.mk $@ NUM_CORES=$(THREADS)

# Constraints against the limits before routing
early: place
	signoff run signoff/tcon.toml --early $(BUILD)/tcon/placed.def --out $(BUILD)/signoff/tcon.early

# Continuous integration: function checks, flow to global placement, equivalence, early checks
ci:
	scripts/ci.sh

# Layout from synthesis to the GDS, and the hand-off views
gds: synth
	$(MAKE) -f flow/flow.mk gds NUM_CORES=$(THREADS)

views: gds
	$(MAKE) -f flow/flow.mk views NUM_CORES=$(THREADS)

# Whole sign-off from a clean build: the command, the MBIST power run, then the own checks
signoff: views
	signoff run signoff/tcon.toml -j $(THREADS)
	signoff run signoff/tcon.toml -D power_workload=test=mbist -D power_mode=mbist --only power,ir --out $(BUILD)/signoff/tcon.mbist -j $(THREADS)
	scripts/own_checks.sh

own-checks:
	scripts/own_checks.sh

clean:
	rm -rf $(BUILD)/*
