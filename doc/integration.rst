.. ===========================================================================
.. integration.rst : notes for chip integration of slough-eq
.. ===========================================================================

=============================
slough-eq integration notes
=============================

slough-eq is delivered as a hardened top, ``slough_eq``, with eight copies of
the hardened partition ``eq_part`` inside it. The chip sees only the top. Its
ports are specified in the interface specification, section 1, and its
register map in section 2. The hand-off views (GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF and the SDC of each mode) are written by ``make
handoff`` from the routed databases.

The release for integration is release 1.4, commit 4801205, signed off at
both levels in run r31, a build from a clean checkout whose ``make
handoff`` wrote the views. It repairs two faults of the top's status
events at a core reset (interface specification, sections 2.2 and 4.1)
and keeps the ports, pins, registers and timing budgets of release 1.3.
The insertion (section 3.1), power and static drop (section 7) are run
r31's. The port budgets of section 4 and the operation figures of
section 5 are the specification's, unchanged since release 1.2, and the
pins of section 2 and the scan chains of section 8 are read from an
earlier run, r07.

1. Placement
============

The block is a rectangle with a 7:1 outline. It sits in the receive path
between the AFE interface on its north edge and the beamformer on its south
edge, and takes its clocks, strobes and APB from the west. The table below
gives its outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 888.30 x 126.90 um (112,725 um2)
   * - Orientation
     - R0 only, north edge toward the AFE interface
   * - Partitions
     - ``u_part0`` to ``u_part7`` in one row, R0, from x = 41.472 um at a pitch of 106.224 um
   * - Signal layers
     - M1 to M7
   * - Supply layers
     - M8 and M9, pins on M9
   * - Obstruction
     - every layer from M1 to M9 over the whole outline

The LEF is written with every used layer blocked over the whole outline, so
the chip routes no wire across the block. The pins on the north and south
edges face the lanes they serve, so the AFE and beamformer buses should enter
straight from the north and south without running along the block.

2. Pins
=======

Every signal pin is a 0.024 x 0.240 um shape that ends on the die edge,
centred on a routing track. The table below gives the pins by edge, as placed
by ``flow/slough_eq/pins.tcl`` and read from the routed DEF of run r07.
Release 1.2 places them with the same script.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pitch
     - Pins, in order
   * - north
     - M5
     - 0.48 um within a lane
     - ``in_data`` lane j (12 pins) centred on the channel between ``u_part(2j)`` and ``u_part(2j+1)``: x = 142.044 to 147.324, 354.492 to 359.772, 566.940 to 572.220 and 779.388 to 784.668 um. ``in_valid`` at x = 463.356 um.
   * - south
     - M5
     - 0.48 um within a lane
     - ``out_data`` lane j (16 pins) under the same channels: x = 141.084 to 148.284, 353.532 to 360.732, 565.980 to 573.180 and 778.428 to 785.628 um. ``out_valid`` at x = 463.356 um.
   * - west
     - M4
     - 1.104 um
     - ``clk_core`` at y = 123.132 um, level with the north strip, then from y = 121.116 um southwards: ``rst_core_n``, ``line_strobe``, ``frame_strobe``, ``test_mode``, ``scan_en``, ``scan_in[0:7]``, ``clk_apb``, ``rst_apb_n``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr[0:11]``, ``apb_strb[0:3]``, ``apb_prot[0:2]``, ``apb_wdata[0:31]``, ``apb_rdata[0:31]``, ``apb_ready``, ``apb_slverr``, ``apb_irq``, ``scan_apb_in``, ``scan_apb_out`` (y = 5.196 um)
   * - east
     - M4
     - 0.144 um
     - ``scan_out[0:7]`` from y = 3.708 to 4.716 um, each on the track of the matching ``scan_out`` pin of ``u_part7``

The block has 229 signal pins: 49 on the north edge, 65 on the south edge,
107 on the west edge and 8 on the east edge.

3. Clocks
=========

``clk_core`` and ``clk_apb`` are asynchronous to each other, and no clock is
divided or generated inside the block. The table below gives what each
clock pin must receive.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Uncertainty, setup and hold
     - Slew at the pin
   * - clk_core
     - 1.0 GHz
     - 200 MHz
     - 30 ps, 10 ps
     - at most 60 ps
   * - clk_apb
     - 100 MHz
     - 200 MHz, any phase to clk_core
     - 300 ps, 300 ps (shift: 30 ps, 10 ps)
     - at most 60 ps

3.1 Insertion
-------------

The port budgets of section 4 count from the mean clock arrival at the
block's port registers, not from its clock pin. The chip's clock must
therefore reach the block's ``clk_core`` pin earlier than the AFE and
beamformer interface registers by the block's insertion to its port
registers, and any difference left over is taken from the 400 ps budgets.

