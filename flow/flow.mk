# Layout flow

FLOW_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(dir $(FLOW_MK))/..)
include $(PROJECT_DIR)/tools/layout.mk

# Take the build folder from BUILD, as synthesis does; a relative one lies under the project
BUILD ?= build
BUILD_DIR := $(abspath $(if $(filter /%,$(BUILD)),$(BUILD),$(PROJECT_DIR)/$(BUILD)))
LAYOUT_WORK ?= $(BUILD_DIR)/tcon
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/ihp-sg13g2/tcon/base
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/ihp-sg13g2/tcon/base
NETLIST ?= $(BUILD_DIR)/tcon/synth/tcon_chip.v
SDC ?= constraints/flow.sdc
NUM_CORES ?= 8

# Run the stock flow on the synthesized netlist
# The -o flags keep make from synthesizing again.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(LAYOUT_WORK) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(SDC)) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: layout-netlist floorplan place cts route eco final gds place-report check-floorplan \
  clean-floorplan clean-place clean-cts clean-route clean-final

# Take the netlist and constraints into the flow
# The -o flags above hide the netlist's date from the stock flow, so a netlist, constraints
# file or stage setting whose content changed removes the flow's first database, and every stage
# after it is redone. The constraints source their parts from their own folder, so the flow
# reads them in place.
STAGE_SETTINGS = $(addprefix $(PROJECT_DIR)/flow/,config.mk pad.tcl make_tracks.tcl scan_insert.tcl \
  floorplan.tcl pdn.tcl place_regions.tcl scan_stitch.tcl spare_cells.tcl constraints.tcl place_repair.tcl cts_prepare.tcl cts.tcl \
  global_route.tcl)

# Spare cell groups: 1 adds them (release 1.2), 0 builds release 1.1's layout. The choice goes into the
# inputs hash, so that switching it in a build folder starts the flow again.
TCON_SPARES ?= 1

layout-netlist:
	mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_LOGS)
	{ sha256sum $(NETLIST) $(PROJECT_DIR)/constraints/*.sdc $(STAGE_SETTINGS) | sed 's|  .*/|  |'; \
	  echo "TCON_SPARES=$(TCON_SPARES)"; } > $(LAYOUT_RESULTS)/inputs.sha256.new
	if ! cmp -s $(LAYOUT_RESULTS)/inputs.sha256.new $(LAYOUT_RESULTS)/inputs.sha256; then \
	  cp $(NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v; \
	  echo "source $(abspath $(SDC))" > $(LAYOUT_RESULTS)/1_2_yosys.sdc; \
	  rm -f $(LAYOUT_RESULTS)/1_synth.odb $(LAYOUT_RESULTS)/1_synth.sdc; \
	  mv $(LAYOUT_RESULTS)/inputs.sha256.new $(LAYOUT_RESULTS)/inputs.sha256; \
	  echo "layout-netlist: new netlist or constraints, the flow starts again"; \
	fi

# Stages, each leaving its database in the results folder
floorplan: layout-netlist
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) -f $(FLOW_MK) place-report

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# ECO stage on the routed database (5_route.odb to 6_1_fill.odb, the finish stage's input): it
# repairs the setup, hold and limit misses left on extracted parasitics. Its margins cover the gap to
# the sign-off's own extraction corners, measured on run 11 and on a forced ECO of its database
# (setup 0.10 ns better here, hold 0.02 ns better at most), and on run 17, where one net read
# 279.6 fF here and 308.6 fF at sign-off against a 300 fF limit, so pins within 15% of a slew
# or capacitance limit are repaired too.
ECO_SETUP_MARGIN ?= 0.15
ECO_HOLD_MARGIN ?= 0.03
ECO_LIMIT_MARGIN ?= 0.15
# Two rounds: where the second round is taken back, a third one stopped the router's repair with an
# internal error (an index past the last placement row) on both layouts of the SPI fence.
ECO_ROUNDS ?= 2
eco: route
	$(MAKE) -f $(FLOW_MK) $(LAYOUT_RESULTS)/6_1_fill.odb

$(LAYOUT_RESULTS)/6_1_fill.odb: $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_ECO_TCL) $(PROJECT_DIR)/flow/constraints.tcl
	$(ORFS) run RUN_SCRIPT=$(LAYOUT_ECO_TCL) RUN_LOG_NAME_STEM=5_4_eco \
	  TCON_CONSTRAINTS_TCL=$(PROJECT_DIR)/flow/constraints.tcl TCON_ECO_REPORT=$(LAYOUT_WORK)/eco.rpt \
	  TCON_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) TCON_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  TCON_ECO_LIMIT_MARGIN=$(ECO_LIMIT_MARGIN) TCON_ECO_ROUNDS=$(ECO_ROUNDS)
	test -s $@ -a -s $(LAYOUT_WORK)/eco.rpt

