# Wulfenite-TCON build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

export BUILD THREADS

.PHONY: all test bench eco-sources eco-bench eco-synth eco-layout early place cts route final gds views signoff \
  signoff-tcon signoff-eco own-checks own-cases grade-timing ci clean

all: gds

# Testbench on RTL, at the core clock period given in ns
PERIOD_NS ?= 8.333

test bench:
	PERIOD_NS=$(PERIOD_NS) scripts/run_bench.sh

# Sources patched for the metal-only ECO, and the testbench on them with their design.json's runs
eco-sources:
	scripts/eco_apply.sh $(BUILD)/eco/src

eco-bench: eco-sources
	BENCH_SOURCES=$(BUILD)/eco/src BENCH_BUILD=$(BUILD)/eco/bench PERIOD_NS=$(PERIOD_NS) scripts/run_bench.sh

# Tool-specific rules: synthesis and equivalence
include tools/tools.mk

# Synthesis of the patched RTL, which the ECO's equivalence proofs take as their reference
eco-synth: eco-sources
	$(MAKE) synth SYNTH_DIR=$(BUILD)/eco/synth RTL_FILES="$(addprefix $(BUILD)/eco/src/,$(RTL_FILES))"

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

# Layout from synthesis to the GDS, the metal-only ECO on it, and the hand-off views of the ECO chip
gds: synth
	$(MAKE) -f flow/flow.mk gds NUM_CORES=$(THREADS)

eco-layout: gds
	$(MAKE) -f flow/flow.mk eco-pix-reset NUM_CORES=$(THREADS)

views: eco-layout
	$(MAKE) -f flow/flow.mk views VIEWS_VARIANT=eco_pix_reset NUM_CORES=$(THREADS)

# Whole sign-off from a clean build: the base layout as tcon and the ECO as tcon_eco, side by side
# Each whole run takes power from MBIST, the heavier workload, and a second run takes the
# functional workload's power for comparison. Every step runs, and the target fails after the
# last one if any failed.
SIGNOFF_JOBS ?= $(THREADS)

signoff: views eco-synth
	status=0; \
	$(MAKE) --no-print-directory -O -j2 -k signoff-tcon signoff-eco || status=1; \
	scripts/check_cases.sh || status=1; \
	LAYOUT_VARIANT=eco_pix_reset scripts/check_cases.sh || status=1; \
	exit $$status

# sign_off NAME VARIANT: whole run, workload power run and own checks of one configuration
define sign_off
	status=0; \
	signoff run signoff/$(1).toml -D build=$(BUILD) --out $(BUILD)/signoff/$(1) -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/$(1).toml -D build=$(BUILD) -D power_workload=test=workload -D power_mode=func \
	  --only power,ir --out $(BUILD)/signoff/$(1).workload -j $(SIGNOFF_JOBS) || status=1; \
	LAYOUT_VARIANT=$(2) SIGNOFF_REPORT=$(BUILD)/signoff/$(1)/report.json \
	  WORKLOAD_REPORT=$(BUILD)/signoff/$(1).workload/report.json scripts/own_checks.sh || status=1; \
	exit $$status
endef

signoff-tcon:
	$(call sign_off,tcon,base)

signoff-eco:
	$(call sign_off,tcon_eco,eco_pix_reset)

own-checks:
	scripts/own_checks.sh

# Each own check on a bad input, which it must fail
own-cases:
	scripts/check_cases.sh

# Timing of the 150 MHz grade on release 1.2's routed ECO layout, analysis only
# It reads the parasitics that the ECO's whole sign-off extracted, so run it after make signoff.
grade-timing:
	$(MAKE) -f flow/grade_timing.mk grade-timing LAYOUT_CHECK_THREADS=$(THREADS)

clean:
	rm -rf $(BUILD)/*
