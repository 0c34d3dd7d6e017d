# Metal-only revisions on the routed databases
# Revision A changes the slice and revision B the top. Each starts from the
# routed database of its level in the base build folders, which make builds
# from the frozen RTL, and each level's other revision keeps the base.

ECO_BUILD = build/eco
ECO_THREADS ?= 4
ECO_SLICE_BASE ?= $(SLICE_BUILD)
ECO_TOP_BASE ?= $(TOP_BUILD)
ECO_SLICE_BASE_RESULTS = $(ECO_SLICE_BASE)/results/asap7/mke_slice/base
ECO_TOP_BASE_RESULTS = $(ECO_TOP_BASE)/results/asap7/mke_top/closed
ECO_SCRIPTS = flow/eco/stage.tcl flow/eco/netlist.tcl flow/eco/frozen_except.py
ECO_SOURCES = rtl tb designs

REV_A = $(ECO_BUILD)/rev_a
REV_A_SLICE = $(REV_A)/mke_slice
REV_A_SLICE_RESULTS = $(REV_A_SLICE)/results/asap7/mke_slice/base
REV_A_TOP = $(REV_A)/mke_top
REV_A_TOP_RESULTS = $(REV_A_TOP)/results/asap7/mke_top/base
REV_B = $(ECO_BUILD)/rev_b
REV_B_TOP = $(REV_B)/mke_top
REV_B_TOP_RESULTS = $(REV_B_TOP)/results/asap7/mke_top/base

