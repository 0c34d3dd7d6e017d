Design review
=============

The plan was reviewed twice before its RTL was written, and its floorplan once
more after the first routed top, each time against the requirements by
reviewers who had no part in it. Every row is a fault that was
shown with a concrete case, and the plan in MKE specification already carries
its fix. Bench runs are named by their ``test=`` argument, and layout runs by
what they check. The bench results are from the RTL at commit bbfc042, with
seed 1 (``test=random`` also with seed 2). Layout runs without a record in the
run table count as not yet run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Id
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - Four batches interleaved beat by beat loaded 448 beats in 768 cycles (58%
       of ingress), because a slice took 16 cycles to write an entry beat and
       held every beat behind it.
     - high
     - Entry, value and heap beats interleave 1:2:4 within a batch, each slice
       stages one entry and one value beat in 512-bit registers, and the loader
       sends against per-slice credits.
     - ``test=interleave`` (ingress beats per cycle), passes at 1.000
   * - O2
     - With one-entry rows and a 40-key program, a cycle model of the merger
       reached 2.98 words a cycle, because each buffered word cost a write and a
       read of one single-ported reorder buffer.
     - high
     - The two reorder macros are addressed separately, and the merger's
       schedule comes from its cycle model, whose sustained rate is stated in
       the specification.
     - ``test=egress_rate`` (egress words per cycle), passes at 2.249, below
       the egress's 4 (see MKE specification, Merger)
   * - O3
     - Port flops balanced to the slices' insertion delay were thought to miss
       the link's output budget.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the
       registers, so the latency cancels. The rule that port registers stay
       within 30 ps of that mean was added.
     - timing targets on the routed top of 12 um channels (run f10): port
       registers within 9.7 ps of the mean arrival, link ports +38.2 ps in and
       +42.6 ps out, egress inputs +6.5 ps and outputs +34.6 ps; the sign-off
       timing group still reads -14.2 ps on ``egress_tready`` and -16.8 ps on
       one ingress input, listed as pending
   * - O4
     - Sixteen keys fetched from one shared macro took 12 cycles or more at every
       pass, and a batch of 128 long keys ran at 68% in its pass.
     - medium
     - Shadow column registers load during the previous pass, a one-pass
       program is fetched once, and their flops are counted before ``COLUMNS``
       is set.
     - ``test=workload`` (``entries_per_cycle`` against its goal of 0.9),
       passes at 0.951
   * - O5
     - Five-batch runs that restarted the slice rotation put two of every five
       batches on slice 0 (62.5% throughput).
     - medium
     - Batch numbers count from reset across runs, and each batch names its
       program half.
     - ``test=short_runs`` (runs of one to five batches), passes
   * - L1
     - A core reset alone cleared the link stages while the column decoder kept
       sending. Every transfer and credit in flight was lost, and a long reset
       stopped the link for good.
     - high
     - The link stages have no reset and run through a core reset alone. The
       minimum reset length covers their flush after a reset of both
       neighbours.
     - ``test=link`` and ``test=core_reset`` (transfers and credits counted
       across the reset), both pass
   * - L2
     - ASAP7's only flop with a reset has no scan input, and with a synchronous
       reset a ready still high at the next edge accepted a beat that reset
       then cleared.
     - medium
     - Synchronous reset on every scan flop, asynchronous flops only in the
       synchronizers and bypassed under ``scan_mode``, every ready and credit
       output gated by the asynchronously asserted reset, and minimum reset
       lengths in each clock's cycles.
     - ``test=core_reset``, ``test=apb_reset`` and ``test=reset_length`` (each
       reset alone in mid-traffic, an access in the first cycle after it), all
       pass; scan shift simulation of every chain of both routed levels (4 in
       the slice, 19 at the top), passes
   * - L3
     - Respin B needed about 68 gates (41 with one edit point) for an empty row
       in a partial last pass, such as ``COLUMNS`` = 16 with 40 keys and 8
       active columns.
     - high
     - Every header passes once through one merger stage that holds the pass's
       active-column mask and expands the null-map flag into the null mask. The
       respin only ORs the empty flag into that flag in each of the stage's four
       lanes, an estimated 15 to 20 gates with the bit's decode and read-back,
       within the 30 allowed.
     - ``test=corners`` (null and empty maps in a partial last pass), passes;
       spare gate count of the respin B run, not yet run
   * - L4
     - A cut in an M1 strap between neighbouring cells, or a spare input tied on
       M1, made the respin's XOR non-empty.
     - medium
     - Signal routing starts at M2 at both levels, in the base and the ECO.
     - routed layout check in CI (no signal wire or via landing on M1 off a
       cell's pin), passes at both levels
   * - L5
     - A batch of 256 entries in 200 rows plus 56 empty rows needed 312 words,
       and the last 56 overwrote the first.
     - medium
     - The limit is 256 entry-table words with row markers counted, and a
       batch over it is rejected with an error and the interrupt.
     - ``test=errors`` (oversize batch), passes
   * - B1
     - An 18 um north margin held 492 of the 546 link nets on M4 and M6, and a
       link bit on M2 over 185 um came to 358 ps against 314 ps.
     - high
     - The north margin is about 22 um and the link runs on M4 and M6 alone
       (about 265 ps).
     - timing targets on the signed-off top: 5.7 um at most off M4 and M6 on
       the link's nets, link ports +4.1 ps in and +37.4 ps out; passes
   * - B2
     - The top's utilization came to about 21%, because the margins counted as
       placeable area.
     - medium
     - Margins and channels carry a hard placement blockage with pockets for
       port buffers and are left out of the measure. The spine width is derived
       from 62% with its halos.
     - floorplan check of utilization in CI: 57.8% against 62% with a 56 um
       spine (run f13), listed as pending, since about 2,500 nets cross the
       middle of the spine and a narrower one overflows there
   * - B3
     - A 12 um west channel offered about 560 tracks for 582 ingress nets, and
       its window held 250 pins on M4.
     - medium
     - The unread ``tkeep`` crosses in a south margin of about 4 um with pins at
       the south-west corner, and pins use M2, M4 and M6. The handshake,
       ``tdest`` and ``tlast`` stay with the data in the channel (518 of about
       560 tracks), because their budgets are too short for the way round.
     - routed layout check in CI (run f10): half the ingress data now crosses
       the south margin, and no margin overflows; the 12 um west channel's
       mouth keeps 46 tracks in the flow's last global route (13 in a fresh
       one), listed as pending; detailed routing ends clean

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Id
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - a
     - During a core reset alone the east neighbour keeps returning credits.
       Gating ``link_in_credit`` with the reset would destroy the credits owed
       to the west neighbour.
     - high
     - ``link_in_credit`` is exempt from reset gating.
     - ``test=core_reset`` (core reset alone with a credit returned every
       cycle), passes
   * - b
     - A one-pass program is fetched once, so a slice could evaluate a batch
       against the columns of a program that had since been replaced in that
       half.
     - high
     - Loading a program into a half invalidates every column set held from
       it, and a fetch in progress from that half is discarded.
     - ``test=short_runs`` (runs of one to three batches with programs
       replaced), passes
   * - c
     - Interleaving that the interface permitted could put a beat of a later
       batch, waiting for a slice slot, in front of the beats of an earlier
       batch that the in-order merger needed, and ingress deadlocked.
     - high
     - The source keeps a send window, in which batch ``n + 8`` starts only
       after every batch up to ``n`` is completely sent, and a program follows
       every earlier batch.
     - ``test=random`` (random interleaving within the window, seeds 1 and 2)
       and ``test=interleave`` (four batches beat by beat), all pass
   * - d
     - A rejected batch produced no record, and the merger waited for it for
       good.
     - high
     - The rejected batch keeps its number, its slice sends a token that ends
       its turn, and ERROR_BATCH reports the number.
     - ``test=errors``, passes
   * - e
     - The source could not tell which half a new program went to, so it could
       not name the right half in the batches that followed.
     - high
     - ``tdest`` 4 and 5 name the half.
     - ``test=short_runs`` (alternating and repeated halves), passes
   * - f
     - The top's IR-drop analysis would leave out the slices' current, which
       flows through the top's grid to their supply pins.
     - medium
     - The top's analysis counts each slice's full power at its M6 supply pins.
     - the top's sign-off drop run counts each slice at its own run's 114 mW:
       about 5.2% on VDD and 5.7% on VSS against 2.0%, listed as pending

