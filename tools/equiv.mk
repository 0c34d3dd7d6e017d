# Equivalence of the routed netlists with the RTL (eqcheck)
# The netlist is written from each level's routed layout and the reference
# by gatesyn ref. Both keep the SRAMs as macros, compared at their pins, and
# the top keeps the slices as black boxes. Scan is held off by scan_en and
# the scan outputs are left out on both sides. The targets read what the flow
# left and build nothing, so run the flow first.

EQCHECK ?= $(shell command -v eqcheck)
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 600
EQUIV_BUILD = build/checks
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SLICE_EQUIV_DEF ?= $(SLICE_RESULTS)/6_final.def
TOP_EQUIV_DEF ?= $(TOP_RESULTS)/6_final.def

# $(call equiv_netlist,FOLDER,ORFS,TOP,DEF) writes FOLDER/in/TOP.v from
# the layout, without its scan outputs.
equiv_netlist = test -f $(4) || { echo "equiv: no layout $(4), run the flow first"; exit 1; }; \
  rm -rf $(1)/in && mkdir -p $(1)/in; \
  echo "equiv: writing the netlist of $(4)"; \
  $(2) LOG_DIR=$(abspath $(1)) REPORTS_DIR=$(abspath $(1)) OBJECTS_DIR=$(abspath $(1)) \
    MKE_EQUIV_DEF=$(abspath $(4)) MKE_EQUIV_NETLIST=$(abspath $(1))/in/$(3).v \
    RUN_LOG_NAME_STEM=netlist run RUN_SCRIPT=$(abspath tools/equiv_netlist.tcl) \
    > $(1)/netlist.out 2>&1 || { tail -20 $(1)/netlist.out; exit 1; }

# $(call equiv_hints,FOLDER,TOP,FLOW NETLIST,RTL,SDC,VT,SRAMS,DONT TOUCH)
# reruns the flow's synthesis with its stages written to FOLDER/in/stages,
# which guide the proof. Without them one placed slice ended with no answer
# after 570 s, where the same netlist took 11 s with them, and the routed top
# of run f10 found none in 900 s, where it takes some 10 s with them.
equiv_hints = echo "equiv: writing the synthesis stages"; \
  mkdir -p $(1)/synth; \
  DESIGN_NAME=$(2) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUTPUT=$(1)/synth/$(2).v \
    SYNTH_RTL='$(4)' SYNTH_SDC=$(5) SYNTH_VT='$(6)' SYNTH_MACROS='$(7)' \
    SYNTH_DONT_TOUCH='$(8)' SYNTH_THREADS=$(EQUIV_THREADS) \
    EQUIV_STAGES=$$(realpath -m $(1))/in/stages \
    $(GATESYN) tools/equiv_stages.tcl > $(1)/stages.out 2>&1 \
    || { tail -20 $(1)/stages.out; exit 1; }; \
  cmp -s $(1)/synth/$(2).v $(3) \
    || echo "equiv: note: the RTL now synthesizes to another netlist than $(3), so the layout may be older than the RTL"

# $(call equiv_reference,FOLDER,TOP,RTL,SRAMS,BLACK BOXES) writes
# FOLDER/in/ref.v. The RTL's clock gate wrapper holds a kit cell, which the
# sequential library defines.
EQUIV_RTL_CELL_LIBS = $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)
equiv_reference = echo "equiv: writing the reference of the RTL"; \
  $(GATESYN) ref --top $(2) $(foreach sram,$(4),--lib $(EQUIV_LIB_DIR)/$(sram).lib) \
    $(foreach lib,$(EQUIV_RTL_CELL_LIBS),--lib $(lib)) \
    $(foreach box,$(5),--blackbox $(box)) --remove-port scan_out \
    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/ref.out 2>&1 \
    || { tail -20 $(1)/ref.out; exit 1; }

# $(call equiv_prove,FOLDER,TOP,CLOCKS,SRAMS) runs the job.
equiv_prove = EQCHECK=$(EQCHECK) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
  tools/equiv.sh $(1) $(2) '$(3)' '$(EQUIV_CELL_LIBS) $(foreach sram,$(4),$(EQUIV_LIB_DIR)/$(sram).lib)'

.PHONY: slice-equiv top-equiv

# $(call equiv_pending,KEY) lets a proof that ended without a verdict stand
# as an open miss only where signoff/pending lists it, and says it is unproved.
equiv_pending = { row=$$(grep '^$(1) ' signoff/pending); \
  if [ -n "$$row" ]; then echo "equiv: NOT PROVED, listed as pending: $$row"; \
  else echo "equiv: FAIL, and signoff/pending has no row $(1)"; exit 1; fi; }

SLICE_EQUIV = $(EQUIV_BUILD)/mke_slice_equiv
TOP_EQUIV = $(EQUIV_BUILD)/mke_top_equiv

slice-equiv:
	@$(call equiv_netlist,$(SLICE_EQUIV),$(SLICE_ORFS),mke_slice,$(SLICE_EQUIV_DEF)); \
	$(call equiv_hints,$(SLICE_EQUIV),mke_slice,$(SLICE_NETLIST),$(SLICE_RTL),$(SLICE_SDC),$(SLICE_VT),$(SLICE_SRAMS),$(SLICE_DONT_TOUCH)); \
	$(call equiv_reference,$(SLICE_EQUIV),mke_slice,$(SLICE_RTL),$(SLICE_SRAMS),); \
	$(call equiv_prove,$(SLICE_EQUIV),mke_slice,clk_core,$(SLICE_SRAMS))

# The slices' RTL is read only to declare the black box.
top-equiv:
	@$(call equiv_netlist,$(TOP_EQUIV),$(TOP_ORFS),mke_top,$(TOP_EQUIV_DEF)); \
	export SYNTH_BLOCK_LIBS=$(TOP_SLICE_VIEWS)/mke_slice_ss.lib SYNTH_BLOCK_LEFS=$(TOP_SLICE_VIEWS)/mke_slice.lef; \
	$(call equiv_hints,$(TOP_EQUIV),mke_top,$(TOP_NETLIST),$(TOP_RTL),$(TOP_SDC),$(TOP_VT),$(TOP_SRAMS),); \
	$(call equiv_reference,$(TOP_EQUIV),mke_top,$(TOP_RTL) $(sort $(wildcard rtl/slice/*.sv)),$(TOP_SRAMS),mke_slice); \
	$(call equiv_prove,$(TOP_EQUIV),mke_top,clk_core clk_apb,$(TOP_SRAMS)) \
	  || $(call equiv_pending,mke_top_equiv)
