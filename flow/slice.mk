# MKE slice: synthesis, floorplan, placement and views

SLICE_CONFIG = flow/mke_slice/config.mk
SLICE_BUILD = build/mke_slice
SLICE_SYNTH = build/synth/mke_slice
SLICE_NETLIST = $(SLICE_SYNTH)/mke_slice.v
SLICE_SDC = constraints/mke_slice.sdc
SLICE_VIEWS_SDC = constraints/mke_slice.views.sdc
SLICE_RESULTS = $(SLICE_BUILD)/results/asap7/mke_slice/base
SLICE_REPORTS = $(SLICE_BUILD)/reports/asap7/mke_slice/base
SLICE_STAMPS = $(SLICE_BUILD)/stamps
# Thread count
# Placement and routing repeat exactly only at a fixed thread count, and the
# signed-off slice was built at four.
SLICE_THREADS ?= 4
SLICE_ORFS = $(ORFS) NUM_CORES=$(SLICE_THREADS) DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) WORK_HOME=$(abspath $(SLICE_BUILD))
RUN_STAGE = flow/run_stage.sh

# Synthesis settings
SLICE_RTL = rtl/mke_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_VT = RVT LVT
SLICE_SRAMS = fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeregfile_128x64
SLICE_DONT_TOUCH = *.u_capture_enable

# Stage inputs
SLICE_FLOORPLAN_FILES = $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_CONFIG) tools/flow.mk \
  flow/mke_slice/floorplan_start.tcl flow/keep_cells.tcl \
  flow/mke_slice/outline.tcl flow/mke_slice/macro_place.tcl flow/mke_slice/pins.tcl \
  flow/scan_swap.tcl flow/taps.tcl flow/pdn.tcl flow/route_layers.tcl
SLICE_PLACE_FILES = $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/2_floorplan.sdc $(SLICE_CONFIG) \
  flow/scan_stitch.tcl flow/spares.tcl flow/place_repair.tcl flow/mke_slice/spares_hold.tcl
SLICE_CTS_FILES = $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/3_place.sdc $(SLICE_SDC) $(SLICE_CONFIG) \
  flow/cts_pre.tcl flow/cts_post.tcl
SLICE_ROUTE_FILES = $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/4_cts.sdc $(SLICE_CONFIG)

.PHONY: slice slice-synth slice-floorplan slice-place slice-cts slice-route
.PHONY: slice-final slice-views slice-picture slice-early slice-columns

slice: slice-final slice-views slice-picture

slice-synth: THREADS = $(SLICE_THREADS)
slice-synth:
	@$(RUN_STAGE) $(SLICE_STAMPS)/synth.hash $(SLICE_NETLIST) \
	  '$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT_FILES)' \
	  '$(SLICE_VT) $(SLICE_SRAMS) $(SLICE_DONT_TOUCH)' \
	  sh -c "$(call synthesize,mke_slice,$(SLICE_NETLIST),$(SLICE_RTL),$(SLICE_SDC),$(SLICE_VT),$(SLICE_SRAMS),$(SLICE_DONT_TOUCH))"

slice-floorplan: slice-synth
	@$(RUN_STAGE) $(SLICE_STAMPS)/floorplan.hash $(SLICE_RESULTS)/2_floorplan.odb \
	  '$(SLICE_FLOORPLAN_FILES)' '' \
	  sh -c "mkdir -p $(SLICE_RESULTS) && \
	    cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v && \
	    cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc && \
	    $(SLICE_ORFS) do-1_synth do-floorplan"

slice-place: slice-floorplan
	@$(RUN_STAGE) $(SLICE_STAMPS)/place.hash $(SLICE_BUILD)/placed.def \
	  '$(SLICE_PLACE_FILES) flow/report_stage.tcl' '' \
	  sh -c "$(SLICE_ORFS) do-place && \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) \
	      MKE_STAGE_DB=3_place.odb MKE_STAGE_DEF=$(abspath $(SLICE_BUILD))/placed.def \
	      RUN_LOG_NAME_STEM=3_report"