Review of the floorplan after the first full pass
-------------------------------------------------

The floorplan changes that followed the first routed top were reviewed the
same way, against that top's figures.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Id
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - An egress clock gate opened by ``egress_tready`` alone never clocks an
       empty beat register while the sink waits for TVALID, so TVALID never
       rises. A core reset alone under backpressure gives the register no edge,
       and a beat of the aborted batch stays valid.
     - high
     - The gate's enable is ``egress_tready`` OR an empty register OR the
       core reset, formed in one gate beside the receiver, through the clock
       gate wrapper with its test enable on ``scan_en``.
     - ``test=egress_rate`` (a sink that raises TREADY only after TVALID) and
       ``test=core_reset`` (a core reset with ``egress_tready`` held low), both
       pass; with the fault planted in a copy of the RTL both fail
   * - R2
     - A port register qualified with the next cycle's ``ingress_tready``
       writes a beat twice when ready rises under it, and drops one when ready
       falls.
     - medium
     - A flop takes ``ingress_tvalid`` AND the registered ``ingress_tready`` at
       the beat's edge, and tready rises only with room for three beats.
     - ``test=random`` (seeds 1 and 2, every source and sink stall in each run)
       and ``test=interleave`` (ready toggling every cycle), all pass; with the
       fault planted in a copy of the RTL every run but ``test=link`` fails
   * - R3
     - With M4 and M6 at 27.3 adjusted tracks per um, a 12 um channel holds
       about 328 nets and a 10 um margin 273, against 326 nets for half the
       ingress data and the controls.
     - high
     - ``ingress_tkeep`` needs only its pins, half the data crosses the south
       margin (13.23 um) from the south-west corner, and egress leaves whole
       through the south margin under slice 3, since split between two windows
       its clock gate's enable missed by 56 ps.
     - routed layout check (run f10): no overflow in any margin; 46 tracks at
       the west channel's mouth in the flow's last route (13 in a fresh one)
       and 1 in the east channel, listed as pending
   * - R4
     - A 12 um channel has about 140 adjusted M6 tracks, so most channel nets
       stay on M4, and double-width M6 for every slow net would not fit.
     - medium
     - Every crossing is held to M4 to M7 at global route, the slowest on
       double-width M6, and nets that need more go to the margins.
     - sign-off electrical check (run f10): none of the 1,064 crossing
       receivers over 320 ps; 8 other pins over, on nets that detour round
       the west channel's mouth, listed as pending
   * - R5
     - The plan still gated ``link_in_credit`` by reset, which masks the
       credits returned during a core reset alone.
     - none
     - Already fixed in the design: ``link_in_credit`` comes straight from the
       second link stage. The plan's wording was corrected.
     - ``test=core_reset`` and ``test=link`` (every credit counted across a
       core reset alone), both pass