# Each revision's RTL, listed from its copy once that is made
eco_rtl = $(1)/src/rtl/mke_pkg.sv $(sort $(wildcard $(1)/src/rtl/common/*.sv)) \
  $(sort $(wildcard $(1)/src/rtl/$(2)/*.sv))
REV_A_SLICE_RTL = $(call eco_rtl,$(REV_A),slice)
REV_B_TOP_RTL = $(call eco_rtl,$(REV_B),top)
REV_B_SLICE_RTL = $(sort $(wildcard $(REV_B)/src/rtl/slice/*.sv))

REV_A_SLICE_ORFS = $(ORFS) NUM_CORES=$(ECO_THREADS) DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) \
  WORK_HOME=$(abspath $(REV_A_SLICE))
REV_A_TOP_ORFS = $(ORFS) NUM_CORES=$(ECO_THREADS) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
  WORK_HOME=$(abspath $(REV_A_TOP)) TOP_SLICE_VIEWS=$(abspath $(REV_A_SLICE))/views \
  TOP_SLICE_GDS=$(abspath $(REV_A_SLICE_RESULTS))/6_final.gds
REV_B_TOP_ORFS = $(ORFS) NUM_CORES=$(ECO_THREADS) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
  WORK_HOME=$(abspath $(REV_B_TOP)) TOP_SLICE_VIEWS=$(abspath $(ECO_SLICE_BASE))/views \
  TOP_SLICE_GDS=$(abspath $(ECO_SLICE_BASE_RESULTS))/6_final.gds

# $(call eco_source,REVISION) copies the sources committed at ECO_COMMIT into
# REVISION/src and applies the revision's patches there. ECO_RTL_COMMIT names
# the RTL that the base databases were built from, when they are older than
# the bench.
ECO_COMMIT ?= HEAD
ECO_RTL_COMMIT ?= $(ECO_COMMIT)
eco_source = rm -rf $(1)/src && mkdir -p $(1)/src && \
  { git archive --format=tar $(ECO_COMMIT) $(ECO_SOURCES) 2>/dev/null || tar -cf - $(ECO_SOURCES); } \
    | tar -xf - -C $(1)/src && \
  { git archive --format=tar $(ECO_RTL_COMMIT) rtl 2>/dev/null || tar -cf - rtl; } \
    | tar -xf - -C $(1)/src && \
  for patch in $(sort $(wildcard eco/$(notdir $(1))/*.patch)); do \
    echo "eco: applying $$patch"; \
    patch -d $(1)/src -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
  done

# $(call eco_design,REVISION,DESIGN) writes the revision's design description,
# with every source taken from its copy.
eco_design = mkdir -p $(1)/designs && \
  sed -e 's@"\(rtl\|tb\)\([/"]\)@"$(1)/src/\1\2@g' $(1)/src/designs/$(2).json > $(1)/designs/$(2).json

# $(call eco_stage,ORFS,RESULTS,BASE RESULTS,EDITS,FROZEN) copies the routed
# base into RESULTS, applies the edits and reroutes, then writes the final
# database, netlist, parasitics and GDS, and into FROZEN the nets whose M1
# objects changed, for the sign-off configuration.
eco_stage = mkdir -p $(2) && \
  cp $(3)/6_final.odb $(2)/6_eco_start.odb && cp $(3)/6_final.sdc $(2)/6_eco_start.sdc && \
  $(1) run RUN_SCRIPT=$(abspath flow/eco/stage.tcl) MKE_ECO_SCRIPT=$(abspath $(4)) \
    MKE_ECO_NETS=$(abspath $(2))/eco_nets.txt RUN_LOG_NAME_STEM=6_eco && \
  rm -f $(2)/6_final.* $(2)/6_1_merged.gds && \
  $(1) do-6_report do-gds && cp $(2)/6_1_fill.sdc $(2)/6_final.sdc && \
  $(or $(PYTHON_EXE),python3) flow/eco/frozen_except.py $(3)/6_final.def $(2)/6_final.def \
    $(2)/eco_nets.txt $(5)

# $(call eco_views,ORFS,FOLDER,SDC) writes the timing views at each corner
# and the abstract, each corner in a session of its own.
eco_views = for corner in WC:ss TC:tt BC:ff; do \
    $(1) run RUN_SCRIPT=$(abspath flow/write_views.tcl) CORNER=\$${corner%%:*} CORNERS= \
      MKE_VIEW_NAME=\$${corner\#\#*:} MKE_VIEWS_SDC=$(abspath $(3)) \
      MKE_VIEWS_DIR=$(abspath $(2))/views MKE_STAGE_DB=6_final.odb \
      MKE_STAGE_SPEF=6_final.spef RUN_LOG_NAME_STEM=views_\$${corner\#\#*:} || exit 1; \
  done

# $(call eco_xor,BASE GDS,REVISION GDS,REPORT) compares every layer but the
# free ones, the kit's GDS layers of M2 to M9 and V1 to V9.
ECO_XOR = $(or $(PYTHON_EXE),python3) flow/eco/xor.py
ECO_XOR_FREE = 20 21 25 30 35 40 45 50 55 60 65 70 75 80 85 90 95
eco_xor = $(ECO_XOR) --threads $(ECO_THREADS) --free '$(ECO_XOR_FREE)' $(1) $(2) $(3)

.PHONY: eco rev-a rev-a-source rev-a-synth rev-a-slice rev-a-views rev-a-top rev-a-xor
.PHONY: rev-b rev-b-source rev-b-synth rev-b-top rev-b-xor eco-xor-selftest

eco: rev-a rev-b
	@$(MAKE) --no-print-directory eco-spares

# Revision A: the slice, and the top with revision A's slice
rev-a: rev-a-synth rev-a-slice rev-a-views rev-a-xor rev-a-top

rev-a-source:
	@$(call eco_source,$(REV_A)) && $(call eco_design,$(REV_A),mke_slice) && \
	  $(call eco_design,$(REV_A),mke_top)

rev-a-synth: rev-a-source
	@$(call synthesize,mke_slice,$(REV_A)/synth/mke_slice.v,$(REV_A_SLICE_RTL),$(SLICE_SDC),$(SLICE_VT),$(SLICE_SRAMS),$(SLICE_DONT_TOUCH))

rev-a-slice:
	@$(RUN_STAGE) $(REV_A)/stamps/slice.hash $(REV_A_SLICE_RESULTS)/6_final.gds \
	  '$(ECO_SLICE_BASE_RESULTS)/6_final.odb $(ECO_SCRIPTS) flow/eco/rev_a.tcl' '$(ECO_THREADS)' \
	  sh -c "$(call eco_stage,$(REV_A_SLICE_ORFS),$(REV_A_SLICE_RESULTS),$(ECO_SLICE_BASE_RESULTS),flow/eco/rev_a.tcl,$(REV_A_SLICE)/frozen_except.toml)"

rev-a-views: rev-a-slice
	@$(RUN_STAGE) $(REV_A)/stamps/views.hash $(REV_A_SLICE)/views/mke_slice_ff.lib \
	  '$(REV_A_SLICE_RESULTS)/6_final.odb $(REV_A_SLICE_RESULTS)/6_final.spef $(SLICE_VIEWS_SDC) flow/write_views.tcl' '' \
	  sh -c "$(call eco_views,$(REV_A_SLICE_ORFS),$(REV_A_SLICE),$(SLICE_VIEWS_SDC))"

rev-a-xor: rev-a-slice
	@$(RUN_STAGE) $(REV_A)/stamps/xor_slice.hash $(REV_A)/xor_mke_slice.txt \
	  '$(ECO_SLICE_BASE_RESULTS)/6_final.gds $(REV_A_SLICE_RESULTS)/6_final.gds flow/eco/xor.py' '$(ECO_XOR_FREE)' \
	  $(call eco_xor,$(ECO_SLICE_BASE_RESULTS)/6_final.gds,$(REV_A_SLICE_RESULTS)/6_final.gds,$(REV_A)/xor_mke_slice.txt)

# The top keeps its base layout and takes revision A's slice abstract,
# timing views and GDS.
rev-a-top: rev-a-views
	@$(RUN_STAGE) $(REV_A)/stamps/top.hash $(REV_A_TOP_RESULTS)/6_final.gds \
	  '$(ECO_TOP_BASE_RESULTS)/6_final.def $(REV_A_SLICE_RESULTS)/6_final.gds $(REV_A_SLICE)/views/mke_slice.lef' '' \
	  sh -c "mkdir -p $(REV_A_TOP_RESULTS) $(REV_A_TOP)/logs/asap7/mke_top/base && \
	    cp $(foreach f,odb def v spef sdc,$(ECO_TOP_BASE_RESULTS)/6_final.$(f)) $(REV_A_TOP_RESULTS)/ && \
	    cp $(ECO_TOP_BASE)/bumps.toml $(REV_A_TOP)/ && \
	    rm -f $(REV_A_TOP_RESULTS)/6_final.gds $(REV_A_TOP_RESULTS)/6_1_merged.gds && \
	    $(REV_A_TOP_ORFS) do-gds"
	@$(RUN_STAGE) $(REV_A)/stamps/xor_top.hash $(REV_A)/xor_mke_top.txt \
	  '$(ECO_TOP_BASE_RESULTS)/6_final.gds $(REV_A_TOP_RESULTS)/6_final.gds flow/eco/xor.py' '$(ECO_XOR_FREE)' \
	  $(call eco_xor,$(ECO_TOP_BASE_RESULTS)/6_final.gds,$(REV_A_TOP_RESULTS)/6_final.gds,$(REV_A)/xor_mke_top.txt)

# Revision B: the top on the base slice
rev-b: rev-b-synth rev-b-top rev-b-xor

rev-b-source:
	@$(call eco_source,$(REV_B)) && $(call eco_design,$(REV_B),mke_top)

rev-b-synth: rev-b-source
	@export SYNTH_BLOCK_LIBS=$(ECO_SLICE_BASE)/views/mke_slice_ss.lib \
	  SYNTH_BLOCK_LEFS=$(ECO_SLICE_BASE)/views/mke_slice.lef; \
	$(call synthesize,mke_top,$(REV_B)/synth/mke_top.v,$(REV_B_TOP_RTL),$(TOP_SDC),$(TOP_VT),$(TOP_SRAMS),)

rev-b-top:
	@$(RUN_STAGE) $(REV_B)/stamps/top.hash $(REV_B_TOP_RESULTS)/6_final.gds \
	  '$(ECO_TOP_BASE_RESULTS)/6_final.odb $(ECO_SCRIPTS) flow/eco/rev_b.tcl' '$(ECO_THREADS)' \
	  sh -c "mkdir -p $(REV_B_TOP) && cp $(ECO_TOP_BASE)/bumps.toml $(REV_B_TOP)/ && \
	    $(call eco_stage,$(REV_B_TOP_ORFS),$(REV_B_TOP_RESULTS),$(ECO_TOP_BASE_RESULTS),flow/eco/rev_b.tcl,$(REV_B_TOP)/frozen_except.toml)"

rev-b-xor: rev-b-top
	@$(RUN_STAGE) $(REV_B)/stamps/xor_top.hash $(REV_B)/xor_mke_top.txt \
	  '$(ECO_TOP_BASE_RESULTS)/6_final.gds $(REV_B_TOP_RESULTS)/6_final.gds flow/eco/xor.py' '$(ECO_XOR_FREE)' \
	  $(call eco_xor,$(ECO_TOP_BASE_RESULTS)/6_final.gds,$(REV_B_TOP_RESULTS)/6_final.gds,$(REV_B)/xor_mke_top.txt)

# Equivalence and scan checks of the revisions
-include tools/eco_checks.mk

# Self-test of the XOR on the slice with one cell moved by one site
# The XOR must end with exit 1, FAIL and differences on a frozen layer.
ECO_SELFTEST = $(ECO_BUILD)/selftest

eco-xor-selftest:
	@test -f $(ECO_SLICE_BASE_RESULTS)/6_final.gds || { echo "xor: no layout $(ECO_SLICE_BASE_RESULTS)/6_final.gds"; exit 1; }
	@mkdir -p $(ECO_SELFTEST)
	@$(or $(PYTHON_EXE),python3) tests/cases/eco_xor/move_cell.py \
	  $(ECO_SLICE_BASE_RESULTS)/6_final.gds $(ECO_SELFTEST)/moved_cell.gds
	@status=0; $(call eco_xor,$(ECO_SLICE_BASE_RESULTS)/6_final.gds,$(ECO_SELFTEST)/moved_cell.gds,$(ECO_SELFTEST)/xor_moved_cell.txt) \
	  > $(ECO_SELFTEST)/xor.log 2>&1 || status=$$?; \
	tail -3 $(ECO_SELFTEST)/xor.log; \
	if [ $$status -eq 1 ] && grep -q '^XOR FAIL' $(ECO_SELFTEST)/xor_moved_cell.txt \
	  && grep -q '^difference 19/' $(ECO_SELFTEST)/xor_moved_cell.txt; then \
	  echo "xor: selftest PASS, the moved cell shows on M1"; \
	else \
	  echo "xor: selftest FAIL, exit $$status on a layout with a moved cell"; exit 1; \
	fi

# Hand-off of the revisions
# Each revision's folder holds the routed database, DEF and GDS of the level
# that it changes, its netlist, parasitics and constraints by mode, the
# revision's patches and scripts, and the XOR reports. Revision A adds the
# slice's abstract and Liberty at SS, TT and FF, and the top's GDS with that
# slice. The base hand-off empties its own folder, so the revisions have one
# beside it.
ECO_HANDOFF = build/handoff_revisions
ECO_HANDOFF_SCRIPTS = flow/eco/stage.tcl flow/eco/netlist.tcl flow/eco/xor.py

# $(call eco_handoff_level,ORFS,RESULTS,DESIGN,FOLDER)
eco_handoff_level = \
  for kind in odb def gds v spef; do cp $(2)/6_final.$$kind $(4)/$(3).$$kind || exit 1; done; \
  for mode in func shift; do \
    $(1) run RUN_SCRIPT=$(abspath flow/eco/write_sdc.tcl) MKE_SDC_MODE=$$mode \
      MKE_SDC_OUT=$(abspath $(4))/$(3)_$$mode.sdc RUN_LOG_NAME_STEM=sdc_$$mode > $(4)/sdc_$$mode.log 2>&1 \
      || { tail -20 $(4)/sdc_$$mode.log; exit 1; }; \
    rm -f $(4)/sdc_$$mode.log; \
  done

.PHONY: eco-handoff
handoff: eco-handoff

eco-handoff: eco
	@rm -rf $(ECO_HANDOFF) && mkdir -p $(ECO_HANDOFF)/rev_a $(ECO_HANDOFF)/rev_b
	@$(call eco_handoff_level,$(REV_A_SLICE_ORFS),$(REV_A_SLICE_RESULTS),mke_slice,$(ECO_HANDOFF)/rev_a)
	@cp $(foreach view,mke_slice.lef mke_slice_ss.lib mke_slice_tt.lib mke_slice_ff.lib,$(REV_A_SLICE)/views/$(view)) \
	  $(ECO_HANDOFF)/rev_a/
	@cp $(REV_A_TOP_RESULTS)/6_final.gds $(ECO_HANDOFF)/rev_a/mke_top.gds
	@cp eco/rev_a/*.patch flow/eco/rev_a.tcl $(ECO_HANDOFF_SCRIPTS) $(REV_A)/xor_*.txt $(ECO_HANDOFF)/rev_a/
	@$(call eco_handoff_level,$(REV_B_TOP_ORFS),$(REV_B_TOP_RESULTS),mke_top,$(ECO_HANDOFF)/rev_b)
	@cp eco/rev_b/*.patch flow/eco/rev_b.tcl $(ECO_HANDOFF_SCRIPTS) $(REV_B)/xor_*.txt $(ECO_HANDOFF)/rev_b/
	@for revision in rev_a rev_b; do \
	  (cd $(ECO_HANDOFF)/$$revision && sha256sum * > SHA256SUMS); \
	  echo "handoff: $$(ls $(ECO_HANDOFF)/$$revision | wc -l) files in $(ECO_HANDOFF)/$$revision"; \
	done

# Spare cells that each revision takes, against the specification's limits
ECO_MAX_SPARE_GATES = 30
ECO_MAX_SPARE_FLOPS = 1
ECO_SPARE_REPORTS = $(REV_A_SLICE)/reports/asap7/mke_slice/base/eco_spares.tsv \
  $(REV_B_TOP)/reports/asap7/mke_top/base/eco_spares.tsv

.PHONY: eco-spares eco-spares-selftest

eco-spares:
	@status=0; for report in $(ECO_SPARE_REPORTS); do \
	  flow/eco/check_spares.sh $$report $(ECO_MAX_SPARE_GATES) $(ECO_MAX_SPARE_FLOPS) || status=1; \
	done; exit $$status

# Self-test on a report with one gate and one flop over the limits
eco-spares-selftest:
	@if flow/eco/check_spares.sh tests/cases/eco_spares/over_limit.tsv \
	    $(ECO_MAX_SPARE_GATES) $(ECO_MAX_SPARE_FLOPS); then \
	  echo "spares: selftest FAIL, 31 gates and 2 flops passed"; exit 1; \
	fi; echo "spares: selftest PASS"