slice-cts: slice-place
	@$(RUN_STAGE) $(SLICE_STAMPS)/cts.hash $(SLICE_RESULTS)/4_cts.odb \
	  '$(SLICE_CTS_FILES)' '' $(SLICE_ORFS) do-cts

slice-route: slice-cts
	@$(RUN_STAGE) $(SLICE_STAMPS)/route.hash $(SLICE_RESULTS)/5_route.odb \
	  '$(SLICE_ROUTE_FILES)' '' $(SLICE_ORFS) do-route

# Finished layout and GDS
# The fill step and the final report write 6_final.odb, .def, .v and .spef.
SLICE_FINAL_FILES = $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc $(SLICE_CONFIG)

slice-final: slice-route
	@$(RUN_STAGE) $(SLICE_STAMPS)/final.hash $(SLICE_RESULTS)/6_final.gds \
	  '$(SLICE_FINAL_FILES)' '' \
	  sh -c "rm -f $(SLICE_RESULTS)/6_*.gds && $(SLICE_ORFS) do-finish && $(SLICE_ORFS) do-gds"

# Timing views and abstract of the routed slice
# Each corner's Liberty is written in a session of its own, with that
# corner alone loaded, from the constraints without driving cells.
slice-views: slice-final
	@$(RUN_STAGE) $(SLICE_STAMPS)/views.hash $(SLICE_BUILD)/views/mke_slice_ff.lib \
	  '$(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef $(SLICE_VIEWS_SDC) $(SLICE_SDC) flow/write_views.tcl' '' \
	  sh -c "for corner in WC:ss TC:tt BC:ff; do \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/write_views.tcl) CORNER=\$${corner%%:*} CORNERS= \
	      MKE_VIEW_NAME=\$${corner##*:} MKE_VIEWS_SDC=$(abspath $(SLICE_VIEWS_SDC)) \
	      MKE_VIEWS_DIR=$(abspath $(SLICE_BUILD))/views MKE_STAGE_DB=6_final.odb \
	      MKE_STAGE_SPEF=6_final.spef RUN_LOG_NAME_STEM=views_\$${corner##*:} || exit 1; done"

slice-picture: slice-final
	@$(RUN_STAGE) $(SLICE_STAMPS)/picture.hash $(SLICE_BUILD)/routed.png \
	  '$(SLICE_RESULTS)/6_final.def flow/picture.tcl' '' \
	  env QT_QPA_PLATFORM=offscreen MKE_PICTURE_DEF=$(SLICE_RESULTS)/6_final.def \
	    MKE_PICTURE=$(SLICE_BUILD)/routed.png \
	    MKE_PICTURE_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach m,$(SLICE_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)' \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl

slice-early: slice-place
	signoff run signoff/mke_slice.toml --early $(SLICE_BUILD)/placed.def

# Cell counts at another column count, from a copy of the package
slice-columns:
	@test -n "$(COLUMNS)" || { echo "give COLUMNS=N"; exit 1; }
	mkdir -p $(SLICE_SYNTH)_columns_$(COLUMNS)
	sed 's/localparam int COLUMNS = [0-9]*;/localparam int COLUMNS = $(COLUMNS);/' rtl/mke_pkg.sv \
	  > $(SLICE_SYNTH)_columns_$(COLUMNS)/mke_pkg.sv
	$(call synthesize,mke_slice,$(SLICE_SYNTH)_columns_$(COLUMNS)/mke_slice.v,$(SLICE_SYNTH)_columns_$(COLUMNS)/mke_pkg.sv $(filter-out rtl/mke_pkg.sv,$(SLICE_RTL)),$(SLICE_SDC),$(SLICE_VT),$(SLICE_SRAMS),$(SLICE_DONT_TOUCH))
