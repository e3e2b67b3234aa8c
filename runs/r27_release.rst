.. ===========================================================================
.. r27_release.rst : third release 1.3 run, stopped at the top's ECO stage
.. ===========================================================================

==========================================================
r27: third release 1.3 run, stopped at the top's ECO stage
==========================================================

Run r27 is the third release build of release 1.3, on 8 cores, in a fresh
clone of commit b32f374 with an empty ``build/`` folder. It carries the
output registers' own reset stage (specification, sections 3.2 and 8), a
reset tree for it (``fanout_trees.tcl``), and the global-route stage's move
of a lifted vertical clock run that lies under an M7 strap pair into the
nearest gap between straps (``grt_share.tcl``, ``m7_gaps.tcl``). It did
not reach the top's sign-off: the ECO stage's detailed routing left 96
violations in both makes below, and release 1.3 stays run r26's build.

.. list-table::
   :header-rows: 1

   * - Make
     - Commit
     - What it built, and how it ended
   * - ``make signoff``, 22:08 to 01:11
     - b32f374; f8c248f (ECO route retry) pulled at 00:23, while the top routed and before its ECO stage
     - the graded kit; the partition from synthesis to its views and clock check; ``SIGNOFF PASS eq_part: 29 passed`` beside the top's build; the top from synthesis to its ECO stage, which failed: ``[ERROR FLW-1216] eco: detailed routing left 96 violations``
   * - ``make signoff``, 01:19 to 02:23, in the same build folder
     - f742097 (ECO route: one run from every wire destroyed)
     - the partition's and the top's stages to the final report kept by content hash; the partition's sign-off again ``SIGNOFF PASS eq_part: 29 passed``; the top's ECO stage again, which failed with the same 96 violations

The partition's sign-off figures equal runs r25 and r26 (setup +2.955 ps
at SS, hold +1.36 ps at FF, 34,775 synthesized cells, 51.976 mW).

Preview build
=============

A copy of run r26's build folder in a development checkout of the same
files ran the top from synthesis on 4 and 6 cores while r27 built its
partition. Its global route, detailed route iterations and stage reports
equal r27's, line for line where compared (the figures below), so the
stages to the routed base repeat across thread counts here. Its ECO stage
stopped at the same pin as r27's.

Top to the routed base
======================

.. code-block:: text

   [INFO FLW-1002] fanout_trees: 349 buffers on 5 nets
   [INFO FLW-1255] grt_share: 115 nets above the leaf level, 7409.4 um of global route, 96.01% on M6-M7 (gate 97.5%)
   [INFO FLW-1259] grt_share: 45 runs below M6-M7 moved up, 295.8 um, 20 of them into a gap between M7 straps
   detailed route violations by iteration: 4812, 677, 337, 14, 4, 4, 4, 0

.. list-table::
   :header-rows: 1

   * - Stage report at SS (func) and FF
     - r26
     - r27
   * - Global route: setup at SS (func)
     - -22.5 ps (the reset path to ``out_data[60]``)
     - +11.5 ps (``u_update/frame_q``)
   * - Routed base: setup at SS (func, shift)
     - +29.1 ps, +25.7 ps
     - +7.8 ps, +32.7 ps
   * - Routed base: hold at FF (func, shift)
     - -10.7 ps, -10.8 ps
     - -12.0 ps (17 endpoints), -2.2 ps (1)
   * - Routed base: worst clock pin at SS
     - 66.5 ps (``clock_column_2/A``)
     - 72.6 ps (``clock_branch_3_north_1/A``)
   * - Routed base: trunk-layer share
     - 95.4% (112 nets)
     - 94.4% (115 nets)

The reset path to the stream output registers is gone from the worst
endpoints: the output registers take their reset from
``u_stream_io/out_rst_n`` beside them. The worst setup endpoint,
``u_update/frame_q``, has a capture clock about 80 ps earlier than the
other engine registers.

The move into the gaps worked on the guides: ``clock_column_1_net``'s
lifted run went from x = 40.47 um, under the strap pair at 40.07 to
41.25 um, to the column at 41.61 um in the gap to 42.77 um, with M6 jogs.
The detailed router left that M7 column empty and routed the net on M5
again (111.2 um of M5, 7.8 um of M7); the net's load stayed under 60 ps.
It also laid ``clock_branch_3_head_net``, 105 um along the north strip
under an M6 guide, 71.6 um on M4 (r26: 103.8 um on M6), and that net's
load ``clock_branch_3_north_1/A`` read 72.6 ps. The share fell to 94.4%,
under the specification's 95%.

ECO stage
=========

.. code-block:: text

   == func before, extracted
   slow  setup wns      7.7 ps  tns        0.0 ps   hold wns      4.1 ps  tns        0.0 ps
   fast  setup wns    186.7 ps  tns        0.0 ps   hold wns    -29.4 ps  tns     -469.0 ps
   [INFO FLW-1234] eco: 51 hold cells on scan and data inputs under 10 ps at FF, 0 data inputs left for their setup
   [WARNING FLW-1213] eco: trunk net clock_branch_3_head_net left at 72.6 ps
   [INFO FLW-1207] eco: 583 cells added, 61 resized, 0 removed, 1066 nets changed, 1132 nets to route
   [ERROR DRT-1231] Pin u_update/ret_word\[9\]$_DFF_P_/SE does not have access point
   [WARNING FLW-1209] eco: 1 nets with a pin without access, routing again

The first run of the router stopped in its second iteration at a pin
without an access point, in the preview and in both makes. In the preview,
on the code of b32f374, the second run started from the first run's wires
and kept 96 violations from its first iteration to its last. In both
makes, with f8c248f, it started from the state before the first run (the
changed nets' wires cleared) and went 1,516, 191, 179, 99, then 96 to its
last iteration. In the second make, with f742097, a third run from every
wire destroyed went 4,808, 712, 479, 111, 100, then 96 again:

.. code-block:: text

   [WARNING FLW-1215] eco: detailed routing left 96 violations, all 27301 wires routed again
   [ERROR FLW-1216] eco: detailed routing left 96 violations (.../6_0_eco_drc.rpt)

The 96 are 42 shorts, 35 spacing and 19 end-of-line violations on M1 to
M3: shorts on M2 between old nets and the new cells' nets in the west
column (x = 10 to 35 um), and spacing of the strip trunk buffers' pins to
the VDD and VSS rails at the north strip (y = 122.9 to 124.2 um). Since a
route from no wires ends on the same 96, they come from the cells'
placement after the ECO stage's legalization, not from the wires. Run r26's
ECO stage, with 528 cells added against 583, routed clean. The stage now
writes the database that it leaves with violations
(``6_0_eco_violations.odb``, commit 0b0519d), so that the cells at each
violation can be read; r27 ended before that change.

``runs/slough_eq_final_r27.png`` is r27's routed base (before the ECO
stage), from the route stage's picture, reduced to 32 colours.

Preview ECO database
====================

The preview build's ECO stage ran again with commit 0b0519d and wrote
``6_0_eco_violations.odb`` with the same 96 violations. Of the first 24
violation sites, 23 lie on or beside a buffer that the ECO stage's slew
repair added (``load_slew*`` and ``wire*``, mostly BUFx2, numbered from
12,3xx), and one at ``u_stream_io/out_rst_n``, the new reset register,
in the bottom row at x = 752.5 um. The next step is the legalization of the
slew repair's buffers (their padding and pin access), not the router.

Not run
=======

The top's sign-off, the own checks and ``make handoff`` were not run on
r27, since its ECO stage wrote no database. ``signoff run --release`` was
not run on either level.