Review of the respin revisions and the routed top's floorplan
-------------------------------------------------------------

The two revisions, as made on the first routed base (slice_s3 and top_s2),
and the floorplan of the top of 12 um channels (run f10) were reviewed by
reading and hand calculation, with no run. V1, V2 and V8 are closed by changes
to the documents and to revision B's bench. V4 is closed by revision A's
whole slice run on the final base, and V3, V6 and V7 by the revision tops'
whole runs in the release run (release_1). V5 and V9 are closed in part;
each row says what was run.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Id
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - With EMPTY_AS_NULL at 1 and traffic running, an APB reset alone clears
       the bit at a ``clk_apb`` edge unrelated to ``clk_core``, so a header
       in the header stage can leave with the empty flag and the null mask
       from different settings, against the interface's promise that an APB
       reset alone does not disturb the core. Three of revision B's runs
       failed this way, and the option was dropped from them.
     - high
     - The interface and the specification state that an APB reset clears
       the bit, and that the pass mask, null mask and empty flag of every
       header that has not left the egress are then undefined unless the
       block is idle. Revision B's bench clears the bit in its model at an
       APB reset, leaves those three fields unchecked in the batches still
       due, reads CONTROL back as 0 and writes it again once the block is
       idle. All twelve runs carry the option again.
     - ``test=apb_reset``, ``test=reset_length`` and ``test=link`` with
       ``+empty_as_null=1`` pass on revision B's RTL (run revbench_b2) and
       fail on the base RTL at the first write of 0x018 (run revbench_base_b)
   * - V2
     - STATUS reads 0 while headers still wait behind a full egress queue, so
       software that writes CONTROL when STATUS is 0 splits a batch between
       the two conventions.
     - medium
     - Idle is defined as every batch sent having left the egress, and both
       documents say that STATUS at 0 is not enough and what a change at
       another time does to the headers still due.
     - ``test=corners`` ends with a batch of 16 empty maps held on the egress
       until STATUS reads 0 with its records due (base bench); revision B's
       bench then writes CONTROL and checks the records with those headers
       open (run revbench_b2: STATUS 0x30 with 16 records due, all of which
       left under the old setting)
   * - V3
     - Revision B with its three repeater buffers has no equivalence proof
       and no finished sign-off run; its record implies both.
     - medium
     - Prove it again and sign it off, and correct the record.
     - ``make rev-b-equiv`` ends EQUIVALENT on the revision made on the
       final base. Its first whole sign-off (top_rev_b_2) failed setup by
       378 ps at SS and slew at five spare-gate inputs; with the header lanes
       made again (W1 to W6) the whole run in ``make signoff`` (release_1)
       ends SIGNOFF OPEN on the base top's drop alone, with slack, electrical,
       equiv and frozen passing. Its rtl check passed only through a
       ``[[retimed]]`` entry for the registers of the base top's RTL
       comparison fault, which has since been removed. Made again on
       release 1.1's base with the packed request halves (release_1_1), it
       ends SIGNOFF OPEN on the drop alone, with rtl passing on all 15,398
       registers without the entry, setup +5.6 ps (run record Revision B)
   * - V4
     - Revision A's second whole slice run ended with five checks that could
       not run (drc, sdc, exceptions, constrained, clocks).
     - medium
     - Rerun them and record the result.
     - the whole sign-off of revision A's slice on the final base: SIGNOFF
       PASS, 29 checks, drc, sdc, exceptions, constrained and clocks among
       them (run record Revision A, slice_rev_a_2)
   * - V5
     - Both revisions were made on slice_s3 and top_s2, not on the slice with
       the SLVT tree and the top of 12 um channels that the integration notes
       describe. Revision B's repeater count and spare choice follow from the
       base, with one gate of margin (29 of 30), and a touched net such as
       ``net16272`` would lose its M1 landing, which only the XOR shows.
     - medium
     - Make both revisions again on the final bases, and stop the stage before
       routing if a touched net owns M1 wiring in the base.
     - in part: both revisions are made again on the final bases (slice of
       run slice_s5, closed top of run top_s4), revision B with 29 spare
       gates and one spare flop as before (30 since its header lanes were
       made again, review W5), and every XOR through M1 is empty.
       Both proofs end EQUIVALENT on these bases (about 15 s each).
       Revision B's scan shift first failed on chain 16: the stage moved a
       hold buffer of the scan path with the null-map flag's loads. The
       stage now leaves such a buffer on the flop's output, and all 19
       chains pass, chain 18 at 76 flops (run record Revision B, Scan path
       through a hold buffer). Open: the stop before routing for a net that
       owns M1 wiring; the XOR through M1 after routing is the check that
       stands in, and it is empty for both revisions
   * - V6
     - The revisions' top configurations lack the base's slice report and the
       slices' drawn power, so their levels and drop checks read other inputs
       than the base's.
     - low
     - Both revision tops name the slice's report (revision A's own slice
       run, the base slice's for revision B) and give the slice 114.2 mW, the
       base's figure, since revision A's slice has none of its own yet.
       ``signoff validate`` passes on both.
     - both revision tops pass the levels check in release_1, and their
       drop checks read the base's figures (4.53% VDD, 3.79% VSS, open as
       the base's); revision A's slice gives 114.26 mW, the base's figure
   * - V7
     - The control bit's maximum delay has no ``-to``, so it also replaces
       the clocked checks of the flop's own APB-domain paths.
     - low
     - Bound only the paths into ``clk_core``, with the pipeline latency from
       the first beat to the header stage as the reason.
     - the constraint bounds only the paths into ``clk_core`` (``-to``);
       revision B's whole run in release_1 passes exceptions (3 of 3), sdc,
       constrained, clocks and slack (42 of 42)
   * - V8
     - The records and revision B's bench patch disagree on which runs carry
       the option.
     - low
     - The records now say that all twelve runs carry ``+empty_as_null=1``,
       as the patch gives them.
     - revision B's bench group, 16 of 16 (run revbench_b2)
   * - V9
     - Revision A's control proof, the base netlist against the patched RTL,
       ended undecided, which does not show that the proof rejects a layout
       without the change.
     - low
     - ``make rev-a-equiv-selftest`` runs the same proof on a faulty copy of
       the revision's netlist and passes only on a difference (exit 1).
     - in part: the proof ended without a verdict on the rewired capture
       cell at two and four threads (535 s and 810 s, exit 2), with the
       reset named (803 s), and on a capture cell that takes the next
       column's hit net (540 s). The self-test now inverts the ``res_valid``
       output buffer, which the proof rejects in 71 s (exit 1), so the check
       is seen to fail on a bad input. Open: the proof is not seen to reject
       a layout that keeps the first-wins enable (run record Revision A,
       Equivalence).

