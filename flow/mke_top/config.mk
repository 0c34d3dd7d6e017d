# MKE top layout settings

export DESIGN_NAME = mke_top
export DESIGN_NICKNAME = mke_top
export PLATFORM = asap7
TOP_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)

# Netlist, constraints and the slice views
# The slice's abstract and its timing views at each corner come from the slice
# flow. make sets TOP_SYNTH_NETLIST and TOP_SLICE_VIEWS.
export SYNTH_NETLIST_FILES = $(TOP_SYNTH_NETLIST)
export SDC_FILE = $(TOP_ROOT)/constraints/mke_top.sdc
export MKE_SDC = $(SDC_FILE)
export SLICE_LEF = $(TOP_SLICE_VIEWS)/mke_slice.lef
export TOP_SRAMS = fakeram7_64x256 fakeram7_128x64 fakeram_256x128
export ADDITIONAL_LEFS = $(SLICE_LEF) $(foreach m,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)

# Libraries and corners
# The slow corner drives setup and the fast one hold. The SRAMs have a typical
# view only, which both corners take.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export TOP_SRAM_LIBS = $(foreach m,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LIBS = $(TOP_SLICE_VIEWS)/mke_slice_ss.lib $(TOP_SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/mke_slice_ss.lib $(TOP_SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/mke_slice_ff.lib $(TOP_SRAM_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(TOP_SLICE_GDS)

# Floorplan
# The spine holds the top's own cells beside its six SRAMs with their 1.5 um
# halos, and its width follows from the 62% starting utilization. With the
# port crossings split between 12 um channels and the south margin, 56 um
# also keeps the die under its area goal (see runs/).
export SPINE_WIDTH ?= 56
export TOP_NORTH_SECTION ?= 24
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
export FASTROUTE_TCL = $(TOP_FLOW)/route_layers.tcl

# Accept the last tracks of overflow in the middle of the spine
# About 150 to 300 tracks stay over in a band where the north slices' pin
# zones begin, and a stricter route stops there although detailed routing
# clears it (runs/). The layout check holds the channels and margins to no
# overflow in both the flow's route and a fresh one.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export MKE_UPPER_ADJUSTMENT ?= 0.10
export MKE_M3_ADJUSTMENT ?= 0.20
export MIN_CLK_ROUTING_LAYER = M4

# Scan
# Flops are swapped after the floorplan. The top's own chains are stitched by
# location after global placement: two on the core clock and one on the APB
# clock. The slices' chains are wired in the RTL.
export MKE_SCAN_ENABLE = scan_en
export MKE_SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export MKE_SCAN_CHAINS = clk_core scan_in[16] scan_out[16] \
                         clk_core scan_in[17] scan_out[17] \
                         clk_apb scan_in[18] scan_out[18]
export MKE_SCAN_AVOID_END = *first*
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/after_global_place.tcl

# Spares
# Gate groups cover the spine 16 um apart, so that every cell lies within
# 17.7 um of one, and spare scan flops stand beside the APB registers for a
# later control bit.
export MKE_MACRO_HALO = 1.512
export MKE_SPARE_SHARE = 0.022
export MKE_SPARE_PITCH = 16.0
export MKE_SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R \
                         AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AND2x2_ASAP7_75t_R \
                         OR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO21x1_ASAP7_75t_R \
                         NAND3x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
export MKE_SPARE_TIE = TIELOx1_ASAP7_75t_R
export MKE_SPARE_FLOP = SDFHx1_ASAP7_75t_R
export MKE_SPARE_FLOPS = 2
export MKE_APB_REGISTERS ?= *apb*
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/pockets.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/port_buffers.tcl
export MKE_PORT_BUFFER = BUFx12f_ASAP7_75t_R
export MKE_POCKET_BUFFER = BUFx12f_ASAP7_75t_R

# Link band (trial)
# make top MKE_LINK_BAND_ROWS=12 sets the link's stages down in a band of
# rows along the north margin's south edge. Each bit's two stages then stand
# about 220 um apart, with one strong inverter driving the span between them.
export MKE_LINK_BAND_ROWS ?=
export MKE_LINK_BUFFERS_IN_BAND ?=
export MKE_LINK_DRIVER = INVx11_ASAP7_75t_R
export MKE_LINK_REPEATER = BUFx8_ASAP7_75t_R
export MKE_BAND_GRID ?=
export MKE_BAND_MARGIN ?=

# Local grid strengthening (trial, off by default)
# With MKE_GRID_LOCAL=edge (or 1), grid_local.tcl doubles the M5 straps in
# the spine's north end and the north-west pocket; with MKE_GRID_LOCAL=band,
# over the link band's rows, drawn once the cells are spread.
# MKE_BAND_MARGIN sets the north margin's height with the band (plan.tcl).
export MKE_GRID_LOCAL ?=
export MKE_GRID_LOCAL_DEPTH ?=

# Crossings on double-width M6
# egress_tready reaches the egress clock gate's enable, which is timed at the
# gate's clock pin ahead of the gated branch.
export MKE_WIDE_CROSSINGS = egress_tready

# Clock tree
# The tree balances the top's registers to the slices' insertion delay,
# which their timing views give as clock tree paths.
export PRE_CTS_TCL = $(TOP_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(TOP_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export HOLD_SLACK_MARGIN = 20

# Link nets on M4 to M7 (review B1)
export PRE_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/tools/link_layers.tcl

# Routed repair
# The last misses after routing are repaired on extracted parasitics.
export POST_DETAIL_ROUTE_TCL = $(TOP_ROOT)/tools/route_repair.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_layers.tcl
