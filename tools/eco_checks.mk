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

# Self-test of the proof above: in a copy of the revision's netlist the
# output buffer of res_valid becomes an inverter of the same drive, and the
# proof must find the difference (exit 1). Faults deeper in the slice gave
# no verdict within the budget (run record Revision A): column 0's capture
# cell taking the inverted found net again, as a layout without the change
# would (810 s at four threads, and 803 s with the reset named), or the next
# column's hit net (540 s). Such a difference shows at a port only after
# several cycles through registers that the proof leaves free.
REV_A_EQUIV_SELFTEST ?= $(EQUIV_BUILD)/rev_a_mke_slice_equiv_selftest
REV_A_SELFTEST_PORT ?= res_valid

.PHONY: rev-a-equiv-selftest

# Turn the port's output buffer into an inverter
define rev_a_selftest_rewire
my $port = quotemeta($ENV{PORT});
s/BUFx2_ASAP7_75t_(\w+) (\S+) \(\.A\(([^()]*)\),\s*\.Y\($port\)\);/INVx2_ASAP7_75t_$1 $2 (.A($3),\n    .Y($ENV{PORT}));/
  or die "equiv: no output buffer of $ENV{PORT}\n";
print STDERR "equiv: the output buffer of $ENV{PORT} is now an inverter\n";
endef

rev-a-equiv-selftest: export REV_A_SELFTEST_REWIRE = $(value rev_a_selftest_rewire)
rev-a-equiv-selftest:
	@$(call equiv_netlist,$(REV_A_EQUIV_SELFTEST),$(REV_A_SLICE_ORFS),mke_slice,$(REV_A_SLICE_RESULTS)/6_final.def); \
	PORT=$(REV_A_SELFTEST_PORT) perl -0777 -i -pe "$$REV_A_SELFTEST_REWIRE" $(REV_A_EQUIV_SELFTEST)/in/mke_slice.v || exit 1; \
	$(call equiv_hints,$(REV_A_EQUIV_SELFTEST),mke_slice,$(REV_A)/synth/mke_slice.v,$(REV_A_SLICE_RTL),$(SLICE_SDC),$(SLICE_VT),$(SLICE_SRAMS),$(SLICE_DONT_TOUCH)); \
	$(call equiv_reference,$(REV_A_EQUIV_SELFTEST),mke_slice,$(REV_A_SLICE_RTL),$(SLICE_SRAMS),); \
	status=0; \
	$(call equiv_prove,$(REV_A_EQUIV_SELFTEST),mke_slice,clk_core,$(SLICE_SRAMS)) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equiv: self-test PASS, the proof rejects the inverted output (exit 1)"; \
	else echo "equiv: self-test FAIL, exit $$status where a difference (exit 1) was expected"; exit 1; fi

# The slices' RTL is read only to declare the black box. The spare flop
# that holds the control bit takes the name of the RTL's register in the
# proof's copy of the netlist, since eqcheck pairs registers first by name:
# under its own name no relation was found within the budget.
REV_B_CONTROL_REGISTER = u_apb_regs.empty_as_null
REV_B_SPARES = $(REV_B_TOP)/reports/asap7/mke_top/base/eco_spares.tsv

# $(call rev_b_equiv_netlist,FOLDER) writes the revision's netlist for the
# proof into FOLDER, with the control flop renamed
rev_b_equiv_netlist = $(call equiv_netlist,$(1),$(REV_B_TOP_ORFS),mke_top,$(REV_B_TOP_RESULTS)/6_final.def); \
	flop=$$(awk -F'\t' '$$1 == "flop" {print $$2}' $(REV_B_SPARES)); \
	register=$$(grep -o '\\$(REV_B_CONTROL_REGISTER)[^ ]*' $(REV_B)/synth/mke_top.v | head -1); \
	test -n "$$flop" && test -n "$$register" \
	  || { echo "equiv: no spare flop in $(REV_B_SPARES) or no $(REV_B_CONTROL_REGISTER) in the synthesized RTL"; exit 1; }; \
	replacement=$$(printf '%s' "$$register" | sed 's/[\\&/]/\\&/g'); \
	sed -i "s/^\( *SDFH[^ ]*\) $$flop (/\1 $$replacement  (/" $(1)/in/mke_top.v; \
	grep -qF "$$register " $(1)/in/mke_top.v || { echo "equiv: $$flop not renamed"; exit 1; }; \
	echo "equiv: the netlist's $$flop is named $$register, the register it holds"

