# Wulfenite-TCON speed-grade timing

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/layout.mk

# Timing of the 150 MHz grade on a routed database, against release 1.2's period as a baseline
# Each period, mode and corner is timed in a run of its own, on the sign-off's parasitics of that
# corner, and the path classes of all runs are tabled at the end.
BUILD ?= build
GRADE_TIMING_OUT ?= $(BUILD)/grade150/timing
GRADE_TIMING_DB ?= $(BUILD)/tcon/results/ihp-sg13g2/tcon/base/6_final.odb
GRADE_TIMING_SPEF_DIR ?= $(BUILD)/signoff/tcon/parasitics
GRADE_TIMING_PERIODS ?= 6.667 8.333
GRADE_TIMING_MODES = func mbist tap
GRADE_SRAM_SIZES = 256x48 512x16 512x32 512x64
grade_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$(2).lib \
  $(foreach size,$(GRADE_SRAM_SIZES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(3).lib)
GRADE_SLOW = slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
GRADE_FAST = fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C

# grade_run PERIOD MODE CORNER CORNER_NAME LIBERTY_CORNERS
define grade_run
	GRADE_DB=$(GRADE_TIMING_DB) GRADE_PERIOD=$(1) GRADE_MODE=$(2) GRADE_CORNER=$(3) \
	  GRADE_SDC=$(GRADE_TIMING_OUT)/$(1)/constraints/$(2).sdc GRADE_SPEF=$(GRADE_TIMING_SPEF_DIR)/$(4).spef \
	  GRADE_LIBS="$(call grade_libs,$(word 1,$(5)),$(word 2,$(5)),$(word 3,$(5)))" GRADE_OUT=$(GRADE_TIMING_OUT)/$(1) \
	  $(LAYOUT_TCL) scripts/grade_timing.tcl \
	  > $(GRADE_TIMING_OUT)/$(1)/$(2).$(3).log 2>&1 || { tail -5 $(GRADE_TIMING_OUT)/$(1)/$(2).$(3).log; exit 1; }
	grep '^grade_timing:' $(GRADE_TIMING_OUT)/$(1)/$(2).$(3).log

endef

# grade_constraints PERIOD
define grade_constraints
	python3 scripts/grade_constraints.py --period $(1) --source constraints --out $(GRADE_TIMING_OUT)/$(1)/constraints

endef

.PHONY: grade-timing
grade-timing:
	$(foreach period,$(GRADE_TIMING_PERIODS),$(call grade_constraints,$(period)))
	$(foreach period,$(GRADE_TIMING_PERIODS),$(foreach mode,$(GRADE_TIMING_MODES),$(call grade_run,$(period),$(mode),slow,slow_1p08V_125C,$(GRADE_SLOW))$(call grade_run,$(period),$(mode),fast,fast_1p32V_m40C,$(GRADE_FAST))))
	python3 scripts/grade_classes.py table $(GRADE_TIMING_OUT) $(GRADE_TIMING_PERIODS)
