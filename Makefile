# Wulfenite-TCON build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

export BUILD THREADS

.PHONY: all test bench early place cts route final gds views signoff own-checks own-cases grade-timing ci clean

all: gds

# Testbench on RTL, at the core clock period given in ns
PERIOD_NS ?= 8.333

test bench:
	PERIOD_NS=$(PERIOD_NS) scripts/run_bench.sh

# Tool-specific rules: synthesis and equivalence
include tools/tools.mk

# Layout stages, each saving its database
place cts route final: synth
	$(MAKE) -f flow/flow.mk $@ NUM_CORES=$(THREADS)

# Constraints against the limits before routing
early: place
	signoff run signoff/tcon.toml -D build=$(BUILD) --early $(BUILD)/tcon/placed.def --out $(BUILD)/signoff/tcon.early \
	  -j $(THREADS)

# Continuous integration: function checks, flow to global placement, equivalence, early checks
# CI takes every core of the machine unless THREADS is given, while the build targets keep 8.
ci:
	$(if $(filter file,$(origin THREADS)),env -u THREADS) scripts/ci.sh

# Layout from synthesis to the GDS, and the hand-off views
gds: synth
	$(MAKE) -f flow/flow.mk gds NUM_CORES=$(THREADS)

views: gds
	$(MAKE) -f flow/flow.mk views NUM_CORES=$(THREADS)

# Whole sign-off from a clean build
# The whole run takes power from MBIST, the heavier workload, and a second run takes the
# functional workload's power for comparison. Every step runs, and the target fails after the
# last one if any failed. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv after a
# change that moves them.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=

signoff: views
	status=0; \
	signoff run signoff/tcon.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/tcon -j $(SIGNOFF_JOBS) \
	  || status=1; \
	signoff run signoff/tcon.toml -D build=$(BUILD) -D power_workload=test=workload -D power_mode=func \
	  --only power,ir --out $(BUILD)/signoff/tcon.workload -j $(SIGNOFF_JOBS) || status=1; \
	SIGNOFF_REPORT=$(BUILD)/signoff/tcon/report.json WORKLOAD_REPORT=$(BUILD)/signoff/tcon.workload/report.json \
	  scripts/own_checks.sh || status=1; \
	scripts/check_cases.sh || status=1; \
	exit $$status

own-checks:
	scripts/own_checks.sh

# Each own check on a bad input, which it must fail
own-cases:
	scripts/check_cases.sh

# Timing of the 150 MHz grade on the routed layout, analysis only
# It reads the parasitics that the whole sign-off extracted, so run it after make signoff.
grade-timing:
	$(MAKE) -f flow/grade_timing.mk grade-timing LAYOUT_CHECK_THREADS=$(THREADS)

clean:
	rm -rf $(BUILD)/*