Checked and found sound: revision A's function with duplicate keys of
different null flags, markers and partial last passes; revision B's decode,
partial ``pstrb`` writes, read-back and reset through the data input; the
gate count (29 gates, 1 flop on an APB clock leaf, APB chain from 75 to 76
flops); that neither stage can add, move or resize a cell; the floorplan's
track counts (west channel 81%, south margin 71% for the ingress half and
80.5% for egress, north margin 22.41 um against 20.0 um of tracks); and the
egress budget, whose hand figure agrees with the -14.2 ps listed as pending.

Review of revision B's header lanes
-----------------------------------

Revision B's header-lane edit was made again after its first whole run on
the final base failed setup (run record Revision B, Header lanes off the
header flag's path). The new edit was reviewed by reading the stage, the
patch, the header stage's RTL and the stage's edit list and placement, with
no run, by a reader who had no part in it. The function was found equal to
the patched RTL in every case read: value words, the header bit that
carries bit 0 of the pass number, the lanes where an inverter of the
null-map flag feeds both sides, reset and scan. W1 to W3 are closed by
changes to the stage's checks and a new self-test; W4 to W6 are listed.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Id
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - W1
     - The stage checked only the edited pins, so a header-side load left on
       the old null-map flag would pass it, with only the equivalence proof
       to catch it, and that proof had no self-test for revision B.
     - medium
     - The stage checks the output flop of every pass and null field of the
       four lanes against the revision's function. ``make
       rev-b-equiv-selftest`` puts one moved load back and expects the proof
       to reject it.
     - the stage's 103 checks; the self-test ends NOT-EQUIVALENT (exit 1)
       after 103 s (run record Revision B, Stage checks)
   * - W2
     - The read-back term was true on about one pattern in a thousand, so
       most draws never tested it.
     - medium
     - A second, read-biased pattern set, and every check fails unless its
       revision-only term is true on at least 3 patterns.
     - the stage: the least count is 9 patterns; with the OR2 gates on the
       true bit the stage stops on 184 failed checks
   * - W3
     - A null-map load that reached no output word within 4 cells moved
       without a message, and nothing in the stage held the 30-gate limit.
     - low
     - The sort follows 8 cells and stops on a load that reaches no output
       word; the stage stops above 30 spare gates or one spare flop, and
       takes the flop that the revision's constraints name.
     - the stage (the edit list is unchanged)
   * - W4
     - The repeaters are planned at most 100 um apart between ideal points;
       as placed, the last one stands about 105 um from the inverter beside
       the empty flags, and each OR2x2 drives 85 to 115 um north to its lane's
       null-map gate. Lane 3's OR2 and AO21 stand about 18 to 20 um from
       their targets, since the nearest spare group had run out.
     - low
     - None in the stage. The sign-off command's slack and electrical
       checks judge these nets with every other.
     - rev_b_te4: slack 42 of 42 and electrical 13 of 13 pass
   * - W5
     - The revision uses all 30 spare gates that its limit allows, so a
       later change to it has no gate in hand, and the AOI22 branch and a
       lane that needs both polarities of the new flag were never made on
       this base.
     - low
     - None: listed.
     - open
   * - W6
     - The bit reaches a lane by two routes of different delay, so a change
       of the bit under traffic can give one header both settings.
     - low
     - The interface already leaves such headers undefined unless the block
       is idle (V1, V2).
     - revision B's bench, as for V1 and V2

Review of the north edge after release 1.0
------------------------------------------

The plan's section on the north edge after release 1.0 (a band of link cells
along the north margin's south edge, large repair buffers kept out of the top
rows, the grid strengthened only at the hot spots, bumps near them) was
reviewed against release 1.0's routed top, by reading and hand calculation.
Each row names the run that covers it; the layouts are trials built with
``make top MKE_LINK_BAND_ROWS=12`` (and ``MKE_LINK_BUFFERS_IN_BAND=1`` from
band_2 on), judged by the sign-off command on the routed top (run record Top
power grid and bumps, The north edge after release 1.0, and run record Top
link band for band_7 on, built in 16 rows with ``MKE_GRID_LOCAL=band``).
The committed top (layout nb1, and am1 with the APB mend) has no band, so N1 to N3 stay open as cases
of a layout that is not yet committed.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Id
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - N1
     - Link cells spread over the north margin would have no supply path of
       their own: the margin's lowest strap is M7, so a rail across a column
       would be fed only at its ends, about 58 mV at mid-span, and the current
       would still leave through today's hot spots.
     - high
     - The link cells stand in a band of 12 rows along the margin's south
       edge, in reach of the M5 and M6 straps that the slices' halos carry,
       and the margin is 1.08 um taller for the tracks the band takes.
     - band_1: the band itself read at most 11.2 mV (1.6%); band_2: the whole
       top 1.73% VDD and 1.62% VSS, the worst VSS cell in the band (11.3 mV);
       band_5, with a repeater on each span: 2.01% in the band, fed by M6
       only along its south edge; band_6, with the M6 pair above the band in
       the margin: 1.47% VSS in the band, but the pair took the link's
       margin tracks and 11,301 routing violations were left; band_9, with
       copies of the M5 and M7 straps over the band's rows and no M6 in the
       margin: 1.30% VSS in the band, 1.72% VDD at the south-west pocket,
       both within the share, on a layout routed clean. Open until a band
       layout passes every other check
   * - N2
     - With both directions' first stages over the west column, the credit,
       which enters at the east edge, would cross the die three times and
       miss its port budget.
     - high
     - The credit's first stage stands over the east column and its second
       over the west (``link_band.tcl``).
     - band_2, sign-off slack on the base routed layout: ``link_out_credit``
       to the first stage +205.9 ps setup and -36.2 ps hold (the input hold
       of N3's row), stage to stage +254.9 ps, second stage to
       ``link_in_credit`` +98.2 ps setup and +178.5 ps hold; the span's
       receiving pin had 490 ps of slew against 320. band_5 (16 rows, a
       repeater on each span): ``link_out_credit`` to the first stage -29.7
       ps setup and +178.8 ps hold, stage to stage +245.6 and +302.5 ps, to
       ``link_in_credit`` +148.3 and +135.9 ps. The committed layout at
       twelve threads, which has no band (nb1): ``link_out_credit`` to the
       first stage +79.3 ps setup at SS and +61.8 ps hold at FF,
       ``link_in_credit`` +106.3 ps output setup and +107.0 ps output hold.
       band_9 (the band's clock nets on M4 to M7): sign-off's setup check
       at SS found 2 of 35,440 endpoints short, neither on the link, and
       hold passed at +6.8 ps; ``link_out_credit`` to the first stage read
       +51.1 ps in the flow's own timing. band_12f: setup at SS misses
       only 7 endpoints, from the loader to slice 3, the output budgets
       pass, hold +8.8 ps. Open with the band (N1)
   * - N3
     - Stages spread over the columns give spans of about 218 um, over the
       slew limit from one driver, and repeaters would need the top rows that
       the plan keeps free of large buffers.
     - medium
     - Each bit's two flops stand 218.2 um apart. One INVx11 per span was
       not enough: the router lengthened the spans to up to 348 um beside the
       margin's other link wires, and 515 second-stage pins had up to 634 ps
       of slew (band_2). Each span now gets a BUFx8 repeater halfway, a link
       cell in the band or the spine's north end; the input buffers' short
       nets are left free so that hold repair can delay them (175 to 253
       first stages missed hold by up to 40 ps in band_2).
     - band_2 (fails, listed); band_3 did not route (45,362 violations);
       band_5 (base routed layout): stage-to-stage setup +45.2 ps, hold of
       the first stages +58.2 ps (passes), span slew over the limit on 26
       second-stage pins and 12 repeater inputs (against 515), input setup
       -111.1 ps; band_9: no span pin over the slew limit at sign-off (its 73
       pins were scan enables), though 347 of the 546 spans still run over
       a fifth longer than their half perimeter; open with the band (N1)
