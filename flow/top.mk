# MKE top: synthesis, floorplan and placement

TOP_CONFIG = flow/mke_top/config.mk
TOP_BUILD = build/mke_top
TOP_SYNTH = $(TOP_BUILD)/synth
TOP_NETLIST = $(TOP_SYNTH)/mke_top.v
TOP_SDC = constraints/mke_top.sdc
TOP_RESULTS = $(TOP_BUILD)/results/asap7/mke_top/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/mke_top/base
TOP_STAMPS = $(TOP_BUILD)/stamps

# Slice views
# The top is placed with the placed slice's abstract and timing views. Another
# set of views (an estimate, say) can be named on the command line.
TOP_SLICE_VIEWS ?= $(SLICE_BUILD)/views
TOP_SLICE_FILES = $(TOP_SLICE_VIEWS)/mke_slice.lef $(TOP_SLICE_VIEWS)/mke_slice_ss.lib \
  $(TOP_SLICE_VIEWS)/mke_slice_tt.lib $(TOP_SLICE_VIEWS)/mke_slice_ff.lib
ifeq ($(TOP_SLICE_VIEWS),$(SLICE_BUILD)/views)
TOP_SLICE_TARGET = slice-views
endif
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) \
  TOP_SYNTH_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
  TOP_SLICE_GDS=$(abspath $(SLICE_RESULTS))/6_final.gds

# The spine width, as flow/mke_top/config.mk sets it
TOP_SPINE_WIDTH = $(shell sed -n 's/^export SPINE_WIDTH ?= *//p' $(TOP_CONFIG))

# Synthesis settings
# The slices are instances of their timing view, so their RTL stays out.
TOP_RTL = rtl/mke_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_VT = RVT LVT
TOP_SRAMS = fakeram7_64x256 fakeram7_128x64 fakeram_256x128

# Stage inputs
TOP_FLOW_FILES = $(TOP_CONFIG) tools/flow.mk $(wildcard flow/mke_top/*.tcl)
TOP_FLOORPLAN_FILES = $(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOW_FILES) $(TOP_SLICE_FILES) \
  flow/scan_swap.tcl flow/route_layers.tcl
TOP_PLACE_FILES = $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW_FILES) flow/scan_stitch.tcl \
  flow/report_stage.tcl

.PHONY: top top-synth top-floorplan top-place top-cts top-grt top-route top-final top-picture top-bumps top-early

top: top-final top-picture top-bumps

top-synth: $(TOP_SLICE_TARGET)
	@$(RUN_STAGE) $(TOP_STAMPS)/synth.hash $(TOP_NETLIST) \
	  '$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT_FILES) $(TOP_SLICE_FILES)' \
	  '$(TOP_VT) $(TOP_SRAMS)' \
	  sh -c "export SYNTH_BLOCK_LIBS=$(TOP_SLICE_VIEWS)/mke_slice_ss.lib \
	    SYNTH_BLOCK_LEFS=$(TOP_SLICE_VIEWS)/mke_slice.lef; \
	    $(call synthesize,mke_top,$(TOP_NETLIST),$(TOP_RTL),$(TOP_SDC),$(TOP_VT),$(TOP_SRAMS),)"

top-floorplan: top-synth
	@$(RUN_STAGE) $(TOP_STAMPS)/floorplan.hash $(TOP_RESULTS)/2_floorplan.odb \
	  '$(TOP_FLOORPLAN_FILES)' '$(SPINE_WIDTH) $(TOP_NORTH_SECTION)' \
	  sh -c "mkdir -p $(TOP_RESULTS) && \
	    cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v && \
	    cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc && \
	    $(TOP_ORFS) do-1_synth do-floorplan"

top-place: top-floorplan
	@$(RUN_STAGE) $(TOP_STAMPS)/place.hash $(TOP_BUILD)/placed.def \
	  '$(TOP_PLACE_FILES)' '' \
	  sh -c "$(TOP_ORFS) do-place do-3_6_place_repair_timing && \
	    $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) \
	      MKE_STAGE_DB=3_6_place_repair_timing.odb MKE_STAGE_DEF=$(abspath $(TOP_BUILD))/placed.def \
	      RUN_LOG_NAME_STEM=3_report && \
	    $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/mke_top/check.tcl) \
	      MKE_STAGE_DB=3_6_place_repair_timing.odb RUN_LOG_NAME_STEM=3_check"

# Clock tree, routing and GDS
TOP_CTS_FILES = $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_SDC) $(TOP_FLOW_FILES) \
  flow/cts_pre.tcl flow/cts_post.tcl
TOP_ROUTE_FILES = $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_FLOW_FILES)
TOP_FINAL_FILES = $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_FLOW_FILES) \
  $(SLICE_RESULTS)/6_final.gds

top-cts: top-place
	@$(RUN_STAGE) $(TOP_STAMPS)/cts.hash $(TOP_RESULTS)/4_cts.odb \
	  '$(TOP_CTS_FILES)' '' $(TOP_ORFS) do-cts

# Global route alone, to judge a floorplan
top-grt: top-cts
	$(TOP_ORFS) do-grt

top-route: top-cts
	@$(RUN_STAGE) $(TOP_STAMPS)/route.hash $(TOP_RESULTS)/5_route.odb \
	  '$(TOP_ROUTE_FILES)' '' $(TOP_ORFS) do-route

top-final: top-route
	@$(RUN_STAGE) $(TOP_STAMPS)/final.hash $(TOP_RESULTS)/6_final.gds \
	  '$(TOP_FINAL_FILES)' '' \
	  sh -c "rm -f $(TOP_RESULTS)/6_*.gds && $(TOP_ORFS) do-finish && $(TOP_ORFS) do-gds"

top-picture: top-place
	@$(RUN_STAGE) $(TOP_STAMPS)/picture.hash $(TOP_BUILD)/placed.png \
	  '$(TOP_BUILD)/placed.def flow/picture.tcl' '' \
	  env QT_QPA_PLATFORM=offscreen MKE_PICTURE_DEF=$(TOP_BUILD)/placed.def \
	    MKE_PICTURE=$(TOP_BUILD)/placed.png \
	    MKE_PICTURE_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach m,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef) $(TOP_SLICE_VIEWS)/mke_slice.lef' \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl

# Supply bumps for the drop analysis, as sign-off's power.sources
top-bumps: $(TOP_SLICE_TARGET)
	@mkdir -p $(TOP_BUILD)
	SPINE_WIDTH=$(or $(SPINE_WIDTH),$(TOP_SPINE_WIDTH)) tclsh flow/mke_top/bumps.tcl \
	  $(TOP_SLICE_VIEWS)/mke_slice.lef $(TOP_BUILD)/bumps.toml

top-early: top-place
	signoff run signoff/mke_top.toml --early $(TOP_BUILD)/placed.def
