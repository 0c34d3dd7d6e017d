# MKE slice layout settings

# Design
export DESIGN_NAME = mke_slice
export DESIGN_NICKNAME = mke_slice
export PLATFORM = asap7
export MKE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export MKE_FLOW = $(MKE_ROOT)/flow
export MKE_SDC = $(MKE_ROOT)/constraints/mke_slice.sdc
export SDC_FILE = $(MKE_SDC)
export VERILOG_FILES = $(MKE_ROOT)/build/synth/mke_slice/mke_slice.v

# Libraries and corners
# The slow corner drives setup and the fast one hold. The SRAMs have a
# typical view only, which both corners take.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MKE_SRAMS = fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MKE_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MKE_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The outline follows from the netlist in the floorplan hook: 58% cell
# utilization, spares included, over the core less the macros and halos.
export PRE_FLOORPLAN_TCL = $(MKE_FLOW)/mke_slice/floorplan_start.tcl
export MKE_UTILIZATION = 0.58
export MKE_SPARE_SHARE = 0.022
export MKE_CORE_MARGIN = 1.08
export POST_FLOORPLAN_TCL = $(MKE_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(MKE_FLOW)/mke_slice/pins.tcl
export REMOVE_ABC_BUFFERS = 0

# Column capture enables, kept as one gate each for the respin
export MKE_KEEP_NETS = *u_capture_enable.enable

# Macros
export MACRO_PLACEMENT_TCL = $(MKE_FLOW)/mke_slice/macro_place.tcl
export MKE_MACRO_HALO = 1.5
export MKE_HEAP_CHANNEL = 12.0
export MKE_TABLE_CHANNEL = 8.0
export MKE_FIFO_CHANNEL = 6.0
export MKE_FIFO_EAST_GAP = 16.0
export MACRO_PLACE_HALO = 1.5 1.5
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5

# Taps and power grid
export TAPCELL_TCL = $(MKE_FLOW)/taps.tcl
export MKE_TAP_DISTANCE = 25
export MKE_TAP_REACH = 30
export PDN_TCL = $(MKE_FLOW)/pdn.tcl
export MKE_PDN_PIN_LAYER = M6

# M5 straps at half the M6 pitch, over the cells and the SRAMs
# The thin M1 and M2 rails carry each cell's current to the nearest M5 strap.
# At 6.48 um the slice dropped 1.11% against its 1.0% share, worst at a clock
# leaf buffer. Halving the pitch over the cells alone left 1.04% at the
# result FIFO macro, whose M4 supply bars the M5 straps join.
export MKE_PDN_M5_PITCH = 3.24

# Pins and routing layers
# Signal pins on M2 and M4 alone
# In the mirrored copies at the top, M4 and M6 tracks can't both meet the
# pins, whose M6 shapes then had no access point, so M6 carries none.
export IO_PLACER_H = M2 M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(MKE_FLOW)/route_layers.tcl

# Scan
# Four chains on the core clock, stitched by location after the first
# global placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MKE_FLOW)/scan_stitch.tcl
export MKE_SCAN_CHAINS = clk_core scan_in[0] scan_out[0] \
                         clk_core scan_in[1] scan_out[1] \
                         clk_core scan_in[2] scan_out[2] \
                         clk_core scan_in[3] scan_out[3]
export MKE_SCAN_ENABLE = scan_en
export MKE_SCAN_FREE = 1
export MKE_SCAN_AVOID_END = *sync*first* *sync*stage[0]*
export MKE_SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R

# Placement
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(MKE_FLOW)/spares.tcl
export POST_RESIZE_TCL = $(MKE_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(MKE_FLOW)/mke_slice/spares_hold.tcl
export MKE_SPARE_PITCH = 16.0
export MKE_SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R \
                         AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AND2x2_ASAP7_75t_R \
                         OR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO21x1_ASAP7_75t_R \
                         NAND3x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
export MKE_SPARE_TIE = TIELOx1_ASAP7_75t_R
export TNS_END_PERCENT = 100

# Clock tree
# SLVT buffers up to x24 bring the tree's latency at SS from 307 to 317 ps
# down to 182 to 193 ps at the clock tree stage. Its 383 buffers add little
# to the SLVT share. A cluster span of 60 um keeps the register arrivals
# within 11 ps, against 13 ps at the default span.
export PRE_CTS_TCL = $(MKE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(MKE_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_CLUSTER_DIAMETER = 60
export HOLD_SLACK_MARGIN = 20
