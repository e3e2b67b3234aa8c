.. ===========================================================================
.. r26_release.rst : second release 1.3 run
.. ===========================================================================

===============================
r26: second release 1.3 run
===============================

Run r26 is the second release build of release 1.3, on 8 cores, in a fresh
clone of commit 211b7eb with an empty ``build/`` folder. It carries the
engine's target-pipeline enable (specification, section 8), the top's
global-route move of clock runs below the trunk layers onto them, and the
ECO stage's hold cell swaps on shift setup misses and hold cells on short
register data inputs (specification, sections 6.1 and 7). Commit 01c49a0,
which changes only the ECO stage's link hold cells and the specification,
was pulled 48 minutes in, while the partition routed and before any stage
of the top began, so every stage of the top ran the code of 01c49a0 and
the partition's stages read the same files at both commits. It is still
not one ``make signoff`` of one commit.

.. list-table::
   :header-rows: 1

   * - Make
     - Commit
     - What it built, and how it ended
   * - ``make signoff``
     - 211b7eb, 01c49a0 pulled at 17:25 (the clone was made at 16:37)
     - the graded kit; the partition from synthesis to its views and clock check; the partition's sign-off beside the top's build: ``SIGNOFF PASS eq_part: 29 passed``; the top from synthesis to its ECO stage; the top's sign-off and the own checks: ``SIGNOFF FAIL slough_eq (not signed off): 27 passed; failed: slack, levels; open: record``, 8 of 27 own checks failed
   * - ``make handoff``
     - 01c49a0
     - ``manifest: 131 files, commit 01c49a07b87f``; insertion to the port registers clk_core 578.9, 461.5, 405.0 ps and clk_apb 124.1, 94.5, 80.4 ps at SS, TT, FF; the hand-off's own clock checks at the top fail on the clock pin slew, as in sign-off

Two earlier starts of the same build, at commits 78be858 and f504e5d, were
stopped within ten minutes, while the kit was graded and the partition
synthesized, for the ECO faults below.

ECO stage on run r25's routed top
=================================

The ECO stage's new passes were first run on r25's routed top, with
``ECO_SOURCE`` and a work folder of their own, before and during r26. The
first pass removed the delay cells with ``remove_buffers``, which refused
them (``RSZ-0097``, they drive module ports), and its first call, given the
cells as one list argument, matched no name and removed 6,514 buffers. The
pass now swaps each delay cell for the BUFx2 of its flavor and checks the
cells by name. Swapped after the state before the edits was taken, the
cells were not counted as resized and the detailed router stopped on an
open pin (``DRT-0206``); swapped under the global-route estimate, the next
``insert_buffer`` stopped with ``EST-0104``. The swaps now run after the
clock trim, and their old masters join the state before the edits.

.. code-block:: text

   [INFO FLW-1291] eco: round 1, 2 shift setup paths under 70.0 ps, 3 delay cells made BUFx2
   [INFO FLW-1292] eco: 8 delay cells on shift setup misses made BUFx2
   slow  setup wns     95.1 ps  tns        0.0 ps   hold wns      5.3 ps  tns        0.0 ps   (shift, session)
   [INFO FLW-1232] link_hold: worst hold -11.08 ps in shift at FF, 38 scan and data inputs under 10 ps

.. list-table::
   :header-rows: 1

   * - Stage report of the ECO database (extracted)
     - r25 as built
     - r25 with the new ECO passes
   * - Shift setup at SS
     - -70.7 ps
     - +89.7 ps
   * - Func hold at FF
     - -0.9 ps (8 endpoints)
     - +7.5 ps
   * - Shift hold at FF
     - -0.9 ps (2 endpoints)
     - +7.8 ps

With the 5 ps margin and one HB1xp67 a link, the first of these runs left
``u_stream_io/out_data[22]`` SI at -0.9 ps (named at -11.1 ps) and
``u_update/divide_magnitude[8]`` SI at -0.6 ps; the margin is now 10 ps
and the cell covers the shortfall. Func setup at SS stayed at -20.5 ps on
r25's RTL.

Global-route move on run r25's clock tree database
==================================================

The global-route and route stages were run on r25's clock tree database
with the move of clock runs below M6. It moved 64 runs (304.9 um), the
detailed router finished with 0 violations after iterations of 5,136 and
662 (r25: 4,952 and 644), and the routed base read 93.9% on M6 and M7,
against 93.0% in r25. The rest stayed on M5 where one channel's legs stack
in one gap between M7 straps: ``clock_column_1_net`` (70.6 um),
``clock_branch_3_north_6_net`` (61.0 um), ``clock_branch_4_fork_net``
(56.1 um) and two south legs of channel 6 (58.4 um).

Partition
=========

