# Equivalence and scan shift of the revisions (eqcheck, Poppy)
# Each revision's netlist is written from its final DEF and proved against
# the RTL of its patched copy, with the rules of tools/equiv.mk, and revision
# B's chains are shifted with the rules of tools/scan_sim.mk. Run make eco
# first.

REV_A_EQUIV = $(EQUIV_BUILD)/rev_a_mke_slice_equiv
REV_B_EQUIV = $(EQUIV_BUILD)/rev_b_mke_top_equiv

.PHONY: rev-a-equiv rev-b-equiv rev-b-scan-sim

rev-a-equiv:
	@$(call equiv_netlist,$(REV_A_EQUIV),$(REV_A_SLICE_ORFS),mke_slice,$(REV_A_SLICE_RESULTS)/6_final.def); \
	$(call equiv_hints,$(REV_A_EQUIV),mke_slice,$(REV_A)/synth/mke_slice.v,$(REV_A_SLICE_RTL),$(SLICE_SDC),$(SLICE_VT),$(SLICE_SRAMS),$(SLICE_DONT_TOUCH)); \
	$(call equiv_reference,$(REV_A_EQUIV),mke_slice,$(REV_A_SLICE_RTL),$(SLICE_SRAMS),); \
	$(call equiv_prove,$(REV_A_EQUIV),mke_slice,clk_core,$(SLICE_SRAMS))

# The slices' RTL is read only to declare the black box. The spare flop
# that holds the control bit takes the name of the RTL's register in the
# proof's copy of the netlist, since eqcheck pairs registers first by name:
# under its own name no relation was found within the budget.
REV_B_CONTROL_REGISTER = u_apb_regs.empty_as_null
REV_B_SPARES = $(REV_B_TOP)/reports/asap7/mke_top/base/eco_spares.tsv

rev-b-equiv:
	@$(call equiv_netlist,$(REV_B_EQUIV),$(REV_B_TOP_ORFS),mke_top,$(REV_B_TOP_RESULTS)/6_final.def); \
	flop=$$(awk -F'\t' '$$1 == "flop" {print $$2}' $(REV_B_SPARES)); \
	register=$$(grep -o '\\$(REV_B_CONTROL_REGISTER)[^ ]*' $(REV_B)/synth/mke_top.v | head -1); \
	test -n "$$flop" && test -n "$$register" \
	  || { echo "equiv: no spare flop in $(REV_B_SPARES) or no $(REV_B_CONTROL_REGISTER) in the synthesized RTL"; exit 1; }; \
	replacement=$$(printf '%s' "$$register" | sed 's/[\\&/]/\\&/g'); \
	sed -i "s/^\( *SDFH[^ ]*\) $$flop (/\1 $$replacement  (/" $(REV_B_EQUIV)/in/mke_top.v; \
	grep -qF "$$register " $(REV_B_EQUIV)/in/mke_top.v || { echo "equiv: $$flop not renamed"; exit 1; }; \
	echo "equiv: the netlist's $$flop is named $$register, the register it holds"; \
	export SYNTH_BLOCK_LIBS=$(ECO_SLICE_BASE)/views/mke_slice_ss.lib SYNTH_BLOCK_LEFS=$(ECO_SLICE_BASE)/views/mke_slice.lef; \
	$(call equiv_hints,$(REV_B_EQUIV),mke_top,$(REV_B)/synth/mke_top.v,$(REV_B_TOP_RTL),$(TOP_SDC),$(TOP_VT),$(TOP_SRAMS),); \
	$(call equiv_reference,$(REV_B_EQUIV),mke_top,$(REV_B_TOP_RTL) $(REV_B_SLICE_RTL),$(TOP_SRAMS),mke_slice); \
	$(call equiv_prove,$(REV_B_EQUIV),mke_top,clk_core clk_apb,$(TOP_SRAMS))

# Revision B's control flop joins the APB clock's chain, so that chain grows
# by one flop.
REV_B_SCAN = $(SCAN_BUILD)/rev_b_mke_top

rev-b-scan-sim: $(SCAN_CELLS)
	@$(call scan_run,$(REV_B_SCAN),mke_top,$(REV_B_TOP_RESULTS)/6_final.v $(ECO_SLICE_BASE_RESULTS)/6_final.v,-DSCAN_TOP); \
	$(call scan_verdict,$(REV_B_SCAN))