The insertion to the port registers is measured in OpenSTA on the routed
database of the release, with its extracted parasitics and, at SS, the derates
of the specification's section 4.1. The arrival of the rising clock edge is
read at every register behind ``in_valid``, ``in_data``, ``line_strobe`` and
``frame_strobe`` and in front of ``out_valid`` and ``out_data``, each taken
midway between its early and late value. The figure is the mean of these
arrivals. It is the same reference that the SDC takes for its port delays
through ``at_mean_arrival``, which names the port register nearest that mean.
The clock tree paths of the hand-off Liberty give the earliest and latest sink
of each clock without derates, so they bound this figure but do not replace
it.

The hand-off of release 1.4 (run r31) reads it from the routed database as
follows, in ps, in func:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - clk_core
     - 553.6
     - 438.5
     - 383.6
   * - clk_apb
     - 124.4
     - 94.8
     - 80.8

In run r31's sign-off, the clk_core port registers lie at most 40.7 ps from
their mean at SS.

4. Port timing
==============

Every input and output is registered inside the block. The block was timed
with a ``BUFx2_ASAP7_75t_L`` driving each input and 5 fF on each output, and
every data pin must see at most 90 ps of slew. The table below gives the
budgets in the functional mode (``constraints/slough_eq.func.sdc``), counted
from the mean clock arrival at the port registers (section 3.1).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``in_valid``, ``in_data``, ``scan_in``
     - clk_core
     - 400 ps, 0
     -
   * - ``out_valid``, ``out_data``, ``scan_out``
     - clk_core
     -
     - 400 ps, 0
   * - ``line_strobe``, ``frame_strobe``
     - clk_core
     - 550 ps, 0
     -
   * - ``apb_addr``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_wdata``, ``apb_strb``, ``apb_prot``, ``scan_apb_in``
     - clk_apb
     - 5.0 ns, 0
     -
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``, ``apb_irq``, ``scan_apb_out``
     - clk_apb
     -
     - 5.0 ns, 0
   * - ``rst_core_n``, ``rst_apb_n``
     - none
     - at most 1.0 ns to the reset synchronizers, no hold check
     -
   * - ``test_mode``, ``scan_en``
     - none
     - held at 0
     -

An input delay of 400 ps gives the AFE's register and the wire to the pin
400 ps after the clock edge, and an output delay of 400 ps gives the wire
from the pin and the beamformer register's setup 400 ps before the next
edge. The block keeps the rest of the cycle for its own paths. In the shift
mode (``constraints/slough_eq.shift.sdc``)
both clocks run at 5.0 ns, every clocked port has 2.0 ns of input and output
delay with a minimum of 0, and ``test_mode``, ``scan_en``, ``rst_core_n`` and
``rst_apb_n`` are held at 1.

5. Operation
============

After power-up the memories hold random data. The host programs the
configuration, writes ``APPLY`` and gives a ``frame_strobe`` with
``CTRL.UPDATE_EN`` and ``CTRL.LOAD_PASS`` set before the first line, so that
a load pass writes every tap and energy word. The pass takes 24,615 clk_core
cycles (bench ``test=update``), and ``STATUS.PASS_DONE`` marks its end. The
chip must meet the following conditions in operation.

- ``line_strobe`` leads the first valid beat of a line by at least 8 clk_core cycles.
- Two valid beats in consecutive cycles have beat numbers of opposite parity, so beat 0 of a line never follows an even beat in the cycle before (interface specification, section 1.2).
- ``frame_strobe`` comes no sooner than 32,000 clk_core cycles after the one that started a pass, because a strobe during a pass is ignored and only sets ``STATUS.OVERRUN``. A regular pass with the stream idle and no indirect operation takes at most 24,655 cycles (specification, section 2.9), and beats and indirect operations during a pass lengthen it.
- ``APPLY`` is written at least 8 clk_apb cycles before the ``frame_strobe`` that is to load it, in the frame gap when no line runs.
- The block has no backpressure, so the beamformer takes every output beat in the cycle it appears, 16 clk_core cycles after its input beat.

6. Resets
=========

Both resets are asserted low and asynchronously, and each is released inside
the block by a synchronizer of its own clock. The table below gives their
minimum low times and the first cycle that is accepted after release. Both
clocks must run while a reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - First accepted after release
   * - ``rst_core_n``
     - 8 clk_core cycles and 4 clk_apb cycles, whichever is longer (40 ns at 100 MHz)
     - a beat or strobe sampled at the fourth clk_core edge after the synchronizer first samples the reset high
   * - ``rst_apb_n``
     - 4 clk_apb cycles
     - an APB setup phase sampled at the second clk_apb edge after the synchronizer first samples the reset high

At power-up both resets are asserted together and released in either order.
Either reset may later be asserted alone. A core reset abandons a running
pass, returns the core's shadow configuration to zero and ends a waiting
indirect access with an error, and it keeps the memories, so no new load pass
is needed after it. The host must write ``APPLY`` again before the next frame
strobe. An APB reset returns the registers to their reset values and cancels
a pending ``APPLY``, while the stream and any pass go on with the core's own
configuration. The outcome of each reset in every state is given in the
interface specification, section 4.

7. Power
========

