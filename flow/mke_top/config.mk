# MKE top layout settings

export DESIGN_NAME = mke_top
export DESIGN_NICKNAME = mke_top
export PLATFORM = asap7
TOP_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)

# Netlist, constraints and the slice views
# The slice's abstract and timing views come from the slice flow, and make sets
# their paths. Without them the top cannot be floorplanned.
export SYNTH_NETLIST_FILES = $(TOP_SYNTH_NETLIST)
export SDC_FILE = $(TOP_ROOT)/constraints/mke_top.sdc
export CORNER = WC
export ADDITIONAL_LEFS = $(SLICE_LEF) \
    $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
    $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(SLICE_LIB) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
# The spine width follows from the top's cell area at 62% utilization beside
# its six SRAMs and their halos (see the floorplan section of the plan). The
# north section above the query keys holds the clock and reset entry, the APB
# block and the link stages.
export SPINE_WIDTH ?= 40
export TOP_NORTH_SECTION ?= 45
export DIE_AREA = $(shell SPINE_WIDTH=$(SPINE_WIDTH) tclsh $(TOP_FLOW)/outline.tcl $(SLICE_LEF) die)
export CORE_AREA = $(DIE_AREA)
export FOOTPRINT_TCL = $(TOP_FLOW)/footprint.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 1.512 1.512
export MACRO_ROWS_HALO_X = 1.512
export MACRO_ROWS_HALO_Y = 1.512
export PRE_TAPCELL_TCL = $(TOP_FLOW)/channels.tcl
export PDN_TCL = $(TOP_FLOW)/grid.tcl
export POST_PDN_TCL = $(TOP_FLOW)/grid_finish.tcl

# Placement
export PLACE_DENSITY ?= 0.70
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
