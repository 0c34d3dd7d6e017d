# MKE top: synthesis, floorplan and placement

TOP_CONFIG = flow/mke_top/config.mk
TOP_BUILD = build/mke_top
TOP_SYNTH = $(TOP_BUILD)/synth
TOP_NETLIST = $(TOP_SYNTH)/mke_top.v
TOP_SDC = constraints/mke_top.sdc
TOP_BASE_RESULTS = $(TOP_BUILD)/results/asap7/mke_top/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/mke_top/base
# The finished top is the closing stage's flow variant (flow/close/)
TOP_RESULTS = $(TOP_BUILD)/results/asap7/mke_top/closed
TOP_CLOSE_REPORTS = $(TOP_BUILD)/reports/asap7/mke_top/closed
TOP_CLOSE_LOGS = $(TOP_BUILD)/logs/asap7/mke_top/closed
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
# Thread count
# Placement and routing repeat exactly only at a fixed thread count. The
# top's layout is made at twelve, which routes it in about a third of the
# time that six took (runs/).
TOP_THREADS ?= 12
TOP_ORFS = $(ORFS) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) \
  TOP_SYNTH_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
  TOP_SLICE_GDS=$(abspath $(SLICE_RESULTS))/6_final.gds

# Layout sources
# The top's layout is release 1.2's (run nb1): it is placed and routed from
# the RTL and constraints that flow/mke_top/layout.patch gives back from the
# current ones, in which mke_apb_regs clears its read data while the APB
# reset holds and the SRAMs' setup checks carry no derate. The closing stage
# adds the APB mend to the routed database (flow/close/apb_mend.tcl) and
# times the top with the current constraints, and the equivalence proof and
# the sign-off command hold the result to the current RTL, whose synthesis
# ($(TOP_NETLIST)) is the sign-off command's synthesized netlist. With
# TOP_LAYOUT_PATCH empty, the layout is made from the current sources and
# the closing stage adds nothing.
TOP_LAYOUT_PATCH ?= flow/mke_top/layout.patch
TOP_LAYOUT_SRC = $(TOP_BUILD)/layout_src
ifneq ($(TOP_LAYOUT_PATCH),)
TOP_LAYOUT_RTL = $(addprefix $(TOP_LAYOUT_SRC)/,$(TOP_RTL))
TOP_LAYOUT_SDC = $(TOP_LAYOUT_SRC)/$(TOP_SDC)
TOP_LAYOUT_NETLIST = $(TOP_SYNTH)/layout/mke_top.v
TOP_CLOSE_MEND = flow/close/apb_mend.tcl flow/eco/netlist.tcl
else
TOP_LAYOUT_RTL = $(TOP_RTL)
TOP_LAYOUT_SDC = $(TOP_SDC)
TOP_LAYOUT_NETLIST = $(TOP_NETLIST)
TOP_CLOSE_MEND =
endif
TOP_LAYOUT_ORFS = $(TOP_ORFS) TOP_SYNTH_NETLIST=$(abspath $(TOP_LAYOUT_NETLIST)) SDC_FILE=$(abspath $(TOP_LAYOUT_SDC))

# The spine width, as flow/mke_top/config.mk sets it
TOP_SPINE_WIDTH = $(shell sed -n 's/^export SPINE_WIDTH ?= *//p' $(TOP_CONFIG))

# Synthesis settings
# The slices are instances of their timing view, so their RTL stays out.
TOP_RTL = rtl/mke_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_VT = RVT LVT
TOP_SRAMS = fakeram7_64x256 fakeram7_128x64 fakeram_256x128

