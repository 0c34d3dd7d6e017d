Continuous integration time
===========================

``make ci`` (``scripts/ci.sh``) runs the sign-off command's function checks at
both levels, both flows through detailed routing, the routed checks, both
equivalence proofs, both early runs and the scan and reset simulations, and
prints each step's time at its end. Each figure below is from a clean clone
with an empty build folder, started by ``HOME= ./.ci/run``.

Run ci_1: commit 5a36c00, shared machine
----------------------------------------

The clone ran while two trial tops (6 threads each) and the slice's sign-off
run shared the machine's 15 cores, with a load between 15 and 22, so its
times are longer than CI's own. All 15 steps passed in 3,571 s (59.5 min):

::

   ci:   function_mke_slice   PASS    794 s
   ci:   reset                PASS      1 s
   ci:   flow_slice           PASS    300 s
   ci:   bumps                PASS      3 s
   ci:   function_mke_top     PASS    975 s
   ci:   check_slice          PASS     47 s
   ci:   equiv_slice          PASS     55 s
   ci:   scan_slice           PASS     11 s
   ci:   early_slice          PASS    270 s
   ci:   place_top            PASS    258 s
   ci:   early_top            PASS    243 s
   ci:   flow_top             PASS   2947 s
   ci:   check_top            PASS     39 s
   ci:   equiv_top            PASS     24 s
   ci:   scan_top             PASS     22 s
   ci: took 3571 s

The critical path is the slice's flow, the top's placement, the top's flow
from the tree through detailed routing and the closing repair, and the top's
checks and proof (3,568 s of the 3,571). The top's flow at six threads is
83% of it.

Run ci_2: commit eee7259, lighter load
--------------------------------------

For its first 45 minutes the clone shared the machine with one trial top's
closing stage (7 threads) and two sign-off runs of that trial, with a load of
3 to 12 on 15 cores; its last 11 minutes ran alone. All 15 steps passed in
3,336 s (55.6 min):

::

   ci:   function_mke_slice   PASS    870 s
   ci:   reset                PASS      1 s
   ci:   flow_slice           PASS    345 s
   ci:   bumps                PASS      4 s
   ci:   function_mke_top     PASS   1066 s
   ci:   check_slice          PASS     55 s
   ci:   equiv_slice          PASS     68 s
   ci:   scan_slice           PASS     15 s
   ci:   early_slice          PASS    329 s
   ci:   place_top            PASS    296 s
   ci:   early_top            PASS    272 s
   ci:   flow_top             PASS   2622 s
   ci:   check_top            PASS     41 s
   ci:   equiv_top            PASS     28 s
   ci:   scan_top             PASS     22 s
   ci: took 3336 s

Within flow_top the top's route stage (global and detailed routing with their
repairs) took 2,202 s, the tree 105 s, the final stage 69 s and the closing
repair 227 s.

Before release 1.1: 45 minutes not met
--------------------------------------

CI was not within 45 minutes at the commits above: 55.6 minutes in ci_2,
whose critical path (slice flow, top placement, top flow, top checks) is
almost all of it, and whose top flow is 79% of it. The top's route stage at
six threads was the largest step. The thread count is pinned because
placement and routing repeat exactly only at a fixed count, so a faster count
means a new layout and its own sign-off. A trial top at twelve threads (gl2,
with the local grid) took 837 s for the same route stage against 2,202 s.

Run ci_3: commit 056da48, the top at twelve threads
----------------------------------------------------

The top is now laid out at twelve threads (release 1.1's layout, run nb1).
The clone ran beside the release run's sign-off of revision A's slice for
most of its time (a load of 11 to 15 on 15 cores, 10 to 20 GB in use). All
15 steps passed in 2,575 s (42.9 min):

::

   ci:   function_mke_slice   PASS    945 s
   ci:   reset                PASS      1 s
   ci:   flow_slice           PASS    358 s
   ci:   bumps                PASS      2 s
   ci:   function_mke_top     PASS   1266 s
   ci:   check_slice          PASS     55 s
   ci:   equiv_slice          PASS     70 s
   ci:   scan_slice           PASS     17 s
   ci:   early_slice          PASS    323 s
   ci:   place_top            PASS    283 s
   ci:   early_top            PASS    314 s
   ci:   flow_top             PASS   1857 s
   ci:   check_top            PASS     43 s
   ci:   equiv_top            PASS     32 s
   ci:   scan_top             PASS     25 s
   ci: took 2575 s

Within flow_top the route stage took 1,413 s (1,182 s alone in nb1), the
tree 147 s, the final stage 75 s and the closing stage 203 s. The closed DEF
equals nb1's and the release run's byte for byte. The critical path is
still the slice flow, the top's placement, its flow and its checks (2,566 s
of the 2,575).

This is within 45 minutes, but not within the specification's aim of
30: the top's route stage alone is 23 minutes at twelve threads, and the
function checks of the top (21 minutes, mostly mutants) run beside it.

CI on the landing of 4e11178
----------------------------

The repository's own CI, which runs ``.ci/run`` on a clean checkout when a
change lands, passed on commit 4e11178 in 2,138 s (35.6 min), as its
landing record gives it. Its step times are not on record here. This is
within 45 minutes, but not within the specification's aim of 30.

CI on the landing of c3dcf48
----------------------------

The repository's own CI passed on commit c3dcf48 (release 1.2's last commit)
in 2,506 s (41.8 min), as its landing record gives it. Its step times are not
on record here. This is within 45 minutes, but not within the
specification's aim of 30.
