.. ===========================================================================
.. r13_top_clock.rst : top clock rebuilt as branches
.. ===========================================================================

==============================================
r13 to r17: slough_eq with branches
==============================================

Run r13 rebuilt the top's clock below the trunk's last nodes by script
(``flow/slough_eq/clock_branches.tcl`` and ``clock_trim.tcl``,
specification section 6.1), in place of the taps, the tree builder's leaf
trees and the balance chains of runs r10 to r12. The tree builder no
longer runs at the top. The top was placed again from synthesis in a
development checkout, which gave the placement of r12, and ran from the
clock tree to the ECO stage on 8 cores against the routed partition of
run r06. Commit 6c98fc5 holds its scripts, with the trim's cells listed in
another order, which matters only for two equal gaps. Before the flow run, the structure was judged in sessions that
build the clock on the placed database and report it at SS and FF, each
in 30 s to 2 minutes, and in global routes of their databases with the
overflow rounds off and on.

Clock tree
==========

The table below compares the top's clock of r12 with that of r13 at SS.
Figures at the tree are from the flow's stage report with placement
parasitics, and routed figures from ``flow/common/clock_check.tcl`` and
the stage report on the extracted base database.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - Nets above the leaf level
     - 432
     - 102
   * - Their wire on M6 and M7, global route
     - 86.5%
     - 97.5%
   * - Their wire on M6 and M7, routed
     - 71.1%
     - 95.2%
   * - Clock buffers below the trunk
     - 892 clock tree buffers in all
     - 154 (stages, taps and tree buffers)
   * - Top registers at the tree, against the partitions' 609 ps
     - 589 to 614 ps
     - 590 to 612 ps
   * - Top register groups routed, against the partitions' 572 ps
     - not reported by group
     - 541 to 604 ps
   * - Worst clock pin, routed, SS
     - 56.6 ps
     - 52.9 ps
   * - Setup at SS, routed base
     - +0.6 ps after the ECO stage
     - +24.4 ps
   * - Hold at FF, routed base, functional mode
     - met after the ECO stage
     - -17.8 ps, 13 endpoints

Cause and fix
=============

With every stage of a branch at its channel's centre, the legs of all
stages shared one global routing cell column. Under the top's M7 strap
pairs such a column holds no track, so with the overflow rounds off M7
overflowed by 2,288, and with them on the rounds put 1,100 um of clock
wire on M5. A count of the guides placed 1,028 of 4,538 um of clock M7
wire in columns under strap pairs. Every clock buffer now stands centred
in the nearest gap between straps, the stages of one height in successive
rows, and the legs of the north and south branches no longer share a
height. With the rounds off, M7 overflow fell to 8, and with them on the
clock wire below M6 fell to 166 um, all on tree nets of the west column
and of ``clk_apb``.

The remaining overflow with the rounds off (M2 181 and M3 176) belongs to
scan enable nets whose pins stand under the M7 straps in the channels. The
rounds clear it, and in doing so move a few tree nets of the column to M4
and M5. The shadow clock gate's tree (``u_cfg_sync``, 739 registers over
the whole height of the column) holds most of that wire.

Routed, the register groups spread over 63 ps, where the placement
estimate had them within 22 ps. The legs of a branch run side by side in
one gap of about 20 M7 tracks, without the spacing rule, and their
extracted capacitance ranges from about 10 to 20 fF. The column's groups
arrive 25 to 32 ps before the partitions' registers and the group of
``south_0`` 32 ps after. The ECO stage, whose timing passes are off,
left FF hold at -17.6 ps in the functional mode and -13.7 ps in shift.

Sign-off
========

The ECO stage's database was judged by ``signoff run --only
timing,parasitics,placement,routing,ir`` (not a sign-off), and by the
project's ``clock_check`` at every corner and mode. The clock check passes
everywhere: 95.0% of the 102 nets' wire on M6 and M7 (the ECO stage moved
0.2% since the base), worst clock pin 57.7 ps. Sign-off's subset failed
on two groups, as the excerpt shows.