final: eco
	$(ORFS) finish

# Add the seal ring and metal fill to the merged GDS
# The kit's filler fills only inside a seal ring, so the ring is drawn first. Its Activ and poly
# step is left out: it takes far longer than the rest on a die of this size. The own fill step
# draws Activ and GatPoly tiles outside the cells and refills Metal2 to Metal5 where the kit's
# pattern leaves density windows short.
KLAYOUT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_WORK = $(LAYOUT_WORK)/objects/ihp-sg13g2/tcon/base
KLAYOUT_SG13 = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz

# finish_gds RESULTS WORK: seal, kit fill and own fill of RESULTS/6_1_merged.gds into RESULTS/6_final.gds
define finish_gds
	mkdir -p $(2)
	$(KLAYOUT_SG13) -r $(PROJECT_DIR)/flow/gds_finish.py -rd step=seal \
	  -rd input=$(1)/6_1_merged.gds -rd output=$(2)/6_2_sealed.gds
	$(KLAYOUT_SG13) -r $(KLAYOUT_KIT)/tech/scripts/filler.py -rd no_activ \
	  -rd output_file=$(2)/6_3_filled.gds $(2)/6_2_sealed.gds
	$(KLAYOUT_SG13) -r $(PROJECT_DIR)/flow/gds_finish.py -rd step=flatten \
	  -rd reference=$(2)/6_2_sealed.gds -rd input=$(2)/6_3_filled.gds \
	  -rd output=$(2)/6_4_flat.gds
	$(KLAYOUT_SG13) -r $(PROJECT_DIR)/flow/gds_finish.py -rd step=fill \
	  -rd input=$(2)/6_4_flat.gds -rd output=$(1)/6_final.gds
endef

gds: final
	$(ORFS) gds
	$(call finish_gds,$(LAYOUT_RESULTS),$(GDS_WORK))

# Write the placed DEF, its figures and a picture
# The picture needs OpenROAD's own viewer.
place-report:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report \
	  TCON_REPORT_SDC=$(abspath $(SDC)) TCON_FUNC_VIEW=0 TCON_ROUTE_CHECK=1 \
	  TCON_PLACED_DEF=$(LAYOUT_WORK)/placed.def TCON_FIGURES=$(LAYOUT_WORK)/placed_figures.txt
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report_flow_func \
	  TCON_REPORT_SDC=$(abspath $(SDC)) TCON_FUNC_VIEW=1 TCON_ROUTE_CHECK=0 \
	  TCON_FIGURES=$(LAYOUT_WORK)/placed_figures_flow_func.txt
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report_func \
	  TCON_REPORT_SDC=$(PROJECT_DIR)/constraints/func.sdc TCON_FUNC_VIEW=0 TCON_ROUTE_CHECK=0 \
	  TCON_FIGURES=$(LAYOUT_WORK)/placed_figures_func.txt
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/freeze_area.tcl RUN_LOG_NAME_STEM=freeze_area \
	  TCON_FIGURES=$(LAYOUT_WORK)/freeze_area.txt
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture \
	  TCON_PLACED_DEF=$(LAYOUT_WORK)/placed.def TCON_PICTURE=$(LAYOUT_WORK)/placed.png

# Hold the placed design to the floorplan and scan targets
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
check-floorplan:
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --def $(LAYOUT_WORK)/placed.def \
	  --config $(PROJECT_DIR)/flow/config.mk --global-route $(PROJECT_DIR)/flow/global_route.tcl \
	  --lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef --lef $(PLATFORM_LEF_DIR)/sg13g2_io.lef \
	  --lef $(PLATFORM_LEF_DIR)/bondpad_70x70.lef \
	  $(foreach m,256x48 512x16 512x32 512x64,--lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_$(m)_c2_bm_bist.lef)

# Restart from a stage
clean-floorplan clean-place clean-cts clean-route: clean-%:
	$(ORFS) clean_$*

clean-final:
	$(ORFS) clean_finish
	rm -f $(LAYOUT_RESULTS)/6_1_fill.odb $(LAYOUT_RESULTS)/6_1_fill.sdc $(LAYOUT_WORK)/eco.rpt

