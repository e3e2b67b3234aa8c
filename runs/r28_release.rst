.. ===========================================================================
.. r28_release.rst : ECO slew margins, bent clock nets, fourth release run
.. ===========================================================================

======================================================================
r28: ECO slew margins, bent clock nets and the fourth release 1.3 run
======================================================================

Run r28 is the fourth release build of release 1.3, a fresh clone of commit
db3cd82 on 8 cores. Before it, the ECO stage of that commit was run on run
r27's routed top (r28e), and its route stage on r27's global route (r28r).
The partition's delay-chain cut (runs r28p-1 and r28p-2) came after the
clone was made and is not in r28.

r28e: ECO stage on r27's routed top
===================================

Run r27's ECO stage hung 502 buffers on 248 nets in its slew repair, which
took every net to 35% under the 90 ps limit, although the routed base had
one data pin over the limit. The 35% was meant for nets timed from the
global route. The buffers crowded the west column, and detailed routing
ended there on 96 violations. Commit db3cd82 repairs nets that keep their
routed wire to 10% under the limit on their extracted parasitics, and the
edited nets to 35% in a second pass with every other net held
(``flow/slough_eq/eco_slew.tcl``).

.. code-block:: text

   [INFO FLW-1234] eco: 51 hold cells on scan and data inputs under 10 ps at FF, 0 data inputs left for their setup
   [INFO FLW-1205] eco: 4 buffers on long data nets
   [INFO FLW-1237] eco: 112 edited nets repaired to 35% under the limit, 26675 held
   [INFO FLW-1207] eco: 55 cells added, 1 resized, 0 removed, 112 nets changed, 112 nets to route
   detailed route violations by iteration: 117, 32, 32, 0
   [INFO FLW-1274] eco: no strip trunk net bent after 8 nets routed again

