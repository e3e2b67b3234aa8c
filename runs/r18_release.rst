.. ===========================================================================
.. r18_release.rst : release 1.1 run from a clean checkout
.. ===========================================================================

======================================
r18: release 1.1 from a clean checkout
======================================

Run r18 is one ``make signoff`` of commit 861dd14 in a fresh clone with an
empty ``build/`` folder, on 8 cores. It built the graded kit, the partition
to GDS with its timing views (one corner a session), the top from synthesis
to GDS with the clock branches of specification section 6.1, and the top's
ECO stage, then ran the whole ``signoff run`` of both levels, the
partition's first, with the project's own checks beside them on four
cores. ``make handoff`` and ``signoff run --release`` of both levels
ran on the same build. The make took 2 h 50 min. The two release runs
were started by hand beside the make as soon as their inputs stood, to
save time: the partition's once its GDS and views were written, the top's
once the ECO stage had ended and the partition's release run had passed,
since the top's power and levels checks read a passing run of the
partition. ``make handoff`` ran after the make.

The databases came out bit for bit the same as those of the development
runs that they repeat:

.. code-block:: text

   eq_part   results/base/6_final.def   23f3595e923656ee8d2f9a3dca6ffdec   (r06, r12: same)
   slough_eq results/base/6_final.def   823f9bad5f61fe28666f20fa9e864e99   (r15, r17: same)
   slough_eq results/eco/6_final.def    910f3986557f2d3f6df795556a98de21   (r17: same)

Sign-off
========

Both sign-off runs of the make passed, and so did both release runs:

.. code-block:: text

   SIGNOFF PASS eq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS slough_eq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures below are sign-off's, from the make's runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_part
     - slough_eq
   * - Setup slack, worst mode and corner
     - +12.6 ps (func, SS)
     - +16.4 ps (func, SS)
   * - Hold slack, worst mode and corner
     - +16.9 ps (FF)
     - +4.0 ps (shift, FF)
   * - Static IR drop
     - 0.64%
     - 0.97%
   * - Port registers from their mean
     - 7.5 ps
     - 36.8 ps
   * - Power, workload
     - 52.1 mW
     - 421.5 mW with eight partitions
   * - Mutants caught, of all and of control
     - 26 of 30, 14 of 20
     - 28 of 30, 20 of 20
   * - DRC violations
     - 0
     - 0

The release runs compared their figures with ``runs/signoff.csv``, whose
top rows run r17 had written on the same ECO database in the development
checkout (a whole run with ``--record``, and its power alone again once
the partition's own run stood beside it, since the top's power counts
each partition with that run's figure).

Own checks
==========

All 27 own checks pass. The top's ``clock_check`` at every corner and
mode reads 102 nets above the leaf level, 95.0% of their wire on M6 and M7,
and a worst clock pin of 52.8 ps at SS (48.2 ps at FF); the partition's
reads 96.8% on M5 and M6 and 59.8 ps at SS.

.. code-block:: text

   clock_check_slough_eq_SS_func: clock pins 3531, worst 52.8 ps at clock_branch_4_north_1/A, limit 60 ps
   nets above the leaf level 102, on M6-M7 95.0%, target 95%

Flat timing passes at every corner and mode (SS func setup +16.4 ps, hold
+35.4 ps; FF hold +6.0 ps in func and +4.0 ps in shift). Across the
partition ports the worst register pair reads 26.9 ps of skew at SS
(48.9 ps in r12); the partition pins see 332 to 349 ps of insertion and
the partitions' registers 235 ps mean and 260 ps worst inside. The SLVT
share is 16.9% in the partition and 17.9% at the top.

Hand-off
========

``make handoff`` ran on the build after the make, in 6 minutes, and ended
with ``manifest: 131 files, commit 861dd1427b91``. Its summary repeats the
sign-off figures above (its hold figure, +5.5 ps at FF, is the functional
mode's) and finds the partition views that the top was built with
identical to the handed-over ones.

Not done
========

- The top's trunk-layer share is 95.0% (95.03% by the same walk) against
  95%, with no margin. The ECO stage's detailed routing lengthens the pin
  access of the 11 strip trunk nets by about 1.4 um each (0.2%), the south
  leg of channel 4's fork runs 57 um on M5 beside an M7 strap, and about
  160 um of the west column's tree nets lie on M4 and M5 after global
  routing's overflow rounds (runs/r13_top_clock.rst, run r17).
- The hold repair still runs with the slow corner's derates at the fast
  corner, since the flow applies one derate set to a session.
- The library reading of one corner now stands once at the top
  (``flow/slough_eq/corner_session.tcl``), and twice more in the same shape
  in ``flow/common/clock_check.tcl`` and ``scripts/handoff/corner.tcl``,
  which also read the TT corner; the ECO stage's session for the scan links
  is started like the clock tree stage's trim session.