# Gate the placed design for continuous integration: constraints that match nothing,
# unconstrained endpoints, illegal macros and unconnected supplies
GATE_SDC ?= $(PROJECT_DIR)/constraints/func.sdc
place-gate:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/place_gate.tcl RUN_LOG_NAME_STEM=place_gate \
	  TCON_GATE_SDC=$(GATE_SDC) TCON_GATE_LOG=$(LAYOUT_WORK)/place_gate_sdc.log

# Write the placed netlist, with scan, for the equivalence check
placed-netlist:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=placed_netlist \
	  TCON_NETLIST_DB=$(LAYOUT_RESULTS)/3_place.odb TCON_NETLIST_OUT=$(LAYOUT_WORK)/placed.v

# Hand-off views of the routed chip: GDS, LEF, Liberty at slow and fast, netlist, SPEF at the three
# sign-off corners and the constraints of each mode
VIEWS_WORK = $(LAYOUT_WORK)
VIEWS_VARIANT ?= base
VIEWS_RESULTS = $(VIEWS_WORK)/results/ihp-sg13g2/tcon/$(VIEWS_VARIANT)
VIEWS_DIR = $(VIEWS_WORK)/views
VIEW_MODES = func mbist tap shift capture
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
STDCELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
IO_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
view_libs = $(STDCELL_LIB_DIR)/sg13g2_stdcell_$(1).lib $(IO_LIB_DIR)/sg13g2_io_$(2).lib \
  $(foreach size,256x48 512x16 512x32 512x64,$(SRAM_LIB_DIR)/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(3).lib)
VIEWS_RUN = $(ORFS) run WORK_HOME=$(VIEWS_WORK) FLOW_VARIANT=$(VIEWS_VARIANT) RUN_SCRIPT=$(PROJECT_DIR)/flow/views.tcl \
  TCON_VIEWS_DIR=$(VIEWS_DIR) TCON_VIEW_SDC_DIR=$(PROJECT_DIR)/constraints
VIEW_FILES = tcon_chip.gds tcon_chip.lef tcon_chip.v \
  tcon_chip_slow_1p08V_125C.lib tcon_chip_fast_1p32V_m40C.lib \
  $(foreach corner,$(VIEW_CORNERS),tcon_chip_$(corner).spef) $(foreach mode,$(VIEW_MODES),tcon_chip_$(mode).sdc)

# Each corner in a session of its own; the slow one also writes the abstract, netlist and constraints
# The SRAMs have no fast view at -40 C, so the fast corner takes theirs at -55 C, as the sign-off does.
views:
	test -s $(VIEWS_RESULTS)/6_final.odb -a -s $(VIEWS_RESULTS)/6_final.gds
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=views_slow TCON_VIEW_CORNER=slow_1p08V_125C TCON_VIEW_RC_SCALE=1.12 \
	  TCON_VIEW_LIBS="$(call view_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)" \
	  TCON_VIEW_MODES="$(VIEW_MODES)"
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=views_typ TCON_VIEW_CORNER=typ_1p20V_25C TCON_VIEW_RC_SCALE=1.0 \
	  TCON_VIEW_LIBS= TCON_VIEW_MODES=
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=views_fast TCON_VIEW_CORNER=fast_1p32V_m40C TCON_VIEW_RC_SCALE=0.88 \
	  TCON_VIEW_LIBS="$(call view_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)" \
	  TCON_VIEW_MODES=
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/tcon_chip.gds
	cd $(VIEWS_DIR) && for view in $(VIEW_FILES); do \
	  test -s $$view || { echo "views: $$view was not written"; exit 1; }; \
	done
	ls -l $(VIEWS_DIR)

# Picture of the routed chip for the README, small enough to commit
PICTURE_VARIANT ?= base
routed-picture:
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/routed_picture.tcl RUN_LOG_NAME_STEM=routed_picture \
	  TCON_ROUTED_DEF=$(LAYOUT_WORK)/results/ihp-sg13g2/tcon/$(PICTURE_VARIANT)/6_final.def TCON_PICTURE=$(PROJECT_DIR)/doc/figures/tcon_routed.png

