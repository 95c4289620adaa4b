# Butare-PS flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = butare_ps
export DESIGN_NICKNAME = butare_ps
export FLOW_VARIANT ?= base
export WORK_HOME ?= $(PROJECT_DIR)/build/orfs

# run settings
export NUM_CORES = 4
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1

# sources
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(RTL_DIR)/butare_pkg.sv \
  $(filter-out %/butare_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/sdc/func.sdc

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIER_SEPARATOR = /
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680

# floorplan
# The outline was fixed at RTL freeze from 52% planned utilization. The core
# stays on the Metal2 and Metal3 track grids, with room for the ring.
export DIE_AREA = 0 0 2774.880 1751.400
export CORE_AREA = 17.280 17.640 2757.600 1733.760
export FLOORPLAN_UTILIZATION = 0.52
export MACRO_HALO = 10
# The side keep-out closes the 60 um gaps between neighbouring SRAMs to
# cells, and they stay routing passages. Rows in a gap are too short to meet
# a strap of each supply at this pitch: with a 10 um keep-out their VSS hung
# on a short strap piece (VSS drop 1.86%, run R5), and with 2 um the strap
# met the rail ends part way and broke TopVia1 and Metal5 rules (50 markers,
# run R4).
export MACRO_SIDE_HALO = 31
export ROUTING_CHANNEL = 110
export MACRO_GAP = 60
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/supply_pins.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(PROJECT_DIR)/flow/make_tracks.tcl

# placement
# Timing-driven placement stays off because scan flops confuse it on this kit.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/resize_pre.tcl

# clock tree
# The trunk from the northwest corner is placed by the PRE hook, and the tree
# builder builds the leaves of the gated nets that it lists. Liberty's fanout
# limit of 8 binds the tree too. Timing is repaired in the POST hook after
# the constraints are read again with the tree built.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 300 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export BUTARE_SDC = $(PROJECT_DIR)/sdc/func.sdc

# estimates with clock wires on Metal4 and Metal5
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/set_rc.tcl

# timing repair at both corners
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.08

# routing
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl

# Two rounds of antenna repair after detailed routing. In run R3 a third to
# fifth round inserted no diode and only rerouted, five minutes each; the
# routed repair stage repairs antennas again after its own routing.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# fill without decap, which breaks Metal1 spacing here
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
