# Wulfenite-TCON layout settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = tcon_chip
export DESIGN_NICKNAME = tcon
export NUM_CORES ?= 8

# Synthesized netlist and constraints, read as they are
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/tcon/synth/tcon_chip.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc

# The hooks read the SDC themselves, because the flow's own copy loses crossing bounds and SDC_FILE
# is unset after synthesis
export TCON_SDC = $(abspath $(SDC_FILE))

# SRAM views, taken from the kit because the platform lacks 512x16 and 512x32
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast

# Cells
# Keep pad cells out of buffering
export DONT_USE_CELLS += sg13g2_IOPad*
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Floorplan
# Sides of 1747.2 um (core) and 2468 um (die), derived in floorplan.tcl.
export DIE_AREA = 0 0 2468 2468
# The core edges sit on the site grid (0.48 x 3.78 um).
export CORE_AREA = 360 359.1 2107.2 2109.24
export FOOTPRINT_TCL = $(FLOW_DIR)/pad.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export DONT_BUFFER_PORTS = 1
export REMOVE_ABC_BUFFERS = 1

# Scan flops replace plain ones ahead of the floorplan, before the grid (where the swap fails) and
# before dead-logic removal, which would take away the scan enable gate while it drives nothing.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_insert.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
# The panel RAM at the east end of its row, by the panel pads (1), or at the west end (0)
export TCON_PANEL_EAST ?= 1
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
# Cells fill about a third of the free area, so 0.55 keeps the bands compact without crowding the macro pins.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export TCON_SCAN_CHAINS = 8
# Spare cell groups, added after the first placement and ahead of the scan stitching
export TCON_SPARES ?= 1
export TCON_SPARES_TCL = $(FLOW_DIR)/spare_cells.tcl
export TCON_SPARES_REPORT = $(WORK_HOME)/spare_cells.rpt
# The SPI receive logic is fenced at its pads, and the panel output registers are fixed at the
# core's east edge by theirs, ahead of the first placement, which the scan stitching makes.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_regions.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/constraints.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/constraints.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/constraints.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export TCON_SCAN_REPORT = $(WORK_HOME)/scan_chains.rpt

# Clock tree
# The kit's fanout limit of 8 binds the tree too, and CTS_ARGS replaces the flow's own cluster
# setting, so it is repeated here. The tree builder spends skew on timing unless bounded. A
# distance between buffers of 150 um made the tree 51 levels deep (3.5 ns of latency), and the
# tree builder needs none, so it is left out.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.2
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
# Routing took 0.05 ns of the hold margin at the SRAM inputs, so the repairs keep 0.15 ns.
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.0

# Design rule repair
# Extracted wires came out up to 6% over the estimates of global routing (a read data flop of
# coef_ram1 at 317 fF against its 300 fF limit), so capacitance and slew are repaired with 20% in hand.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/constraints.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/constraints.tcl