.. code-block:: text

   FAIL  slack        31 of 33 items passed
         fail hold/func/FF: -0.000311 ns (at least 0), in_data[3] to u_stream_io/in_data_q[3]$_DFF_P_/D; 5 of 4101 endpoints miss
         fail hold/shift/FF: -0.00065 ns (at least 0), u_update/divide_s[7]$_DFFE_PP_/QN to u_update/divide_negative$_DFFE_PP_/SI; 6 of 6970 endpoints miss
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk_core: 0.054257 ns (at most 0.05), u_stream_io/out_data[14]$_SDFF_PN0_/CLK at 0.6042, mean 0.55; 28 of 138 port registers over
   PASS  ir           2 of 2 items passed

The port registers spread because the branches do: ``south_0`` arrives
32 ps after the partitions' registers and ``south_4`` 20 ps before them.

Run r14: spacing rule on the legs
=================================

Run r14 repeated r13 from global routing with the double-spacing rule on
every branch and column net as well as the trunk's strip segments, to even
out the legs' coupling (review finding CR-1). It was judged at global
routing and stopped there.

.. list-table::
   :header-rows: 1

   * - Figure at global routing
     - r13
     - r14
   * - Nets with the spacing rule
     - 7
     - 78
   * - M7 usage
     - 3.46%
     - 6.21%
   * - Guide wire on M6 and M7
     - 97.5%
     - 95.8%
   * - Projected routed share
     - 95.5%
     - 93.8%
   * - Setup at SS, hold at FF (placement parasitics)
     - +27.2 ps, +11.7 ps
     - +16.2 ps, +11.7 ps

The rule takes about twice the M7 tracks of each leg in the gaps between
the straps, so more legs overflow and the overflow rounds move them below
M6. The spacing rule on the legs is therefore not kept. The spread of the
routed branches needs another fix, such as a trim on the extracted
parasitics or legs that do not share a gap.

Run r15: trim on the extracted layout
=====================================

Run r15 built the top again from the clock tree stage with the scripts of
r13 (the same databases up to routing, with the same figures at the clock
tree and global routing stages) and ran the ECO stage with a second trim
of the branches on the extracted parasitics (``flow/slough_eq/eco.tcl``).
Stages of early branches take the LVT cell of the same footprint, so the
routed wires and their parasitics stay. The target was 20 ps before the
latest group (``south_0``), which is later than the partitions' registers.

.. code-block:: text

   [INFO FLW-1222] eco: latest register group at 603.5 ps, target 583.5 ps
   [INFO FLW-1218] eco: column       4 of 4 stages LVT, 1817 registers from 546.7 to 566.8 ps
   [INFO FLW-1218] eco: south_4      6 of 6 stages LVT, 16 registers from 552.1 to 578.0 ps
   [INFO FLW-1218] eco: north_6      5 of 6 stages LVT, 12 registers from 563.3 to 585.4 ps

The table compares the ECO stages' databases of r13 and r15, from the
stage report (register groups at SS) and ``signoff run --only
timing,parasitics,placement,routing`` (not a sign-off).

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r15
   * - Register groups at SS, against the partitions' 572 ps
     - 540 to 604 ps
     - 558 to 604 ps
   * - Top's mean against the partitions' registers at SS
     - -22.0 ps
     - -2.0 ps
   * - Port-register skew, clk_core, SS (limit 50 ps)
     - 54.3 ps, fail
     - pass
   * - Setup at SS
     - +25.9 ps
     - +17.9 ps
   * - Hold at FF, functional mode
     - -0.31 ps, 5 endpoints
     - met
   * - Hold at FF, shift mode
     - -0.65 ps, 6 endpoints
     - -0.65 ps, 1 endpoint
   * - Clock check, every corner and mode
     - 95.0%, 57.7 ps
     - 95.0%, 57.7 ps

The one endpoint left is the scan link from ``u_update/divide_s[7]`` to
``u_update/divide_negative`` in shift mode at FF, which the ECO stage does
not repair while its timing passes are off.

Run r16: ECO stage with its timing passes
=========================================

Run r16 repeated r15's ECO stage on the same base with its timing passes
on (``EQ_ECO_TIMING=1``), in a scratch work folder. Detailed routing ended
with no violation, and setup at SS rose to +32.4 ps, but sign-off's subset
read worse hold at FF than r15.

