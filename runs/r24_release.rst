.. ===========================================================================
.. r24_release.rst : release 1.2 run
.. ===========================================================================

=====================
r24: release 1.2 run
=====================

Run r24 is the release build of release 1.2, on 8 cores, in a fresh clone
with an empty ``build/`` folder. It is not one ``make signoff`` of one
commit from an empty folder: the clone was made at commit 3422540, and the
top's strip trunk was mended in four commits while the run went on, which
the clone pulled between makes. The stages hash their inputs' content,
not their dates, so each make kept the stages whose inputs the new commit
left unchanged, and every database was built by the code of the last
commit, 0c43a4b.

.. list-table::
   :header-rows: 1

   * - Make
     - Commit
     - What it built, and how it ended
   * - ``make eq_part-views eq_part-clock``
     - 3422540
     - the graded kit; the partition from synthesis to its views and clock check. The four view files (SS, TT, FF, LEF) are byte for byte those of development run r21.
   * - ``make signoff``
     - 3213387
     - the top's views, synthesis, floorplan, placement and clock tree stage (the spine now five rows north of the tree); stopped by hand during global routing, to end the ECO router's calls after iteration 2 instead of 3 (643144c)
   * - ``make signoff``
     - 643144c
     - global route (projected trunk share 97.53%, gate 97.5%, no overflow), route stage (no strip net bent), final stage; stopped by hand in the ECO stage's first router call, once a scratch session had shown that calls of three iterations do not converge
   * - ``make signoff``
     - 30e2c22
     - route stage again (its check file changed; the same result), final and ECO stages (strip guides cut, default router iterations), partition sign-off; stopped by hand in the top's sign-off, since the ECO stage had left eight strip nets at 94.1% to 97.8% on M6 and M7 (above the then bar of 90%) and the top's trunk share at 94.9%
   * - ``make signoff``
     - 7e979dd
     - stopped by hand a minute in, to add rounds to the routing again (0c43a4b)
   * - ``make signoff``
     - 0c43a4b
     - route stage again (no strip net bent), final stage, ECO stage, sign-off of both levels and the own checks; ended with both levels passing and 0 of 27 own checks failing

``signoff run --release`` ran on the partition beside the last make, and
on the top after it, each with its own output folder. The partition's
first release run, beside the 30e2c22 make, passed with the lock check not
applicable, because the clone's parent folder held no copy of the locked
files; the locked files were then put beside the clone, and the release
run and the last make's runs compared the lock. The top's figures were
written to ``runs/signoff.csv`` by a run of their own (``--record``)
before its release run, which compares with them.

Strip trunk
===========

The route stage's check read all twelve nets with the spacing rule
straight after the detailed router (2 M5-M6 vias a net end, 99.1% to
99.8% on M6 and M7); the spine's three nets lie in their own row of global
cells, 1.35 um north of the tree's nodes. Routed, the worst clock pin
reads 52.5 ps at SS (``clock_branch_4_north_1/A``), against 64.0 ps in run
r23.

The ECO stage added 568 cells and resized 77, and routed 1,145 nets. It
cut the strip nets' guides on M6 and M7 into 332 pieces of at most 8
global cells. Its router went from 1,383 violations to 120 and 98 in its
optimization iterations, and to none in one guides-tiles iteration, which
left eight strip nets at 94.1% to 97.8% on M6 and M7 (M4 at their ends,
up to 4.5 um), with their M5-M6 vias unchanged. The check routed those
eight again in one round: no violation after the router's first iteration,
and all twelve nets at 98.2% or more.

.. list-table::
   :header-rows: 1

   * - Figure (stage reports, SS)
     - Release 1.1 (r18)
     - r23
     - r24
   * - routed base: worst clock pin
     - 52.9 ps
     - 64.0 ps
     - 52.5 ps
   * - routed base: trunk share
     - 95.2%
     - 95.2%
     - 95.4%
   * - after the ECO stage: worst clock pin
     - 52.8 ps
     - 86.5 ps
     - 52.5 ps
   * - after the ECO stage: trunk share
     - 95.0%
     - 77.7%
     - 95.3%
   * - after the ECO stage: setup at SS, hold at FF (func)
     - +16.4 ps, +5.5 ps
     - +15.1 ps, -1.9 ps
     - +15.8 ps, +4.9 ps

