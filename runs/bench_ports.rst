Bench runs for the port handshakes
==================================

The review of the port plan after the first full pass (Design review) found
two handshake faults. On the egress, a beat register clocked only while
``egress_tready`` is high deadlocks with a sink that waits for
``egress_tvalid``, and keeps a beat of an aborted batch through a core reset
under backpressure. On the ingress, a port register qualified with the next
cycle's ``ingress_tready`` writes a beat twice when ready rises under it and
drops one when ready falls. The bench now has runs that these faults fail. They are written from the AXI4-Stream rules and MKE interface, and they
pass on the RTL before and after the port change, at commits a8c6142 and
2f58359 (runs final_old and final_new, the bench at commit f0adeaf).

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Phase
   * - egress, a sink that waits for ``egress_tvalid``
     - ``test=egress_rate``
     - After the rate is measured, six batches of rows of one or two entries
       go to a sink that raises ``egress_tready`` only after it has seen
       ``egress_tvalid`` high, 0 to 3 cycles later, and lowers it after every
       transfer. The run must drain within its limit and must show
       ``egress_tvalid`` rising while ``egress_tready`` is low.
   * - egress, a core reset under backpressure
     - ``test=core_reset``
     - The sink holds ``egress_tready`` low until a beat has waited 20 to 60
       cycles, and a core reset of the minimum 16 cycles follows. For 300
       cycles after it, with the sink still holding ``egress_tready`` low and
       no batch sent, ``egress_tvalid`` must stay low. The batches that follow
       go to the waiting sink, and every beat must match the records of the
       batches sent after the reset.
   * - ingress, every combination of stalls
     - ``test=random``, seeds 1 and 2
     - The eight phases step the source through sending back to back, random
       gaps, waiting for ``ingress_tready`` (which MKE interface allows) and a
       gap after every transfer, and the sink through random ready, full
       ready, waiting for ``egress_tvalid`` and toggling. The bench counts the
       steps of valid and ready from one cycle to the next on both ports and
       fails when one of these is missing: a held beat then taken, a beat
       offered as ready falls after a transfer, back-to-back transfers, a gap
       after a transfer with ready high, a transfer after such a gap, a beat
       offered while ready is low, and a wait and a gap held for more than a
       cycle.
   * - ingress, backpressure every cycle
     - ``test=interleave``
     - After the rate is measured, batches go one at a time, so a single
       slice loads each and ``ingress_tready`` rises and falls under the
       source's held beats. The source sends back to back, then idles a cycle
       after every transfer, then waits for ``ingress_tready``, and the sink
       toggles ``egress_tready`` every cycle. The same steps are required on
       the ingress. A beat written twice or lost shifts the batch, which the
       records or FRAMING show.

The bench also fails if its own source withdraws a beat before its transfer.
On the RTL at 2f58359, ``test=random,seed=1`` counts these ingress steps
(``wait`` is a beat held with ready low):

::

   random: ingress valid/ready steps: idle>idle 112 idle>ready 21 idle>wait 61 idle>transfer 49 ready>idle 18 ready>ready 1939 ready>wait 25 ready>transfer 340 wait>wait 955 wait>transfer 213 transfer>idle 113 transfer>ready 362 transfer>wait 127 transfer>transfer 742

Planted faults
--------------

Each fault of the review was planted in a copy of the RTL at 2f58359 in the
build folder, and the twelve runs were repeated on it with the bench at commit
f0adeaf (runs ports_r1_gate, ports_r1_reset and ports_r2_ready).

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail
     - Runs that pass
   * - the egress clock gate enabled by ``egress_tready`` alone
     - ``test=egress_rate``, ``test=core_reset``, ``test=reset_length``,
       ``test=random`` (both seeds)
     - the other seven
   * - the gate without its reset term
     - ``test=core_reset``
     - the other eleven
   * - the ingress beat qualified with the ready of the next cycle
     - all but ``test=link``
     - ``test=link``

With the gate enabled by ``egress_tready`` alone, the waiting sink never gets
a beat, in ``test=egress_rate`` and in the waiting phases of both random runs,
where the stalled egress soon stops the ingress too, and the random runs lack
the step in which valid rises while ready is low:

::

   BENCH FAIL test=egress_rate cycle 27372: waiting sink: not drained after 20000 cycles: 0 items unsent, next record batch 12 pass 0 word 0
   BENCH FAIL test=random cycle 22303: phase 4: not drained after 20000 cycles: 0 items unsent, next record batch 14 pass 0 word 20
   BENCH FAIL test=random cycle 26631: ingress stalled for 20000 cycles with 6 items unsent
   BENCH FAIL test=random cycle 44436: random: egress step idle>wait never occurred

Without the reset term, the aborted batch's beat is still offered after the
reset:

::

   BENCH FAIL test=core_reset cycle 2888: egress_tvalid high after a core reset under backpressure, with no batch sent since
   BENCH FAIL test=core_reset cycle 2889: egress beat while no record is due (next batch 0): data 000000000000000024f1d6fb05d1e67fffffffffffffffff0000000000040881

With the ingress fault, the rate phase of ``test=interleave`` passes, because
``ingress_tready`` stays high at one beat a cycle, and the backpressure phase
fails on its first batch:

::

   BENCH FAIL test=interleave cycle 21623: backpressure on both ports: not drained after 20000 cycles: 0 items unsent, next record batch 8 pass 0 word 0
   BENCH FAIL test=interleave cycle 21696: batch 8 pass 0 word 21: expected 0000000000008010, seen 0000000000000010

The egress phases pass on the RTL before the port change too. Its egress
register had no clock gate, so its ``egress_tvalid`` never waited for
``egress_tready``, and its valid flag took the synchronous reset on the
free-running clock.