# Stage inputs
TOP_FLOW_FILES = $(TOP_CONFIG) tools/flow.mk $(wildcard flow/mke_top/*.tcl)
TOP_FLOORPLAN_FILES = $(TOP_LAYOUT_NETLIST) $(TOP_LAYOUT_SDC) $(TOP_FLOW_FILES) $(TOP_SLICE_FILES) \
  flow/scan_swap.tcl flow/route_layers.tcl
TOP_PLACE_FILES = $(TOP_BASE_RESULTS)/2_floorplan.odb $(TOP_FLOW_FILES) flow/scan_stitch.tcl \
  flow/report_stage.tcl

.PHONY: top top-synth top-floorplan top-place top-cts top-grt top-route top-final top-close top-picture \
  top-overview top-bumps top-early

top: top-close top-picture top-bumps

top-synth: THREADS = $(TOP_THREADS)
top-synth: $(TOP_SLICE_TARGET)
	@$(RUN_STAGE) $(TOP_STAMPS)/synth.hash $(TOP_NETLIST) \
	  '$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT_FILES) $(TOP_SLICE_FILES)' \
	  '$(TOP_VT) $(TOP_SRAMS)' \
	  sh -c "export SYNTH_BLOCK_LIBS=$(TOP_SLICE_VIEWS)/mke_slice_ss.lib \
	    SYNTH_BLOCK_LEFS=$(TOP_SLICE_VIEWS)/mke_slice.lef; \
	    $(call synthesize,mke_top,$(TOP_NETLIST),$(TOP_RTL),$(TOP_SDC),$(TOP_VT),$(TOP_SRAMS),)"
ifneq ($(TOP_LAYOUT_PATCH),)
	@$(RUN_STAGE) $(TOP_STAMPS)/layout_synth.hash $(TOP_LAYOUT_NETLIST) \
	  '$(TOP_RTL) $(TOP_SDC) $(TOP_LAYOUT_PATCH) $(SYNTH_SCRIPT_FILES) $(TOP_SLICE_FILES)' \
	  '$(TOP_VT) $(TOP_SRAMS)' \
	  sh -c "rm -rf $(TOP_LAYOUT_SRC) && mkdir -p $(TOP_LAYOUT_SRC) && \
	    tar -cf - rtl constraints | tar -xf - -C $(TOP_LAYOUT_SRC) && \
	    patch -d $(TOP_LAYOUT_SRC) -p1 --no-backup-if-mismatch -s < $(TOP_LAYOUT_PATCH) && \
	    export SYNTH_BLOCK_LIBS=$(TOP_SLICE_VIEWS)/mke_slice_ss.lib \
	    SYNTH_BLOCK_LEFS=$(TOP_SLICE_VIEWS)/mke_slice.lef; \
	    $(call synthesize,mke_top,$(TOP_LAYOUT_NETLIST),$(TOP_LAYOUT_RTL),$(TOP_LAYOUT_SDC),$(TOP_VT),$(TOP_SRAMS),)"
endif

top-floorplan: top-synth
	@$(RUN_STAGE) $(TOP_STAMPS)/floorplan.hash $(TOP_BASE_RESULTS)/2_floorplan.odb \
	  '$(TOP_FLOORPLAN_FILES)' '$(SPINE_WIDTH) $(TOP_NORTH_SECTION)' \
	  sh -c "mkdir -p $(TOP_BASE_RESULTS) && \
	    cp $(TOP_LAYOUT_NETLIST) $(TOP_BASE_RESULTS)/1_2_yosys.v && \
	    cp $(TOP_LAYOUT_SDC) $(TOP_BASE_RESULTS)/1_2_yosys.sdc && \
	    $(TOP_LAYOUT_ORFS) do-1_synth do-floorplan"

top-place: top-floorplan
	@$(RUN_STAGE) $(TOP_STAMPS)/place.hash $(TOP_BUILD)/placed.def \
	  '$(TOP_PLACE_FILES)' '' \
	  sh -c "$(TOP_LAYOUT_ORFS) do-place do-3_6_place_repair_timing && \
	    $(TOP_LAYOUT_ORFS) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) \
	      MKE_STAGE_DB=3_6_place_repair_timing.odb MKE_STAGE_DEF=$(abspath $(TOP_BUILD))/placed.def \
	      RUN_LOG_NAME_STEM=3_report && \
	    $(TOP_LAYOUT_ORFS) run RUN_SCRIPT=$(abspath flow/mke_top/check.tcl) \
	      MKE_STAGE_DB=3_6_place_repair_timing.odb RUN_LOG_NAME_STEM=3_check"

# Clock tree, routing and GDS
TOP_CTS_FILES = $(TOP_BASE_RESULTS)/3_place.odb $(TOP_BASE_RESULTS)/3_place.sdc $(TOP_LAYOUT_SDC) $(TOP_FLOW_FILES) \
  flow/cts_pre.tcl flow/cts_post.tcl
TOP_ROUTE_FILES = $(TOP_BASE_RESULTS)/4_cts.odb $(TOP_BASE_RESULTS)/4_cts.sdc $(TOP_FLOW_FILES) tools/route_repair.tcl \
  flow/route_eco.tcl \
  tools/link_layers.tcl
TOP_FINAL_FILES = $(TOP_BASE_RESULTS)/5_route.odb $(TOP_BASE_RESULTS)/5_route.sdc $(TOP_FLOW_FILES) \
  $(SLICE_RESULTS)/6_final.gds

top-cts: top-place
	@$(RUN_STAGE) $(TOP_STAMPS)/cts.hash $(TOP_BASE_RESULTS)/4_cts.odb \
	  '$(TOP_CTS_FILES)' '' $(TOP_LAYOUT_ORFS) do-cts

# Global route alone, to judge a floorplan
top-grt: top-cts
	$(TOP_LAYOUT_ORFS) do-grt

top-route: top-cts
	@$(RUN_STAGE) $(TOP_STAMPS)/route.hash $(TOP_BASE_RESULTS)/5_route.odb \
	  '$(TOP_ROUTE_FILES)' '' $(TOP_LAYOUT_ORFS) do-route

top-final: top-route
	@$(RUN_STAGE) $(TOP_STAMPS)/final.hash $(TOP_BASE_RESULTS)/6_final.gds \
	  '$(TOP_FINAL_FILES)' '' \
	  sh -c "rm -f $(TOP_BASE_RESULTS)/6_*.gds && $(TOP_LAYOUT_ORFS) do-finish && $(TOP_LAYOUT_ORFS) do-gds"

# Closing repair of the routed top
# The routed top's DEF is extracted in OpenROAD with the vias' resistance,
# and the last slew and setup misses are repaired on those parasitics with
# the slow corner alone loaded; only the nets of new and changed cells are
# routed again (flow/close/stage.tcl). The final report and the GDS of the
# flow variant 'closed' follow, with the vias' resistance in its extraction.
TOP_CLOSE_ORFS = $(TOP_ORFS) FLOW_VARIANT=closed
TOP_CLOSE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_SLICE_VIEWS)/mke_slice.lef $(foreach m,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
TOP_CLOSE_SETUP_MARGIN ?= 3
TOP_CLOSE_REPEATER ?= BUFx6f_ASAP7_75t_SL
TOP_CLOSE_FILES = $(TOP_BASE_RESULTS)/6_final.odb $(TOP_BASE_RESULTS)/6_final.def \
  $(TOP_BASE_RESULTS)/6_final.sdc $(TOP_SDC) $(TOP_CONFIG) flow/close/extract.tcl flow/close/stage.tcl \
  flow/close/final_report.tcl flow/cut_resistance.tcl flow/mke_top/final_layers.tcl $(TOP_SLICE_FILES) \
  $(SLICE_RESULTS)/6_final.gds $(TOP_CLOSE_MEND)

top-close: top-final
	@$(RUN_STAGE) $(TOP_STAMPS)/close.hash $(TOP_RESULTS)/6_final.gds \
	  '$(TOP_CLOSE_FILES)' '$(TOP_CLOSE_SETUP_MARGIN) $(TOP_CLOSE_REPEATER)' \
	  sh -c "rm -rf $(TOP_RESULTS) $(TOP_CLOSE_REPORTS) $(TOP_CLOSE_LOGS) && \
	    mkdir -p $(TOP_RESULTS) $(TOP_CLOSE_REPORTS) $(TOP_CLOSE_LOGS) && \
	    cp $(TOP_BASE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_close_start.odb && \
	    cp $(TOP_BASE_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_close_start.sdc && \
	    PLATFORM_DIR=$(PLATFORM_DIR) MKE_CLOSE_LEFS='$(TOP_CLOSE_LEFS)' \
	      MKE_CLOSE_DEF=$(TOP_BASE_RESULTS)/6_final.def MKE_CLOSE_SPEF=$(TOP_RESULTS)/6_close_start.spef \
	      MKE_CLOSE_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	      $(OPENROAD) -no_splash -exit -threads $(TOP_THREADS) flow/close/extract.tcl \
	      > $(TOP_CLOSE_LOGS)/6_close_extract.log 2>&1 && \
	    $(TOP_CLOSE_ORFS) CORNER=WC CORNERS= run RUN_SCRIPT=$(abspath flow/close/stage.tcl) \
	      MKE_CLOSE_SPEF=$(abspath $(TOP_RESULTS))/6_close_start.spef \
	      MKE_CLOSE_SETUP_MARGIN=$(TOP_CLOSE_SETUP_MARGIN) MKE_CLOSE_REPEATER=$(TOP_CLOSE_REPEATER) \
	      MKE_CLOSE_MEND=$(if $(TOP_CLOSE_MEND),$(abspath flow/close/apb_mend.tcl)) \
	      RUN_LOG_NAME_STEM=6_close && \
	    $(TOP_CLOSE_ORFS) PRE_FINAL_REPORT_TCL=$(abspath flow/close/final_report.tcl) do-6_report do-gds && \
	    cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc"

top-picture: top-close
	@$(RUN_STAGE) $(TOP_STAMPS)/picture.hash $(TOP_BUILD)/routed.png \
	  '$(TOP_RESULTS)/6_final.def flow/picture.tcl' '' \
	  env QT_QPA_PLATFORM=offscreen MKE_PICTURE_DEF=$(TOP_RESULTS)/6_final.def \
	    MKE_PICTURE=$(TOP_BUILD)/routed.png \
	    MKE_PICTURE_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach m,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef) $(TOP_SLICE_VIEWS)/mke_slice.lef' \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl

# Overview of the routed top for the README
# Slices, macros, the spine's cells and the port pins are drawn without the
# supply grid, which covers nearly all of the full picture.
TOP_OVERVIEW = runs/mke_top_overview.png

top-overview: top-close
	@$(RUN_STAGE) $(TOP_STAMPS)/overview.hash $(TOP_OVERVIEW) \
	  '$(TOP_RESULTS)/6_final.def $(TOP_SLICE_VIEWS)/mke_slice.lef flow/overview.py' '' \
	  $(or $(PYTHON_EXE),python3) flow/overview.py $(TOP_RESULTS)/6_final.def $(TOP_OVERVIEW) $(TOP_CLOSE_LEFS)

# Supply bumps for the drop analysis, as sign-off's power.sources
top-bumps: $(TOP_SLICE_TARGET)
	@mkdir -p $(TOP_BUILD)
	SPINE_WIDTH=$(or $(SPINE_WIDTH),$(TOP_SPINE_WIDTH)) tclsh flow/mke_top/bumps.tcl \
	  $(TOP_SLICE_VIEWS)/mke_slice.lef $(TOP_BUILD)/bumps.toml

top-early: top-place
	signoff run signoff/mke_top.toml --early $(TOP_BUILD)/placed.def

# Hand-off views of the routed top
# Each corner's Liberty is written in a session of its own, with that corner
# alone loaded, from the constraints without driving cells. The three
# sessions run side by side at two threads each, and the stage fails if any
# of them fails.
TOP_VIEWS_SDC = constraints/mke_top.views.sdc
TOP_VIEWS_THREADS ?= 2
HANDOFF = build/handoff

.PHONY: top-views handoff

top-views: top-close
	@$(RUN_STAGE) $(TOP_STAMPS)/views.hash $(TOP_BUILD)/views/mke_top_ff.lib \
	  '$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS_SDC) $(TOP_SDC) flow/write_views.tcl' '' \
	  sh -c "rm -f $(abspath $(TOP_BUILD))/views/mke_top_*.lib; pids=''; for corner in WC:ss TC:tt BC:ff; do \
	    $(TOP_ORFS) NUM_CORES=$(TOP_VIEWS_THREADS) run RUN_SCRIPT=$(abspath flow/write_views.tcl) CORNER=\$${corner%%:*} CORNERS= \
	      MKE_VIEW_NAME=\$${corner##*:} MKE_VIEWS_SDC=$(abspath $(TOP_VIEWS_SDC)) \
	      MKE_VIEWS_DIR=$(abspath $(TOP_BUILD))/views MKE_STAGE_DB=6_final.odb \
	      MKE_STAGE_SPEF=6_final.spef RUN_LOG_NAME_STEM=views_\$${corner##*:} & pids=\"\$$pids \$$!\"; done; \
	    failed=0; for pid in \$$pids; do wait \$$pid || failed=1; done; \
	    for corner in ss tt ff; do test -s $(abspath $(TOP_BUILD))/views/mke_top_\$$corner.lib || failed=1; done; \
	    exit \$$failed"

# The base hand-off holds the top's GDS, netlist, parasitics, abstract and
# Liberty at SS, TT and FF, its constraints of each mode, written flat with
# scan_en held as sign-off holds it, and the slice's abstract and Liberty at
# SS, TT and FF.
handoff: top-views
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/mke_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/mke_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/mke_top.spef
	for mode in func shift; do \
	  $(TOP_CLOSE_ORFS) run RUN_SCRIPT=$(abspath flow/eco/write_sdc.tcl) MKE_SDC_MODE=$$mode \
	    MKE_SDC_OUT=$(abspath $(HANDOFF))/mke_top_$$mode.sdc RUN_LOG_NAME_STEM=sdc_$$mode \
	    > $(HANDOFF)/sdc_$$mode.log 2>&1 || { tail -20 $(HANDOFF)/sdc_$$mode.log; exit 1; }; \
	  rm -f $(HANDOFF)/sdc_$$mode.log; \
	done
	cp $(TOP_BUILD)/views/mke_top.lef $(TOP_BUILD)/views/mke_top_ss.lib \
	  $(TOP_BUILD)/views/mke_top_tt.lib $(TOP_BUILD)/views/mke_top_ff.lib $(HANDOFF)/
	cp $(TOP_SLICE_FILES) $(HANDOFF)/
	cd $(HANDOFF) && sha256sum * > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF) | wc -l) files in $(HANDOFF)"