# Panel output path of a routed layout: wire, RAM paths and clock-to-pad delays, one corner a session
# The figures and logs go to PANEL_WORK, so that a signed-off layout is read where it lies and left
# unchanged. The parasitics are the sign-off's, one SPEF file a corner in PANEL_SPEF_DIR.
PANEL_WORK ?= $(LAYOUT_WORK)
PANEL_SPEF_DIR ?= $(abspath $(LAYOUT_WORK)/../signoff/tcon/parasitics)
PANEL_SDC ?= $(PROJECT_DIR)/constraints/func.sdc
PANEL_RUN = $(ORFS) run WORK_HOME=$(PANEL_WORK) RUN_SCRIPT=$(PROJECT_DIR)/flow/panel_path.tcl \
  TCON_PANEL_ODB=$(LAYOUT_RESULTS)/6_final.odb TCON_PANEL_SDC=$(PANEL_SDC)

.PHONY: panel-path
panel-path:
	test -s $(LAYOUT_RESULTS)/6_final.odb
	$(PANEL_RUN) RUN_LOG_NAME_STEM=panel_path_slow TCON_PANEL_CORNER=slow_1p08V_125C \
	  TCON_PANEL_LIBS="$(call view_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)" \
	  TCON_PANEL_SPEF=$(PANEL_SPEF_DIR)/slow_1p08V_125C.spef \
	  TCON_PANEL_FIGURES=$(PANEL_WORK)/panel_path_slow_1p08V_125C.txt
	$(PANEL_RUN) RUN_LOG_NAME_STEM=panel_path_fast TCON_PANEL_CORNER=fast_1p32V_m40C \
	  TCON_PANEL_LIBS="$(call view_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)" \
	  TCON_PANEL_SPEF=$(PANEL_SPEF_DIR)/fast_1p32V_m40C.spef \
	  TCON_PANEL_FIGURES=$(PANEL_WORK)/panel_path_fast_1p32V_m40C.txt
	test -s $(PANEL_WORK)/panel_path_slow_1p08V_125C.txt -a -s $(PANEL_WORK)/panel_path_fast_1p32V_m40C.txt

# Metal-only ECO of the routed layout in spare cells (pixel-reset blank), as a layout variant
# The base must be a layout with spare cells (TCON_SPARES=1); the script stops on any other. The
# variant is made again when the base database, the script or the constraints change in content.
ECO_BASE ?= $(LAYOUT_RESULTS)
ECO_WORK ?= $(LAYOUT_WORK)
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/tcon/eco_pix_reset
ECO_GDS_WORK = $(ECO_WORK)/objects/ihp-sg13g2/tcon/eco_pix_reset
ECO_RUN = $(ORFS) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco_pix_reset
ECO_INPUTS = $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc $(PROJECT_DIR)/flow/eco_pix_reset.tcl \
  $(PROJECT_DIR)/flow/gds_finish.py $(PROJECT_DIR)/constraints/*.sdc

.PHONY: eco-pix-reset
eco-pix-reset:
	test -s $(ECO_BASE)/6_final.odb -a -s $(ECO_BASE)/6_final.sdc
	mkdir -p $(ECO_RESULTS)
	sha256sum $(ECO_INPUTS) | sed 's|  .*/|  |' > $(ECO_RESULTS)/inputs.sha256.new
	if cmp -s $(ECO_RESULTS)/inputs.sha256.new $(ECO_RESULTS)/inputs.sha256 && \
	  test -s $(ECO_RESULTS)/6_final.gds -a -s $(ECO_RESULTS)/6_final.def; then \
	  echo "eco-pix-reset: inputs unchanged, $(ECO_RESULTS) stands"; \
	else \
	  rm -f $(ECO_RESULTS)/inputs.sha256 $(ECO_RESULTS)/6_* $(ECO_WORK)/eco_pix_reset.rpt && \
	  $(MAKE) -f $(FLOW_MK) eco-pix-reset-build && \
	  mv $(ECO_RESULTS)/inputs.sha256.new $(ECO_RESULTS)/inputs.sha256; \
	fi

.PHONY: eco-pix-reset-build
eco-pix-reset-build:
	$(ECO_RUN) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_pix_reset.tcl RUN_LOG_NAME_STEM=6_0_eco_pix_reset \
	  TCON_ECO_BASE=$(ECO_BASE) TCON_ECO_SDC=$(PROJECT_DIR)/constraints/func.sdc \
	  TCON_ECO_REPORT=$(ECO_WORK)/eco_pix_reset.rpt
	test -s $(ECO_RESULTS)/6_1_fill.odb -a -s $(ECO_WORK)/eco_pix_reset.rpt
	$(ECO_RUN) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call finish_gds,$(ECO_RESULTS),$(ECO_GDS_WORK))
	test -s $(ECO_RESULTS)/6_final.def -a -s $(ECO_RESULTS)/6_final.gds