.. list-table::
   :header-rows: 1

   * - ECO stage on r27's routed top
     - r27
     - r28e
   * - Cells added by the slew repair
     - 532 (30 on long nets, 502 by repair_design)
     - 4
   * - Setup at SS in func after the edits, session estimate
     - -34.5 ps
     - +7.8 ps
   * - Detailed routing
     - 96 violations left, stage failed
     - 0 violations
   * - Stage report, SS: setup func and shift
     - not reached
     - +7.7 ps, +98.1 ps
   * - Stage report, FF: hold func and shift
     - not reached
     - +4.5 ps, +10.1 ps
   * - Worst clock pin slew, SS
     - 72.6 ps
     - 72.6 ps (``clock_branch_3_north_1/A``, the base's route)

The top's sign-off ran on this database in the development checkout (four
jobs). Every timing, layout and simulation check passed. It ended
``SIGNOFF FAIL slough_eq (not signed off): 26 passed; failed: slack, levels;
open: record``, for reasons outside the layout: the checkout's pending list
still held a slack row that no longer fails, its partition sign-off was of
older RTL, and the record read one excepted endpoint more than recorded
(6,566, from the output registers' own reset stage). The top's excepted
endpoints and its wire length (138,298 um) were then recorded from this
database (``signoff run --record --only exceptions``, then ``--only
routing``). Flat timing at SS in func passed on it with +7.7 ps, with either partition (run r28p-2).

r28r: route stage on r27's global route
=======================================

Commit db3cd82 also routes again any net above the leaf level that has more
than 3 um a pin of its wire off M6 and M7, and the global-route stage skips
a gap between M7 straps that a partition covers. On r27's clock tree
database (development checkout, 4 cores) the column net went into the gap
west of its strap pair and stayed on M7, but two nets were bent again after
a round of rerouting:

.. code-block:: text

   [INFO FLW-1259] grt_share: 45 runs below M6-M7 moved up, 295.8 um, 20 of them into a gap between M7 straps
   detailed route violations by iteration: 4824, 673, 325, 8, 0
   [INFO FLW-1280] trunk_reroute: clock_branch_3_head_net        2 pins,  110.7 um,  78.3 um off M6-M7, bent
   [INFO FLW-1280] trunk_reroute: clock_branch_4_fork_net        3 pins,  121.3 um,  61.6 um off M6-M7, bent
   (round 1 routed both again)
   [INFO FLW-1280] trunk_reroute: clock_branch_3_head_net        2 pins,  110.4 um,  70.5 um off M6-M7, bent
   [INFO FLW-1280] trunk_reroute: clock_branch_4_fork_net        3 pins,  121.2 um,  61.7 um off M6-M7, bent

Their guides lay on the trunk layers but under power straps. The head's
M6 guide ran in the row of the M6 strap pair at y = 119.7 to 120.4 um, and
the fork's south leg on M7 in the column of the strap pair west of channel
4's gap. The lift of runs below the trunk layers had left both alone, since
the global router had put them on M6 and M7. Commit 2bae645 moves every
such run into the nearest gap clear of the partitions. The run was stopped
in its second round.

On the same clock tree database the new hook moved 62 runs, 46 into a gap
(r27: 45 and 20). The head now runs on M6 in the row from 120.84 to 121.41
um with M5 jogs, the fork's south leg on M7 in channel 4's gap, and the
column net in the gap west of its strap pair.

r28r-2: route stage with the strap-row lift
===========================================

The same clock tree database was then routed with commit 2bae645
(development checkout, 4 cores). No net was bent after the router, and the
routed base passed the clock pin slew and trunk-layer share limits.

.. code-block:: text

   [INFO FLW-1259] grt_share: 62 runs moved onto M6-M7, 400.7 um, 46 of them into a gap between straps
   detailed route violations by iteration: 4675, 647, 326, 14, 0
   [INFO FLW-1274] trunk_reroute: no clock trunk net bent after 0 nets routed again
   clock pins 3639, over 60 ps 0, worst 58.4 ps at clock_branch_2_north_1/A
   trunk nets 115, share on M6 and M7 97.9%

.. list-table::
   :header-rows: 1

   * - Routed base (stage report)
     - r27
     - r28r-2
   * - Setup at SS, func and shift
     - +7.8 ps, +32.7 ps
     - +9.0 ps, +33.2 ps
   * - Hold at FF before the ECO stage, func and shift
     - -12.0 ps, -2.2 ps
     - -12.9 ps, -7.9 ps
   * - Worst clock pin slew at SS
     - 72.6 ps
     - 58.4 ps
   * - Trunk-layer share
     - 94.4%
     - 97.9%

r28: release build of commit db3cd82, stopped at the top's route stage
======================================================================

The release build started at 04:54 in a fresh clone of db3cd82 with an
empty ``build/`` folder. The clone's ``runs/signoff.csv`` later took the two
figures recorded from r28e (commit f855c25), before any top sign-off, so
its tree was no longer clean.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Graded kit, partition from synthesis to views and clock check
     - as r27
   * - Partition sign-off (beside the top's build)
     - ``SIGNOFF PASS eq_part: 29 passed``, figures equal to r27's (setup +2.955 ps, hold +1.36 ps, 4,962.8 um2, 51.976 mW)
   * - Top from synthesis to the route stage
     - global route and detailed route iterations equal to r28r's (4824, 673, 325, 8, 0); the rerouting of ``clock_branch_3_head_net`` and ``clock_branch_4_fork_net`` ran its first round
   * - Stopped at 07:56
     - by hand, in the route stage's first rerouting round

The run was stopped because r28r had shown that those two nets stay bent
under db3cd82, so the top's clock check could not pass, and because the
partition it carries predates the delay-chain cut of runs r28p-1 and
r28p-2. A release of the later commits needs the partition and the top
from their clock tree stages, which did not fit in the time left. The
cores went to r28t below. No top sign-off, own checks or hand-off ran in
r28. Release 1.3 stays run r26's build.

r28t: top from its clock tree stage on the rebuilt partition
============================================================

Run r28t was a development checkout of commit 8f79116 with r28e's top
database and r28p-1's partition, building the top again from its clock
tree stage on 8 cores. Its clock tree stage read the partitions' insertion
at SS as 255.8 ps from r28p-1's views. The run was at the top's global
route stage when the machine's jobs were stopped, and it left no routed
database and no figure beyond that one.