# $(call rev_b_equiv_run,FOLDER) proves the netlist in FOLDER
rev_b_equiv_run = export SYNTH_BLOCK_LIBS=$(ECO_SLICE_BASE)/views/mke_slice_ss.lib SYNTH_BLOCK_LEFS=$(ECO_SLICE_BASE)/views/mke_slice.lef; \
	$(call equiv_hints,$(1),mke_top,$(REV_B)/synth/mke_top.v,$(REV_B_TOP_RTL),$(TOP_SDC),$(TOP_VT),$(TOP_SRAMS),); \
	$(call equiv_reference,$(1),mke_top,$(REV_B_TOP_RTL) $(REV_B_SLICE_RTL),$(TOP_SRAMS),mke_slice); \
	$(call equiv_prove,$(1),mke_top,clk_core clk_apb,$(TOP_SRAMS))

rev-b-equiv:
	@$(call rev_b_equiv_netlist,$(REV_B_EQUIV)); \
	$(call rev_b_equiv_run,$(REV_B_EQUIV))

# Self-test of the proof above: in a copy of the revision's netlist the
# header-side load that the stage moved to lane 0's new null-map flag goes
# back to the flop's own output, as a layout without that part of the change
# would have it, and the proof must find the difference (exit 1). The stage
# gives lane 0's flag in whichever polarity the base netlist's gate takes
# (eco_b_null_map_n0 on release 1.0's top, eco_b_null_map0 on the top at
# twelve threads), so the net is matched by a pattern.
REV_B_EQUIV_SELFTEST ?= $(EQUIV_BUILD)/rev_b_mke_top_equiv_selftest
REV_B_SELFTEST_NET ?= eco_b_null_map(_n)?0
REV_B_EDITS = $(REV_B_TOP)/reports/asap7/mke_top/base/eco_edits.tsv

.PHONY: rev-b-equiv-selftest

# Put the first moved load of a net that REV_B_SELFTEST_NET matches back on
# the net it left
define rev_b_selftest_rewire
my ($inst, $port, $old) = @ENV{qw(INST PORT OLD)};
s/(\n\s*\S+\s+\Q$inst\E\s*\((?:(?!\);).)*?\.\Q$port\E\()\Q$ENV{NET}\E\)/$1$old)/s
  or die "equiv: no pin $inst\/$port on $ENV{NET}\n";
print STDERR "equiv: $inst\/$port goes back from $ENV{NET} to $old\n";
endef

rev-b-equiv-selftest: export REV_B_SELFTEST_REWIRE = $(value rev_b_selftest_rewire)
rev-b-equiv-selftest:
	@$(call rev_b_equiv_netlist,$(REV_B_EQUIV_SELFTEST)); \
	moved=$$(awk -F'\t' '$$1 == "connect" && $$3 ~ /^$(REV_B_SELFTEST_NET)$$/ && $$2 !~ /^spare_/ {print $$2 " " $$3; exit}' $(REV_B_EDITS)); \
	pin=$${moved%% *}; net=$${moved#* }; \
	old=$$(awk -F'\t' -v pin="$$pin" '$$1 == "disconnect" && $$2 == pin {print $$3; exit}' $(REV_B_EDITS)); \
	test -n "$$moved" && test -n "$$pin" && test -n "$$old" || { echo "equiv: no moved load of a net matching $(REV_B_SELFTEST_NET) in $(REV_B_EDITS)"; exit 1; }; \
	echo "equiv: self-test moves $$pin back from $$net to $$old"; \
	INST=$${pin%/*} PORT=$${pin##*/} OLD=$$old NET=$$net \
	  perl -0777 -i -pe "$$REV_B_SELFTEST_REWIRE" $(REV_B_EQUIV_SELFTEST)/in/mke_top.v || exit 1; \
	status=0; \
	( $(call rev_b_equiv_run,$(REV_B_EQUIV_SELFTEST)) ) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equiv: self-test PASS, the proof rejects the load left on the old flag (exit 1)"; \
	else echo "equiv: self-test FAIL, exit $$status where a difference (exit 1) was expected"; exit 1; fi

# Revision B's control flop joins the APB clock's chain, so that chain grows
# by one flop.
REV_B_SCAN = $(SCAN_BUILD)/rev_b_mke_top

rev-b-scan-sim: $(SCAN_CELLS)
	@$(call scan_run,$(REV_B_SCAN),mke_top,$(REV_B_TOP_RESULTS)/6_final.v $(ECO_SLICE_BASE_RESULTS)/6_final.v,-DSCAN_TOP); \
	$(call scan_verdict,$(REV_B_SCAN))
