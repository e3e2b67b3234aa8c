.. ===========================================================================
.. r22_top_hold.rst : top on the partition views of run r21
.. ===========================================================================

==============================================
r22 and r23: top on the partition views of r21
==============================================

Runs r22 and r23 rebuild the top from its clock tree stage on the timing
views of run r21's partition, in the development build on 8 cores. Neither
closes the top. The
top's placed database is release 1.1's. Its hold passes are those of
release 1.1 with one change: a delay cell on a macro pin, a load over
3 fF or an output slew over the target gets a BUFx2 after it
(``drive_heavy_loads``, specification section 4.5). Its global-route stage
ends with the projected trunk share (``flow/slough_eq/grt_share.tcl``,
gate 97.5%).

Run r22: legs split over two gaps
=================================

Run r22 tried to win margin on the trunk-layer share by splitting the legs
of channels 1 and 4, whose centres lie under an M7 strap pair, over the
gaps on either side (north leg west, south leg east). Three attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - south stages centred in the east gap
     - the east gap reaches past channel 4's rows (they end at 571.59 um, the gap at 571.70 um), so the south stages at mid height found no row and stood on the north strip; the clock trim failed: no cell kept ``south_4`` under 56 ps (BUFx24: 747 ps mean, 57.6 ps slew, against about 610 ps for the other branches)
   * - 2
     - stages moved into the rows by their own width
     - the trim passed, but the wider cells that it chose overlapped three end caps, and the clock tree stage's legalization check failed
   * - 3
     - stages moved into the rows, keeping room for the widest trim cell and the end cap
     - the trim passed (``south_4`` at 610.3 ps); global routing projected 94.95% on M6 and M7 (M5 263 um, against 91 um in release 1.1), and the stage failed its gate

The split is not kept: the stages in the rows stand partly under the strap
pair, and their legs took M5.

Run r23
=======

Run r23 is commit 057724a (release 1.1's clock branches) from the clock
tree stage to the ECO stage. Its sign-off was started with ``--record``
and is listed below as far as it had run when this record was written.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1 (r18)
     - r23
   * - clock tree: hold passes (insertions), buffers after delay cells
     - 122, 632, 184; none
     - 122, 632, 184; 10
   * - clock tree: setup at SS, hold at FF (stage report, func)
     - +1.2 ps, +11.7 ps
     - +1.2 ps, +11.7 ps
   * - global route: projected trunk share
     - 97.53% (6,704.3 um)
     - 97.53% (6,704.3 um)
   * - routed: trunk share, worst clock pin at SS (stage report)
     - 95.2%, 52.9 ps
     - 95.2%, 64.0 ps at ``clock_trunk_node_1_1_2/A`` (2 pins over 60 ps)
   * - after the ECO stage: trunk share, worst clock pin at SS
     - 95.0%, 52.8 ps
     - 77.7%, 86.5 ps at ``clock_trunk_node_1_1_2/A`` (5 pins over 60 ps)
   * - after the ECO stage: setup at SS, hold at FF (stage report, func)
     - +16.4 ps, +5.5 ps
     - +15.1 ps, -1.9 ps (1 end point)

The top is not closed by r23. Two faults, neither seen in release 1.1:

* Routed, the strip trunk's net ``clock_trunk_mid_2_net`` drives
  ``clock_trunk_node_1_1_2/A`` at 64.0 ps at SS (the ECO stage reads 65.0
  ps and leaves trunk nets alone, FLW-1213), though its route has the same
  layers and length as in release 1.1 (107 um of M6 against 106 um, but
  7.0 um of M5 against 0.5 um). Extracted at SS it carries 14.5 fF of wire
  against 12.4 fF, and its far pin reads 64.0 ps against 45.1 ps.
* The ECO stage's detailed routing moved the strip trunk's nets, which
  carry the double-spacing rule, from M6 to M4. The stage's edits were
  those of release 1.1 within a few cells (558 added and 76 resized,
  against 562 and 78); the cells on those nets kept their masters and
  places, read from both databases. The routed base had them on M6, as
  release 1.1 had. The stage routed 1,124 nets of which 1,024 had changed
  (release 1.1: 1,147 and 1,041), so about 100 nets without wires are
  routed that the edits did not touch, in both runs. Its detailed router
  ran its third pass as a guides-tiles iteration (release 1.1: an
  optimization iteration), from 89 violations to none.

Causes, read afterwards from the databases and the logs (scratch sessions
on r23's databases; later runs act on them):

* ``clock_trunk_mid_2_net`` zigzags. Its M6 wire alternates between the
  tracks at y = 122.768 um and 123.088 um, on either side of
  ``clock_trunk_spine_2_net`` at 122.896 um, and changes track through M5
  every 3.984 um, which is the router's work unit of 7 global cells: 48
  M5-M6 vias on a net of 3 pins. The SPEF gives it 54 resistor segments
  and 2,175 ohm, against 11 segments and 1,507 ohm in release 1.1. In
  release 1.1, ``clock_trunk_node_1_1_0_net``, which runs beside
  ``clock_trunk_spine_1_net``, zigzagged the same way (44 vias; 113.0 um,
  93.9% on M6 and M7) and its pin stayed under 60 ps. In both runs the
  nets of the east half, where no spine runs, came out straight (2 vias a
  net end).
* The ECO stage moved all eleven strip trunk nets with the spacing rule
  (``clock_trunk_spine_1_net`` to ``clock_trunk_node_1_5_6_net``), not only
  the four named above: each has no wire left on M6 or M7 in the stage's
  database, and the router's M6 total fell from 2,059 um to 871 um in the
  guides-tiles iteration while its M4 total rose by 1,129 um. From its
  fourth iteration on, with fewer than 100 violations left, the router
  routes every net of a violation again inside the boxes of its global
  guides, merged where they touch; the strip nets' M6 guides touch end to
  end in one row of global cells, so a violation on one of them opens the
  whole strip. Release 1.1's ECO stage had 107 violations left after its
  third iteration and ran another optimization iteration instead.
* Routing the bent nets again in a scratch session of r23's databases
  (wires destroyed, incremental global route, the router's default
  iterations) mended neither fault: on the routed base, routing
  ``clock_trunk_mid_2_net`` again left 104 violations after the first
  iteration, and the guides-tiles iteration then moved the other ten nets
  to M4, with the net itself bent again (44 vias); on the ECO stage's
  database, routing the eleven nets again left three of them bent
  (``clock_trunk_spine_1_net``, ``clock_trunk_spine_2_net`` and
  ``clock_trunk_node_1_1_0_net``, the nets that run beside another).