.. code-block:: text

   FAIL  slack        31 of 33 items passed
         fail hold/func/FF: -0.008549 ns (at least 0), u_regs/ind_wait$_SDFFE_PP0P_/QN to u_regs/apb_ready$_SDFF_PN0_/D; 7 of 4101 endpoints miss
         fail hold/shift/FF: -0.000589 ns (at least 0), u_update/divide_s[7]$_DFFE_PP_/QN to u_update/divide_negative$_DFFE_PP_/SI; 1 of 6970 endpoints miss
   PASS  clocks       16 of 16 items passed

The passes judge the edited nets from the global route, as the stage's
comments warn, and left new misses on ``clk_apb`` paths of the register
file. They stay off.

Run r17: registers keep their cells, scan links at FF
=====================================================

The hold miss of r15 came from the ECO stage itself. Its slew repair
resized 157 registers, each of which moved its clock pin, so their taps'
nets were routed again. The new route of one tap, with 38 loads, reached
``u_update/divide_negative`` last, through about 35 wire segments of the
extracted SPEF: 18.8 ps of wire after the tap, a clock-pin slew of 57.7 ps at SS (the
worst of r13 and r15) and the shift link into its scan input 0.65 ps short
of hold at FF. On the base database, trimmed, the same link had more than
5 ps.

Run r17 repeated the ECO stage on the base of r15 with two changes
(``flow/slough_eq/eco.tcl``): the register and clock gate cells are barred
while the slew repair runs, so that it buffers their output nets instead
of resizing them (held with ``set_dont_touch``, a register stopped the
buffering of the net that drives it, RSZ-3006, in a first attempt); and
``flow/slough_eq/link_hold.tcl`` times the trimmed layout at FF alone, in
shift, as sign-off does, and hangs a hold cell ahead of each scan input
with less than 5 ps of hold slack. The FF stage report of r15 read the
same three worst links as sign-off, to 0.1 ps.

.. code-block:: text

   [INFO FLW-1232] link_hold: worst hold 1.10 ps in shift at FF, 2 scan inputs under 5 ps
   [INFO FLW-1234] eco: 2 hold cells on scan inputs under 5 ps at FF
   [INFO FLW-1236] eco: 3035 registers and clock gates kept their masters
   [INFO FLW-1207] eco: 562 cells added, 78 resized, 0 removed, 1041 nets changed, 1147 nets to route

The table compares the ECO stages' databases of r15 and r17, from
``signoff run --only timing,parasitics,placement,routing,clocks,electrical``
(not a sign-off) and ``clock_check`` at every corner and mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r17
   * - Cells added, resized by the ECO stage
     - 253, 235
     - 562, 78
   * - Setup at SS
     - +17.9 ps
     - +16.4 ps
   * - Hold at FF, worst mode
     - -0.65 ps (shift, 1 endpoint)
     - +4.0 ps (shift)
   * - Port registers from their mean, clk_core
     - under 50 ps
     - 36.8 ps
   * - Clock-pin slew, worst (clock_check)
     - 57.7 ps
     - 52.8 ps (SS)
   * - Wire above the leaf level on M6 and M7 (clock_check)
     - 95.0%
     - 95.0% (95.03% by the same walk)

The share has no margin. The base database reads 95.24%; the ECO stage's
detailed routing takes the pin access of the 11 strip trunk nets from
about 0.3 to about 1.7 um of M4 each, with no new cell beside their
buffers, which costs 0.2%. Of the 334 um below M6, 57 um are the south
leg of channel 4's fork, which global routing put on M7 and detailed
routing on M5: the leg shares its gap between M7 straps with the six
south stages, and its track beside the VDD strap stays empty. About
160 um are nets of the west column's trees that global routing's overflow
rounds put on M4 and M5.

Not done
========

Run r17 was made in the development checkout on r15's base. Its whole
top sign-off with ``--record`` passed 28 checks and failed ``levels``,
because a run of the partition was writing its folder at the time; power
and levels were run again once that run stood (both pass, 421.46 mW). The
clean-checkout build of its commit is run r18, release 1.1
(runs/r18_release.rst), whose databases are those of r15's base and r17.
The share of 95.0% has no margin, for the causes given under run r17.