The partition was built from synthesis, and its sign-off figures equal run
r25's (its databases and views were not compared file by file): setup +2.955 ps at SS, hold +1.36 ps at FF, 34,775
synthesized cells, 51.976 mW, 58 nets above the leaf level at 95.9% on M5
and M6, and a worst clock pin of 60.0 ps at SS. Its sign-off passed on the
first run, with the figures recorded after r25.

.. code-block:: text

   SIGNOFF PASS eq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
===

The engine's path is gone: the clock tree stage read setup -1.6 ps at SS
(one CDC max-delay endpoint, +41.8 ps at global route) and the ECO stage
entered with +29.1 ps extracted, against +0.5 ps in r25. The global-route
stage projected 96.86% on M6 and M7 for 112 nets above the leaf level and
then moved 43 runs (230.3 um) onto them. The routed base and the ECO
database read 95.4% (M5 218.9 um, M3 68.4 um, M4 42.2 um, M2 8.0 um below
M6).

.. code-block:: text

   [INFO FLW-1255] grt_share: 112 nets above the leaf level, 7331.3 um of global route, 96.86% on M6-M7 (gate 97.5%)
   [INFO FLW-1259] grt_share: 43 runs below M6-M7 moved up, 230.3 um
   [INFO FLW-1292] eco: 2 delay cells on shift setup misses made BUFx2
   [INFO FLW-1234] eco: 37 hold cells on scan and data inputs under 10 ps at FF, 0 data inputs left for their setup
   [WARNING FLW-1213] eco: trunk net clock_column_1_net left at 66.3 ps
   [WARNING FLW-1213] eco: trunk net clock_branch_2_fork_net left at 62.8 ps
   [WARNING FLW-1213] eco: trunk net clock_branch_4_fork_net left at 61.7 ps

The move lifted ``clock_column_1_net``'s vertical run at x = 40.47 um onto
M7, but that column of global cells lies under an M7 strap pair (straps
from 2.0 um every 2.7 um), so the detailed router put the whole net on M5
(121.9 um below M6 against 69.5 um in r25). Its load, ``clock_column_2/A``,
reads 66.1 ps of slew at SS against 60 ps, and four more clock pins lie
over the limit at SS. The move must place a vertical run in the nearest
gap between M7 straps, with jogs on M6 at its ends, or leave a run under a
strap where it is.

Sign-off of the top:

.. code-block:: text

   fail pending/setup/shift/SS: nothing fails under the pending row slough_eq:slack:setup/shift/SS: remove the row
   fail pending/hold/func/FF: nothing fails under the pending row slough_eq:slack:hold/func/FF: remove the row
   fail pending/hold/shift/FF: nothing fails under the pending row slough_eq:slack:hold/shift/FF: remove the row
   fail setup/func/SS: -0.015242 ns (at least 0), core_rst_n$_DFF_P_/QN to u_stream_io/out_data[60]$_SDFF_PN0_/D; 1 of 4223 endpoints miss
   fail pending/*: nothing fails under the pending row slough_eq:levels: remove the row
   fail setup_slack_ns: -0.015242, recorded as 0.015829 (within 0.02)
   fail wire_length_um: 1.3921e+05, recorded as 1.3584e+05 (within 2.72e+03)
   SIGNOFF FAIL slough_eq (not signed off): 27 passed; failed: slack, levels; open: record; not applicable: frozen, antenna, rebuilt, faults

The levels check and three of the slack items failed only on rows of
signoff/pending that run r25 had left: shift setup, hold at FF and the
partition's verdict now pass. The one timing miss is the synchronous reset
of ``u_stream_io/out_data[60]``, at the east end of the south strip. Its
path runs from ``core_rst_n`` in the west column through 25 buffers, six of
them added by the ECO stage's slew repair (``eco_slew*``), and arrives
15.2 ps late at SS; the global-route stage had read -22.5 ps on the same
endpoint, and the ECO stage entered at +29.1 ps extracted. A local reset
register for the output strip would cut the path. The flat timing fails at
SS in func on the same path (-15.5 ps) and passes at every other corner
and mode. The hierarchy skew check reads 273.2 to 274.3 ps of insertion
inside a partition against 270 ps; the latest sinks are the register
files' read clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, r25
     - Release 1.3, r26
   * - Partition sign-off
     - SIGNOFF FAIL on record, then PASS after recording
     - SIGNOFF PASS, 29 passed
   * - Top setup at SS (func, shift)
     - -20.9 ps, -97.7 ps
     - -15.2 ps, +47.9 ps
   * - Top hold at FF (func, shift)
     - -0.9 ps, -0.9 ps
     - +5.0 ps, +1.1 ps
   * - Top trunk-layer share
     - 92.9% (117 nets)
     - 95.4% (112 nets)
   * - Top worst clock pin at SS
     - 57.9 ps
     - 66.1 ps (``clock_column_2/A``)

Not run
=======

``signoff run --release`` was not run on either level, since the top is
not signed off. ``make hold-census`` was not run. No later build of the top
was made in this session.