Sign-off
========

The last make's runs, and the release runs beside and after it, ended:

.. code-block:: text

   make signoff            SIGNOFF PASS eq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff            SIGNOFF PASS slough_eq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   --release, eq_part      SIGNOFF PASS eq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   --record, slough_eq     SIGNOFF PASS slough_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   --release, slough_eq    SIGNOFF PASS slough_eq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_part
     - slough_eq
   * - Setup slack, worst mode and corner
     - +18.3 ps (func, SS)
     - +15.8 ps (func, SS)
   * - Hold slack, worst mode and corner
     - +5.8 ps (FF)
     - +4.1 ps (shift, FF)
   * - Static IR drop
     - 0.64%
     - 0.96%
   * - Port registers from their mean
     - 7.2 ps
     - 35.9 ps
   * - Power, workload (estimate)
     - 51.95 mW (52.11 mW in r18)
     - 420.2 mW with eight partitions (421.5 mW in r18)
   * - Standard cells, area
     - 40,847, 5,003.0 um2
     - 25,225, 3,290.9 um2
   * - Mutants caught, of all and of control
     - 26 of 30, 14 of 20
     - 28 of 30, 20 of 20
   * - DRC violations
     - 0
     - 0

Own checks
==========

All 27 own checks pass. The top's ``clock_check`` at every corner and mode
reads 102 nets above the leaf level, 95.3% of their wire on M6 and M7
(6,404.6 of 6,718.8 um: 1,850.0 um on M6, 4,554.6 um on M7, 160.1 um on M5,
108.8 um on M4, 45.3 um below), 21.7 um of margin over 95%, and a worst
clock pin of 52.5 ps at SS (44.9 ps at FF); the partition's reads 96.6% on
M5 and M6 and 59.8 ps at SS. Flat timing passes at every corner and mode
(SS func setup +15.8 ps, hold +22.4 ps; FF hold +4.9 ps in func and +4.1 ps
in shift). Across the partition ports the worst register pair reads 26.0
ps of skew at SS; the partition pins see 323.9 to 335.2 ps of insertion
and the partitions' registers 232.5 to 234.8 ps mean and 259.2 ps worst
inside. The SLVT share is 19.1% in the partition and 17.9% at the top.

Hold delay cells
================

``make hold-census`` on the build (margins of 12 ps in the partition and 10
ps at the top, as the flow repaired them) counts:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1 (r19)
     - r24
     - By cell (r24)
   * - eq_part
     - 7,531
     - 2,203
     - 1,932 HB4xp67, 269 BUFx2, 2 other
   * - slough_eq
     - 2,561
     - 2,571
     - 2,302 HB4xp67, 242 BUFx2, 24 BUFx3, 2 HB1xp67, 1 BUFx4

At the top, 855 cells sit on 150 ``clk_apb`` registers and 358 on 36
``clk_apb`` ports; 1,193 of the 1,418 end points with cells would miss
hold at FF without them. The fast corner's derates would free 21 of the
top's cells at its 10 ps margin (960 removable against 939). The top's
count is 10 over the target of release 1.1's 2,561.

Hand-off
========

``make handoff`` ran on the build after the make and ended with
``manifest: 131 files, commit 0c43a4b8f44c``. Its summary repeats the
sign-off figures above (its hold figure for the top, +4.9 ps at FF, is the
functional mode's) and finds the partition views that the top was built
with identical to the handed-over ones.

Not done
========

- No single ``make signoff`` of the release commit from an empty
  ``build/``: the stages were kept across the commits named above.
- The top's hold delay cells are 10 over target; the top's hold passes
  still use the slow corner's derates, which the census puts at 21 cells.
- The trunk-margin items of design review DR-20 are not changed: the south
  leg of channel 4's fork on M5 and the west column's tree nets on M4 and
  M5 (the M5 and M4 totals above).
- Near copies listed with release 1.1 stay: the root-buffer code of
  ``cts_before.tcl`` and ``scan_stitch.tcl`` between ``flow/common`` and
  ``flow/slough_eq``, and the two slew loops of
  ``flow/slough_eq/eco_slew.tcl``.