The supply pins are the M9 straps of the block's grid
(``flow/slough_eq/pdn.tcl``). The M8 straps below them run east to west at
the same pitch and are not pins. The table below gives the pins of each
rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Layer
     - Straps
     - Width
     - Pitch
     - First strap (x)
     - Length
   * - VDD
     - M9
     - 82
     - 1.6 um
     - 10.8 um
     - 5.74 um
     - y = 0.531 to 126.369 um
   * - VSS
     - M9
     - 82
     - 1.6 um
     - 10.8 um
     - 3.74 um
     - y = 0.531 to 126.369 um

The chip's grid must connect to every strap of both rails. The current per
rail follows from the sign-off power at TT (0.7 V), which rests on the
bench workload's activity and the specification's SRAM figures, so it is an
estimate. The table below gives it for run r31. The top's sign-off counts
each partition at its own sign-off figure, so the top's own logic is the
whole block less eight partitions.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Current per rail
   * - Whole block
     - 420.05 mW
     - 600 mA, 7.3 mA per strap
   * - Each partition
     - 51.92 mW
     - 74 mA
   * - Top's own logic
     - 4.73 mW
     - 7 mA

7.1 Static drop
---------------

The specification limits the static drop to 3% of the supply per rail and
shares it between the levels, because their drops add at a partition's
cells. Sign-off feeds the block at its M9 pins, so the 3% is counted from
those pins. The drop in the chip's grid ahead of the pins is outside this
budget and must be held by the chip's own limit. The table below gives the
shares.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
     - Measured
   * - Top, M9 pins to the partition pins and the top's cells
     - 1.5%
     - 10.5 mV
     - 0.96%, worst rail (r31)
   * - Partition, its M6 pins to its cells
     - 1.5%
     - 10.5 mV
     - 0.64%, worst rail (r31)
   * - Block, M9 pins to a partition's cells
     - 3%
     - 21 mV
     - 1.60% (r31, the sum of both levels)

8. Test
=======

The block has full scan, with every flop on a chain except those of the reset
synchronizers. The chains are stitched after placement. The table below gives
the chains of run r07, as shifted through the routed top by
``scripts/scan_shift.py``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - In, out
     - Flops
     - Output inverted
   * - 0 to 7
     - clk_core
     - ``scan_in[k]`` (west), ``scan_out[k]`` (east)
     - 3,679 to 3,689, of which 429 or 430 in each partition and 247 to 249 in the top
     - chains 0, 3 and 7
   * - APB
     - clk_apb
     - ``scan_apb_in``, ``scan_apb_out`` (both west)
     - 922
     - no

ASAP7's scan flop has only an inverted output, so every stage inverts, and a
chain with an odd number of flops returns its input inverted. One load of the
longest chain takes 3,689 shift cycles, or 18.4 us at 200 MHz.

The tester holds ``test_mode`` at 1 for the whole test. With ``test_mode``
high the reset synchronizers are bypassed, and ``rst_core_n`` and
``rst_apb_n`` drive the flops of their domains directly. To shift, the tester
raises ``scan_en``, holds both resets high and runs both clocks at up to
200 MHz with any phase between them. Every clock gate is open while
``scan_en`` is high. To capture, it lowers ``scan_en`` and gives the capture
edges, with the clock gates following their functional enables.

9. Two-ASIC system
==================

The cart system carries two of these ASICs for 256 channels, each with its
own ``slough_eq`` filtering 128 channels. Nothing in the block connects the
two. The channel mapping of the specification's section 1.1 applies to each
ASIC's own channels, and each block adapts its taps from its own energy sums
only. So that both halves of the aperture are filtered alike, the system
must meet the following conditions.

- Both blocks run ``clk_core`` from one source, so their fixed latency of 16 cycles stays aligned for the beamformer's delay tables.
- Both receive ``line_strobe`` and ``frame_strobe`` in the same clk_core cycle, and present the first beat of each line at the same distance from the strobe, so the depth zones match across all 256 channels.
- The host writes the same shadowed configuration to both APB slaves and writes ``APPLY`` to both before the same ``frame_strobe``, so both load a new set in the same frame. Both give the same ``ID``, so the host tells them apart by their bus addresses.
- Each ASIC runs its own load pass after power-up, and a reset of one ASIC alone leaves that block with its configuration at zero until its host writes ``APPLY`` again.

10. Open items
==============

Release 1.4 (commit 4801205, run r31) is signed off at both levels, and
every own check passes. The items below stay open.

- Constraints for the capture cycle (``test_mode`` at 1, ``scan_en`` at 0), which neither mode times.
- The chip's own share of the static drop ahead of the M9 pins.
- The top's hold passes use the slow corner's derates.
- Near copies in the flow scripts stay: the root-buffer code of ``cts_before.tcl``, ``scan_stitch.tcl`` in ``flow/common`` and ``flow/slough_eq``, and the clock-net walks of ``flow/common/delay_chains.tcl`` and ``flow/common/clock_split.tcl``.
