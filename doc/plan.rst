.. ===========================================================================
.. plan.rst : slough-eq specification, floorplan and clocking
.. ===========================================================================

==================================
slough-eq equalizer specification
==================================

slough-eq is the depth-adaptive harmonic tissue equalizer of a 128-channel
ultrasound receive ASIC. It filters 128 channels at 31.25 MS/s with a 16-tap
FIR filter per channel. The taps of each channel are interpolated in depth
between eight stored depth zones, and once per frame the taps of every
channel-zone are moved toward a target that is derived from the measured
spectral centroid of the echoes. The design is built on ASAP7 at 1.0 GHz as
eight identical hardened partitions (``eq_part``) and a top (``slough_eq``).

Ports, registers and the ordering rules between requests that meet on one
resource are given in the interface specification (doc/interface.rst). This
document gives the function, the arithmetic, the pipeline, the memories and
the physical plan.

1. Function
===========

1.1 Channel mapping
-------------------

The input stream carries four 12-bit two's-complement samples per valid beat
on ``in_data[47:0]``, lane ``j`` in bits ``12j+11`` to ``12j``. A sample period
is 32 valid beats. Beat ``b`` (0 to 31) of a period carries channels ``4b`` to
``4b+3``, and lane ``j`` of beat ``b`` carries channel ``c = 4b + j``. Cycles
in which ``in_valid`` is low carry no beat and do not advance the beat count.

Channel ``c`` is filtered by partition ``p = 2j + (b mod 2)`` in local slot
``s = b div 2`` (0 to 15). Each partition therefore receives one sample every
two beats at most, always from the same lane, and lane ``j`` feeds only the
partitions ``2j`` and ``2j+1``. Conversely, partition ``p`` and slot ``s``
hold channel ``c = 8s + 4(p mod 2) + (p div 2)``.

The output stream uses the same mapping on ``out_data[63:0]``, with lane
``j`` in bits ``16j+15`` to ``16j`` as a 16-bit two's-complement value.

1.2 Latency
-----------

The latency is fixed at 16 cycles. A beat presented in cycle ``t`` (sampled
at the rising edge that ends cycle ``t``) appears filtered in cycle ``t + 16``
on the same lanes, and ``out_valid`` is ``in_valid`` delayed by 16 cycles. In
cycles with ``out_valid`` low, ``out_data`` is zero. The system limit is 18
cycles, so 2 cycles remain as headroom.

1.3 Filter
----------

For channel ``c`` and its samples ``x[n]``, the output is

.. code-block:: text

   acc[n] = sum(k = 0..15) h[k] * x[n-k]
   y[n]   = sat16((acc[n] + 256) >>> 9)

where ``>>>`` is an arithmetic shift (floor division by a power of two), so
the rounding is to nearest with halves toward plus infinity, and ``sat16``
clamps to -32768 and 32767. Taps are 14-bit two's-complement values in Q1.13,
so a single tap of 8191 passes a full-scale input to a full-scale output.

The sample history of a channel is cleared at the start of every line. In the
first sample period of a line (the period with the line-start flag, section
2.3), every stored sample ``x[n-k]`` for ``k > 0`` reads as zero. After a
reset the first period is treated the same way.

1.4 Tap interpolation
---------------------

Each channel has 16 taps for each of eight depth zones, ``t[z][k]``. In every
sample period, the depth-zone timing gives a zone ``z`` (0 to 7) and a
fraction ``f`` (0 to 63). The tap used for output ``n`` is

.. code-block:: text

   h[k] = t[z][k] + (((t[z+1][k] - t[z][k]) * f) >>> 6)

The difference is a 15-bit signed value and the shift is arithmetic. The
result always lies between ``t[z][k]`` and ``t[z+1][k]``, so it fits in 14
bits. In zone 7 the fraction is always 0, so ``h[k] = t[7][k]`` and no zone 8
is read.

1.5 Energy sums
---------------

For every sample ``x[n]`` of slot ``s`` with zone ``z``, the partition adds two
terms into the energy word of ``(s, z)``:

.. code-block:: text

   e0 = (x[n]^2       + r) >> ESHIFT        (unsigned)
   e1 = (x[n]*x[n-1]  + r) >>> ESHIFT       (signed)
   r  = 2^(ESHIFT-1) for ESHIFT > 0, else 0

so each term is rounded to nearest with halves toward plus infinity.
``x[n-1]`` reads as zero in the first period of a line. ``E0`` is 24 bits
unsigned and ``E1`` is 25 bits signed, so ``E1`` has the same magnitude range
as ``E0``. If ``E0 + e0`` exceeds 16,777,215, or ``E1 + e1`` leaves -16,777,216
to 16,777,215, neither sum changes and the frozen flag is set. While the frozen
flag is set, no further terms are added, so the ratio stays that of the samples
taken. The read-and-clear of the update engine clears both sums and the flag.

1.6 Frame update
----------------

At a frame strobe, if updating is enabled, the update engine makes one pass
over all 1,024 channel-zones. The order is by slot, then zone, then partition:
index ``i = 64s + 8z + p``.

A regular pass does the following for each channel-zone.

1. Read and clear the energy word, which returns ``E0``, ``E1`` and ``S``.
2. If ``E0 < EMIN``, skip the channel-zone: nothing else changes, and the skip
   counter of the pass increments.
3. Ratio in Q2.14, truncated toward zero and clamped:
   ``r = sign(E1) * min(16384, floor(|E1| * 16384 / E0))``. If ``E0`` is 0,
   which only ``EMIN = 0`` allows, ``r`` is ``16384 * sign(E1)``, and 0 when
   ``E1`` is also 0.
4. Centroid in unsigned Q1.13 by table and interpolation, where
   ``u = r + 16384`` (0 to 32768), ``i = u >> 9`` and ``g = u & 511``:
   ``c = A[i] + (((A[i+1] - A[i]) * g) >>> 9)``. At ``i = 64``, ``g`` is 0,
   so ``c = A[64] = 0``. The table is
   ``A[k] = round(8192 * arccos(k/32 - 1) / pi)`` for ``k = 0..64``, so DC
   (``r = +1``) gives 0 and Nyquist (``r = -1``) gives 8192. Two entries lie
   within 0.001 of a rounding tie, so the whole table is listed in section
   1.8.
5. Smoothing: ``S = S + step(c - S, KS)``.
6. Weight: ``w = clamp(WOFFSET + ((WSLOPE * S) >>> 13), 0, 1024)``.
7. Targets: ``T[k] = P0[k] + (((P1[k] - P0[k]) * w) >>> 10)`` for ``k = 0..15``.
8. Tap step in the partition: ``t[z][k] = t[z][k] + step(T[k] - t[z][k], KT)``.
9. Write ``S`` back.

The step function rounds to nearest and moves at least one LSB toward the
target while the two differ:

.. code-block:: text

   step(d, K) = d                                   if K = 0
              = q = (d + 2^(K-1)) >>> K, then
                q, or sign(d) if q = 0 and d != 0   if K > 0

Energy terms of beats presented before the cycle of the starting
``frame_strobe`` are in the sums that the pass reads. Terms of later beats may
land before or after the read-and-clear of their channel-zone.

A load pass initializes the block after reset, when the memories hold random
data. For every channel-zone it writes ``E0 = E1 = 0``, clears the frozen flag,
sets ``S = SSTART``, and writes ``T[k]`` as the taps, with ``w`` taken from
``WLOAD`` (clamped to 1024). It reads no energy and skips nothing.

The weight clamp keeps every target between the two prototypes, so a target
never wraps to the opposite sign.

1.7 Depth-zone timing
---------------------

The depth ``d`` counts sample periods from the start of the line (0 in the
first period) and saturates at 65,535. Zone and fraction for period ``d`` are

.. code-block:: text

   zone(d) = number of k in 1..7 with d >= ZSTART[k]
   acc(d)  = 0                                    if d = 0 or zone(d) != zone(d-1)
           = min(4095, acc(d-1) + FSTEP[zone(d)])  otherwise
   frac(d) = 0 if zone(d) = 7, else acc(d) >> 6

Zone starts need not be ordered, since the zone is a count. ``FSTEP`` has one
12-bit entry for each of zones 0 to 6, and in zone 7 ``acc`` is 0. Once the
depth has saturated at 65,535, every later period uses the zone and fraction
of period 65,535.

1.8 Centroid table
------------------

The table below lists ``A[k]``. Row ``k0`` holds ``A[k0]`` to ``A[k0+7]``.

.. list-table::
   :header-rows: 1

   * - k0
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - 8192
     - 7538
     - 7265
     - 7054
     - 6874
     - 6715
     - 6569
     - 6434

   * - 8
     - 6307
     - 6187
     - 6073
     - 5963
     - 5856
     - 5754
     - 5654
     - 5556

   * - 16
     - 5461
     - 5368
     - 5277
     - 5187
     - 5098
     - 5011
     - 4925
     - 4839

   * - 24
     - 4755
     - 4671
     - 4588
     - 4505
     - 4423
     - 4341
     - 4259
     - 4178

   * - 32
     - 4096
     - 4014
     - 3933
     - 3851
     - 3769
     - 3687
     - 3604
     - 3521

   * - 40
     - 3437
     - 3353
     - 3267
     - 3181
     - 3094
     - 3005
     - 2915
     - 2824

   * - 48
     - 2731
     - 2636
     - 2538
     - 2438
     - 2336
     - 2229
     - 2119
     - 2005

   * - 56
     - 1885
     - 1758
     - 1623
     - 1477
     - 1318
     - 1138
     - 927
     - 654

   * - 64
     - 0
     -
     -
     -
     -
     -
     -
     -

2. Architecture
===============

2.1 Levels
----------

The design has two levels. The top holds the port registers, the APB
register file, the configuration crossing, the depth-zone timing, the stream
controller and the frame-update engine. The partitions do the filtering and
the energy sums. The table below gives the sizes as planned and as first
synthesized (run record ``runs/``, first synthesis).

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Planned cells
     - Cell ceiling
   * - top
     - slough_eq
     - 1
     - 12,000 own
     - 24,000
   * - partition
     - eq_part
     - 8 (u_part0 to u_part7)
     - 25,000 planned, 35,645 synthesized
     - 50,000

``LANES`` sets the MAC lanes of a partition (4 to 8, two channels a lane). The
128-channel function needs 16 channels a partition, so the product value is 8,
and every count in this document is for 8.

2.2 Partition units
-------------------

Each unit of the partition is listed below with its job.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Input demux and history
     - eq_history
     - selects its lane's beats, reads and rewrites the channel's two history words, forms the 16-sample window, clears it in a first period
   * - Tap interpolation
     - eq_interp
     - reads the even and odd tap banks, interpolates eight taps a cycle, holds the target buffer and performs the tap step in free cycles
   * - Multiply-accumulate
     - eq_mac
     - eight 12 x 14 multipliers, adder tree, accumulation of the two halves, rounding and saturation
   * - Energy
     - eq_energy
     - lag-0 and lag-1 sums per slot and zone, engine reads, clears and centroid writes
   * - Partition top
     - eq_part
     - command relay, return chain, partition configuration, reset distribution, clock gates

2.3 Stream tag
--------------

The stream controller registers ``in_valid`` with the data and sends each
beat's tag to every partition. The tag holds the beat number (5 bits), the zone
(3 bits), the fraction (6 bits) and the line-start flag. Partition ``p`` takes
a beat when its valid is set and beat bit 0 equals ``p mod 2``, and uses beat
bits 4 to 1 as its slot. The line-start flag is set for every beat of the
first period of a line.

2.4 Partition pipeline
----------------------

The 16 taps of one output are computed as two halves of eight taps on
consecutive cycles. The older half (taps 8 to 15) goes first, so the newest
sample is needed one cycle later. Edges are counted from the top's input
register (E1). The table below gives the stage at each edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - E1
     - top input register (lane data, tag)
   * - E2
     - partition input register
   * - E3
     - history and tap macros sample their addresses (older half)
   * - E4
     - macro read data registered (older half); newer half addresses sampled
   * - E5, E6
     - interpolation: difference times fraction, then add
   * - E7
     - partial products of each lane compressed to two rows
   * - E8
     - eight lanes compressed to two rows, with the rounding offset
   * - E9, E10
     - the two halves added in carry-save form (the newer half one edge later)
   * - E11, E12
     - carry-propagate add in two parts
   * - E13
     - saturate to 16 bits
   * - E14
     - spare stage for timing
   * - E15
     - partition output register
   * - E16
     - top output register, drives ``out_data``

2.5 Memories
------------

All memories are the ASAP7 platform's macros, each behind a wrapper, with a
model written in the project. The table below gives one partition's set.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Word layout
   * - Sample history
     - fakeregfile_32x46 (1R1W)
     - 3 side by side, one 138-bit word
     - address ``{slot, half}``, eight 12-bit samples in bits 0 to 95, the rest written 0
   * - Taps
     - fakeram7_128x64 (1RW)
     - 4: even bank (zones 0, 2, 4, 6) and odd bank (1, 3, 5, 7), two macros each
     - address ``{slot, zone div 2, half}``, eight 14-bit taps in bits 0 to 111
   * - Energy and centroid
     - fakeregfile_128x64 (1R1W)
     - 1
     - address ``{slot, zone}``, ``E0`` in 23:0, ``E1`` in 48:24, frozen in 49, ``S`` in 63:50

History word ``half = 1`` holds ``x[n-7]`` to ``x[n-14]`` in sample positions
0 to 7, and word ``half = 0`` holds ``x[n]`` to ``x[n-6]`` in positions 0 to 6
(position 7 is zero), where ``n`` is the channel's last sample. The older half
of the next window is then word 1 as it stands, and the newer half is the new
sample with word 0. Both words are rewritten for every sample, so the read and
write ports are each busy in every cycle of a continuous stream.

Tap half 1 holds taps 8 to 15 and half 0 taps 0 to 7, tap ``8h + i`` in bits
``14i+13`` to ``14i``. A zone's 16 taps lie in one bank. The two bracketing
zones of an output are always one even and one odd zone, so both are read in
one cycle.

The energy macro is read and written in the same cycle by each accumulation
(read at one edge, written two edges later), so in a continuous stream every
other cycle has both ports free. The engine's energy accesses use those cycles.

2.6 Tap step and target buffer
------------------------------

The tap banks are single-port and are read in every FIR cycle, so the tap step
uses only cycles with no FIR read. While beats arrive in every cycle, every
cycle is a FIR cycle, so a tap step, a TAP_WR or a TAP_RD waits until the
stream leaves a gap. Each partition holds a target buffer for
the 16 targets of one channel-zone. When the buffer is full it drains: half 0
is read and written, then half 1, each access in the first free cycle once its
data is ready (a half is written at least 5 edges after its read). A FIR
read can fall between the two writes, and then uses the new taps 0 to 7 with
the old taps 8 to 15. When half 1 is written, the partition returns a credit.
The engine holds one credit per partition and sends targets only while it
holds that partition's credit.

2.7 Command and return chains
-----------------------------

The engine reaches the partitions over two chains, registered in every
partition. The command chain (48 bits) runs west to east from the engine
through ``u_part0`` to ``u_part7``, and every partition passes every command
on. The return chain (66 bits) runs east to west. A partition inserts its own
return (read data, tap credit or energy credit) only into a cycle in which no
return arrives from the east, and holds it until then, so returns that pass
through have priority and two returns never meet. The engine has at most one
read outstanding, and at most one energy command outstanding in each
partition, which ends with its read data or its energy credit. The formats are
in the interface specification.

2.8 Top units
-------------

The top's own units are listed below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - APB register file
     - eq_regs
     - clk_apb
     - APB4 slave, configuration, status, interrupt, indirect access
   * - Configuration crossing
     - eq_cfg_sync
     - both
     - APPLY handshake, status and indirect-access handshakes, reset cross-synchronization
   * - Depth-zone timing
     - eq_depth
     - clk_core
     - depth counter, zone and fraction of the next period
   * - Stream controller
     - eq_stream_ctl
     - clk_core
     - ``in_valid`` register, beat counter, period load, tag, ``out_valid`` delay
   * - Frame-update engine
     - eq_update
     - clk_core
     - regular and load passes, indirect accesses, credits
   * - Stream input and output
     - eq_stream_io
     - clk_core
     - port registers, lane fan-out, output lane merge

Every configuration field of the APB register file loads through a clock
gate of its own for each byte lane (eq_reg_field), and so do the pass figures
and the indirect results. A field therefore takes ``apb_wdata`` directly and
keeps its value by not being clocked. With one gate for the whole bank, each
flop held its value through a select from its own output, and each of those
paths needed its own hold delay against the 300 ps hold uncertainty of
clk_apb: 10,083 delay cells in run r05, against 2,345 hold buffers in all in
the routed top of run r06.

2.9 Engine throughput
---------------------

The engine is pipelined in three stages: energy read and divide, centroid to
weight, and target issue. The slowest stage, target issue, takes about 24
cycles per channel-zone, which gives a full pass of 24,655 cycles against the
32,000 required.

A regular pass with the stream idle, no indirect operation and no
channel-zone skipped (every ``E0`` at or above ``EMIN``) takes 24,655 cycles,
or 12 to 13 fewer when the first channel-zone's ratio needs no division
(``E1 = 0`` or ``|E1| >= E0``). The bench checks it in ``test=update`` and
``test=workload``. Skipped channel-zones shorten a pass. Beats and indirect
operations during a pass lengthen it, because the FIR keeps priority and the
pass stalls on credits, and an indirect operation is served between two
channel-zones. No command is lost.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

No clock is divided or generated inside the block. The table below gives the
clocks.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Uncertainty hold, setup
   * - clk_core
     - 1.0 ns
     - 5.0 ns
     - 10 ps, 30 ps
   * - clk_apb
     - 10.0 ns, asynchronous to clk_core
     - 5.0 ns
     - 300 ps, 300 ps (shift: 10 ps, 30 ps)

3.2 Resets
----------

``rst_core_n`` and ``rst_apb_n`` are asserted low. Each is asserted
asynchronously into a two-flop synchronizer of its own clock and released
synchronously. ``rst_core_n`` is synchronized once at the top, and its
synchronized value reaches every functional flop of every level through two
register stages, so all levels leave reset at the same edge. The output
registers of the stream ports take the second stage from a register of their
own in ``eq_stream_io``, which registers the same first stage, so their reset
starts beside them in the south strip rather than in the west column.
Functional flops use this delayed reset synchronously. Every clock-gate enable includes the
active reset, so gated flops see reset edges.

The first edge at which the core synchronizer samples ``rst_core_n`` high is
R0. Functional core flops are reset at every edge up to and including R0+3,
and the first beat or strobe that is accepted is the one sampled at edge R0+4.
Each reset is also synchronized into the other clock domain, with the effects
given in the interface specification.

The minimum low time of ``rst_core_n`` is 8 cycles of clk_core and 4 cycles of
clk_apb, whichever is longer, with both clocks running. This covers the two
distribution stages, the clock-gate latch, the output pipeline of 16 stages
(which is cleared by its reset, not flushed) and the clk_apb synchronizer that
tells the register file that the core is in reset. The minimum low time of
``rst_apb_n`` is 4 cycles of clk_apb, which covers its own synchronizer and
the clk_core synchronizer that cancels a pending APPLY.

3.3 Modes
---------

There are two modes. In func, ``test_mode`` and ``scan_en`` are 0. In shift,
both are 1, both clocks run at 200 MHz with any phase relation, and each
chain holds flops of one clock only. In ``test_mode`` the reset synchronizers are bypassed, so the
reset ports drive the reset directly.

3.4 Scan
--------

Every flop is a scan flop except those of the reset synchronizers, which need
an asynchronous reset that no ASAP7 scan flop has. Each partition has eight
chains. Top chain ``k`` runs from ``scan_in[k]`` through its share of the west
column's core-domain flops, then through ``u_part0`` to ``u_part7``, taking
its share of the top's flops in the strips and channels between the
partitions it passes, and leaves at ``scan_out[k]`` on the east edge. Each
top chain holds 247 to 249 of the top's flops. The clk_apb flops form one chain from ``scan_apb_in`` to
``scan_apb_out``. ASAP7's scan flop has only an inverted output, so a chain
inverts at every stage, which the shift test allows for. Scan ports stand in
the RTL with their outputs tied low, and the chains are stitched after
placement.

4. Timing plan
==============

4.1 Derates and grade
---------------------

At SS every cell's late delay carries the 5% OCV derate and the 6% grade
derate (1.05 x 1.06 = 1.113), and early delays carry 0.95. Net delays carry 5%
both ways. The macros have only a typical view, so they carry 10% instead of
5%, with the grade on top at SS (1.10 x 1.06 = 1.166 late, 0.90 early). The
maximum transition is 90 ps on data nets and 60 ps on clock nets. The grade
script applies these limits to a run-time copy of the kit's Liberty at build
time and fails on any input that would loosen a value.

4.2 Port budgets of the top
---------------------------

The table below gives the top's port budgets in func. They count from the
mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - in_valid, in_data
     - 400 ps
     -
   * - out_valid, out_data
     -
     - 400 ps
   * - line_strobe, frame_strobe
     - 550 ps
     -
   * - apb_*
     - 5 ns
     - 5 ns

4.3 Partition boundary
----------------------

Every input and output of both levels is registered at that level. A path
from a top register to a partition register has 65% of the period outside the
partition (30% planned for the top wire, the rest for clock skew and the top
register's clock-to-output) and 35% inside. The partition's own constraints
therefore set an input delay of 650 ps and an output delay of 650 ps on its
data ports, counted from the mean clock arrival at the partition's port
registers. In shift mode every port of both levels has 2.0 ns of input and
output delay (40% of the 5 ns period on each side).

4.4 Clock insertion
-------------------

The insertion budgets at SS are 420 ps from ``clk_core`` to a partition's
clock pin and 270 ps from that pin to every register of the partition (flops
and SRAM clock pins). Section 6.1 derives both. The skew through the hierarchy is the largest
difference in clk_core arrival at SS between the launch and capture
registers of any path through a partition port, each arrival taken midway
between its early and late derated value, and it must be at most 100 ps.
SLVT cells are at most 35% of the standard cells of each level, not
counting fill, decap and tap cells.

4.5 Hold repair
---------------

Hold passes at both levels free the kit's delay cells HB1xp67 to HB4xp67,
which the platform's dont-use list bars everywhere else. HB4xp67 adds about
34 ps at FF for 1.44 fF of input, against 11 ps for BUFx2, but it is a weak
driver: into one 5 fF SRAM pin it reads about 99 ps of slew at SS. A delay
cell that drives a macro pin or more than 3 fF therefore gets a BUFx2 after
it, which drives those loads, so that delay cells stand only ahead of a
buffer sized for the slew at SS (``flow/common/hold_repair.tcl``). So does
a delay cell whose output slew exceeds 90 ps less the stage's slew margin,
and the check runs again after the setup pass that follows the hold pass,
since that pass changes the delay cells' loads.

Hold at FF depends on the late derate of the capture clock alone, since the
launch clock and the data path are early. The flow's repair session loads
both corners with the slow corner's derates, so the partition's hold passes
set the clock network's late cell derate to the fast corner's 1.05 for the
pass, which times FF hold as sign-off does, and set 1.113 back afterwards.
During the pass setup at SS reads short by 6.3% of the launch clock's own
branch, about 6 ps, and the resizer keeps 6 ps of setup slack for it. In
release 1.1 the fast corner's derates would have freed 883 of the
partition's 7,531 hold cells and 20 of the top's 2,561 (run r19), so the top
keeps the slow corner's derates for its hold passes.

Each of the partition's repair stages ends with one joint check, setup with
the slow corner's derates and hold at FF with the fast corner's clock
derate, and fails on a miss of either or on a delay cell over 90 ps of
slew. The global-route stage repairs setup, then hold, then setup again,
then slew and capacitance once more, and runs up to three more rounds after
its last legalization; it also fails on any pin over its slew limit. Its
setup pass can take buffers out of a fan-out tree, which in run r20 left a
BUFx10 on 15 SRAM pins at 104.9 ps once routed.

The partition's hold margin over the 10 ps hold uncertainty is 12 ps. In
release 1.1 the hold slack at FF of the end points near the margin fell by
at most 10.5 ps from the global-route estimate, on which the last pass
repairs, to sign-off's extraction (run r19). Paths inside the partition
share its clock root, so the top's clock reaches their launch and capture
registers alike, and the top repairs the paths across the ports on the
partition's views, whose hold checks it reads. The top keeps its 10 ps
margin.

5. Floorplan
============

5.1 Partition
-------------

The partition is placed at 54% utilization of its synthesized cells and
macros. Its macro area is 4 x 361.2 (tap banks) + 280.9 (energy) + 3 x 102.1
(history) = 2,032 um2. Synthesis gives 4,179 um2 of standard cells (section
7), so the core is (2,032 + 4,179) / 0.54 = 11,502 um2. Its shape follows from
the top, which must be 7:1 with eight partitions, seven 6 um channels, a 22 um
west column and 6.5 um of strips: a core of 99.144 x 116.10 um (11,510 um2,
54.0%) in a die of 100.224 x 117.18 um. The west column later grew to 39.6 um
for the top's synthesized area (section 5.2).

The tap banks stand flush with the west and east edges, pins facing the core:
the even bank mirrored (MY) on the west edge, the odd bank in R0 on the east
edge. The energy register file stands on the east edge north of the odd bank.
The three history register files stand side by side near the middle of the
north edge, below the lane input pins, each with a routing channel in front of
its pins. Each side edge keeps at least 15 um free of macros for the chain and
scan pins on M4. The interpolators, lanes and adder tree fill the middle from
north to south, so data flows from the lane input at the north edge to the
output at the south edge.

Lane input and tag pins lie on the north edge, the lane output on the south
edge, command chain in, return chain out and scan in on the west edge, their
opposite ends on the east edge, and ``clk_core`` at the middle of the north
edge. Each side edge carries 122 chain and scan pins (48 + 66 + 8).

5.2 Top
-------

The die is 888.30 x 126.90 um (7:1). The eight partitions stand in one row,
``u_part0`` at the west, all in R0, from x = 41.472 um with a pitch of
106.224 um (6 um channels). The west column is 41.472 um wide, sized at 54%
for its synthesized cells, its scan flops and an allowance of 250 um2 for
hold delay cells. The column of run r05 was 52.848 um wide, because it held
about 1,030 um2 of hold delay cells before the register file's fields were
gated (section 2.8). A top-level strip along the north
edge holds the input registers, the tag fan-out and the clock trunk, a strip
along the south edge holds the output registers, and a column at the west
holds the APB register file, the configuration crossing, the depth-zone timing
and the update engine. The stream controller sits in the north strip above the
channel between ``u_part3`` and ``u_part4``. The channel between partitions
``2j`` and ``2j+1`` holds lane ``j``'s top registers at both ends.

The top routes on M1 to M7, and a partition on M1 to M6. Over a partition the
top has only M7, so every east-west top-level signal runs in the strips and
every north-south one in the channels.

6. Power and clock
==================

M8 and M9 carry the top's power straps over the whole die, and M7 straps join
them to the partitions' M6 straps. A partition has M1 and M2 rails and M5 and
M6 straps, and its supply pins are its M6 straps. The register files are only
6.08 um wide, so they get M5 straps of their own at a 1.08 um pitch, which
took the partition's static drop from 3.21% to 0.64% (runs r04 and r06). The static drop limit of 3%
is shared as 1.5% inside a partition and 1.5% at the top. Macro power is
counted at 2.0 mW for each fakeram7_128x64, 2.5 mW for each fakeregfile_128x64
and 1.2 mW for each fakeregfile_32x46, which is 14.1 mW a partition.

The clock enters at the west edge. Inside a partition the trunk is on M5 and
M6 and the leaves are built by CTS. The SRAM clock pins hang on the register
tree. The tree builder balances the ungated tree and the pair gates' trees to
the clk_pipe tree with chains of delay buffers, and each chain is then cut
back by whole buffers while its registers still arrive, on average, after the
clk_pipe registers (``flow/common/delay_chains.tcl``). Without the cut every
chain overshot by about a buffer, and the SRAM clock pins, which hang below
the ungated chain, arrived 23.6 ps after the latest clk_pipe register (runs r27
and r28p-1). ``clk_apb`` has a small tree in the west column. Every clock pin
sees at most 60 ps of slew.

A leaf net is a clock net that drives a register clock pin (flip-flop, latch
or lockup latch) or an SRAM clock pin. Every other clock net lies above the
leaf level, such as a net that drives only clock buffers, clock gates or
partition clock pins, because a partition's own tree lies below its pin. The
nets above the leaf level are routed on the trunk layers (M5 and M6 in a
partition, M6 and M7 at the top), and at least 95% of their wire must lie
there, checked on each routed level at every corner and mode.

The global router keeps a clock net on the clock layers only when no load
is a register clock in Liberty, and a partition's timing view marks its
clock pin as one. Left to the router, the nets to the partition pins run
with the signals (on M2 and M4 in run r10). At the end of the top's
global-route stage those nets are therefore routed again on M6 and M7,
alone, before the trunk share is projected.

6.1 Top clock trunk and branches
--------------------------------

Every level of the top's clock is built by the flow's own scripts, and the
tree builder does not run at the top. The clock port lies on the west edge at the height of the north strip. Because
every partition pin must see the same trunk delay and ``u_part7``'s pin lies
835 um from the port, every pin gets exactly 834.7 um of trunk wire. A spine
runs along the north strip to the centre of the die, above the channel
between ``u_part3`` and ``u_part4``. A binary tree over the channel centres
follows, and each of its last nodes drives the clock pins of the two
partitions beside it, 53.1 um to either side.

The stages of the trunk are listed below. Every stage is a BUFx24 (SLVT)
in the north strip, and every segment runs on M6, with M7 drops.

.. list-table::
   :header-rows: 1

   * - Stage
     - Position (x)
     - Drives
   * - Root buffer
     - west edge
     - 115.8 um to the first spine repeater
   * - Spine repeaters (3)
     - 115.8, 231.7 and 347.5 um
     - 115.8 um each, the last to the centre node
   * - Centre node (2)
     - 463.4 um
     - one buffer a side, 106.2 um to a branch repeater
   * - Branch repeaters (2)
     - 357.1 and 569.6 um
     - 106.2 um to a node above channel 1 or 5
   * - Channel nodes (4)
     - 250.9 and 675.8 um
     - one buffer a side, 106.2 um to a last node
   * - Last nodes (4)
     - above channels 0, 2, 4 and 6
     - two partition pins 53.1 um away, and the heads of the span's branches

The segment length follows from the slew. At SS with the derates, a BUFx24
stage costs about 30 ps and 116 um of M6 adds about 20 ps, with under 35 ps
of slew at the far end. With five segments of 92.7 um on the spine the
pins were reached 30 ps later, and with three of 154.5 um 28 ps later (placement
parasitics). The path from the port to a partition pin crosses eight stages,
which gives about 410 ps at SS with the placement estimate. The insertion
budget to the partition pins is therefore 420 ps at SS, and not the 350 ps
that the first plan estimated from a hand model of the wire. Routed, with
the segments along the strip on the double-spacing rule, the pins see 317
to 335 ps at SS (run r11). Without that rule, the segments with signal
wires beside them carried as much coupling as ground capacitance and read
up to 74 ps of slew (run r10).

The top's own registers must see the partition pin's arrival plus the
partition's own insertion, 239 ps at SS (the mean of the partition view's
tree paths, 216 to 261 ps). Every net above the leaf level counts toward
the 95% trunk figure, and detailed routing adds about 1.4 um
of pin access below M6 to each such net (run r12). With W um of such wire
on M6 and M7 and N such nets, the routed share is about W / (W + 1.4 N),
so each net must carry at least 27 um of M6 and M7 on average. The
structure below therefore makes the delay in stages that each drive a long
M7 leg, and has few short nets above the leaf level. Run r12 had 432 such
nets, 367 of them short nets below the taps (balance chains, the tree
builder's levels and clock-gate outputs driving one buffer).

Each channel with top registers at its ends gets a branch from its span's
last node. The head stands at the last node and drives M7 down the channel
to a fork at mid height. From the fork a north branch climbs and a south
branch descends, each through six stages that stand alternately at its
strip and 58 um from it, so both strips see the same delay and the legs of
the two branches do not share a height. The last stage drives the tap at
the register group, a BUFx16f that drives its registers directly (12 north
and 16 south registers a lane). The stream controller's 58 registers above
channel 3 hang on the node above channel 2, whose head (a BUFx24) drives
the north strip to channel 3 and the first of six stages there.

The M7 straps of the top (two 0.544 um straps every 2.7 um) leave no M7
track in a global routing cell column under a strap pair. A leg that
leaves a pin there overflows, and global routing's overflow rounds then
move it to M5, outside the clock layers. With every stage at the channel's
centre, the legs overflowed M7 by 2,288 with the rounds off, and the
rounds put 1,100 um of clock wire on M5 (run r13). Every clock buffer
therefore stands centred in the nearest gap between straps (1.5 um, about
20 M7 tracks), the stages at one height in successive rows. The stages are
fixed before legalizing, so that the logic moves around them. A tap or a
clock gate takes, of the ten gaps nearest its group's centre, the nearest
with a row within 3 um of that centre on which it fits; next to a
partition or a region edge the rows of the nearest gap can stop short of
it (run r29: a column tap 95 um from its registers, 196 ps at their clock
pins).

The centres of channels 1 and 4 lie under a strap pair, and all seven
legs of channel 4 take the gap west of it; in release 1.1 the fork's south
leg found no M7 track there and ran 54 um on M5 (run r18). The top's
global-route stage projects the share of the nets above the leaf level on
M6 and M7 from its global routes, each guide counting its length less one
global routing cell, and fails under 97.5%: release 1.1 projected 97.53%
and routed 95.24% before its ECO stage and 95.03% after it; release 1.2
(run r24) projected 97.53% and routed 95.4% and 95.3%. These releases'
figures count a net above the leaf level only when every load is a clock
buffer (the earlier leaf rule).

The strip trunk's nets carry the double-spacing rule and run along the
north strip, where a row of global routing cells is 0.57 um high. Where two
of them ran side by side over 100 um in one row, the detailed router left
one of them zigzagging between the tracks on either side of the other,
changing track through M5 at every boundary of its work units (3.99 um):
in release 1.1 ``clock_trunk_node_1_1_0_net`` beside the spine (44 M5-M6
vias), and in run r23 ``clock_trunk_mid_2_net`` (48 vias, 2,175 ohm
against 1,507 ohm straight, 64.0 ps at its far pin against the 60 ps
limit). The spine's three buffers therefore stand five rows (1.35 um)
north of the tree's nodes, so that global routing keeps the spine's nets
in a row of their own and never more than two of the tree's nets side by
side.

From its fourth iteration on, with fewer than 100 violations left, the
detailed router routes every net of a violation again inside the boxes of
its global guides, merged where they touch. In run r23's ECO stage one such
iteration moved all eleven strip nets from M6 to M4, because their guides
touch end to end along the strip and merge into one box. Before the ECO
stage's router, and before any clock net is routed again, the guides on M6
and M7 of every net above the leaf level are therefore cut into pieces of
eight global routing cells that overlap by one, so that a violation opens
4.6 um of the strip;
the router merges the pieces back into the same intervals when it routes.
Calling the router for its first three iterations only, which never reach
the guides-tiles iterations, did not converge in a scratch session of
r23's databases (35 violations left after the first call, 70 after the
second). After the route stage's router and after the ECO stage's, a strip
net with more than two M5-M6 vias a pin or less than 98% of its wire on M6
and M7 is bent: its wire is destroyed, global routing routes it again on
the clock layers, and the router routes it among the routed nets. A strip
net still bent afterwards fails the stage. Any other net still bent is
reported, and the clock check of the routed database judges it
(``flow/slough_eq/trunk_reroute.tcl``).

The west column hangs on the node above channel 0, so that the chains
between the column and ``u_part0`` share the whole trunk. Its head at that
node drives 103 um of M6 along the north strip to a stage at the column's
north-east corner, which drives 120 um of M7 down the column's east side to
a stage at its south-east corner. That stage drives the hub at the centre
of the column's registers. The hub drives the two clock gates of the column
(``u_update`` and ``u_cfg_sync``, 723 and 739 registers) and a stage that
stands for a gate's delay in front of the 355 free registers. Below a gate
and below that stage, the registers are parted across the wider side of
their area into taps of at most 40 registers and 30 um of span, and the
taps into groups of at most five under a BUFx12 each (21 and 20 taps under
the gates, 18 under the stage). A clock gate with at most 40 registers
drives them directly. ``clk_apb`` follows the same rules from the root
buffer at its port: 178 pins (114 clock gates, each counted as four
registers, and 64 registers) on 16 taps under four BUFx12, and the one gate
with 64 registers on two taps. Every clock gate is an ICGx5.

The branches are built with BUFx12 stages and land up to 45 ps late at SS.
A trim then gives the stages of each branch the cell (BUFx4f to BUFx24)
that brings their registers' mean arrival nearest the partitions', with
every clock pin that they drive under 56 ps of slew with the placement
estimate. The free registers of the column are first matched to its gated
ones. The trim runs in an OpenROAD session at SS alone, because arrivals
are taken midway between their early and late derated values, as sign-off
takes them for the hierarchy skew. In run r13 it chose BUFx12f for the
span branches, BUFx6f for the stream controller's and BUFx16f for the
column's, and the top's register groups landed between 590 and 612 ps
against the partitions' 609 ps.

Most of the branches' delay is in cells, so it follows the partition's
tree across corners. A 58 um leg adds about 3 ps of wire delay to a stage
of about 27 ps. At FF the partition's tree takes 0.71 of its SS delay and
the branches about 0.66, so the top's registers arrive 10 to 25 ps before
the partitions' at FF (run r13, placement estimate), against within 20 ps
at SS. That is inside the 100 ps hierarchy skew, and hold repair at FF
covers the paths from the top's registers into the partitions, as it did
in run r12, where the top's registers were 11 ps early at FF. The routed
figures differ from the placement estimate. In run r13 the routed and
extracted register groups read 541 to 604 ps at SS against the partitions'
572 ps, because the legs of a branch share one gap between M7 straps and
their coupling differs from leg to leg. The spacing rule on the legs took
twice their M7 tracks and lowered the share at global routing from 97.5%
to 95.8% (run r14), so it is not used. The ECO stage trims the branches
again on the extracted parasitics instead. The stages of a branch whose
registers arrive early take the LVT cell of the same footprint, one at a
time from the tap back, while that brings their mean arrival at SS nearer
the target. The target is the partitions' registers, or 20 ps before the
latest group where that is later, because sign-off holds the port
registers within 50 ps of their mean and no cell of the same footprint is
faster. The cells keep their pins, so the routed wires and their
parasitics stay. In run r15 the trim took 21 stages to LVT and left the
groups between 558 and 604 ps at SS against the partitions' 572 ps, with
the top's mean 2 ps before them.

The ECO stage keeps the cells of the registers and clock gates. A resized
register moves its clock pin, and its tap's net is routed again: in run r15
the slew repair resized 157 registers, and the new route of one tap hung a
register 18.8 ps after the tap, with a clock-pin slew of 57.7 ps and a hold
miss of 0.65 ps at FF on its scan input. The repair buffers their output
nets instead. The ECO stage then times the trimmed layout at FF alone, in
shift, and every scan input with less than 10 ps of hold slack gets a hold
cell ahead of it, which no functional path passes, since the chain links
get their hold repair at the clock tree stage on the placement estimate.
In run r17 that took two links (1.1 and 4.2 ps), and sign-off's subset
read hold +4.0 ps at FF and setup +16.4 ps at SS.

A scan input takes the delay cell that covers its shortfall, HB1xp67 to
HB4xp67. The margin was 5 ps until run r25, where routing moved two links
by 5.6 to 10 ps after it, and one HB1xp67 left a link of -11.1 ps at
-0.9 ps. The same session names every register data input with less than
10 ps of hold slack at FF in either mode, and it gets an HB1xp67 where
setup at SS in func keeps 60 ps. In run r25 the stream input port
registers (``in_data_q``) read down to -1.85 ps there after routing,
against the 10 ps margin of the global-route stage's repair.

The APB inputs need about 330 ps of hold padding at FF in func, because of
the 300 ps hold uncertainty of ``clk_apb``, and the hold passes spread it
over the branches of the address decode. In shift the same ports have
2.0 ns of input delay at 200 MHz, and the longest branch (``apb_addr[4]`` to
a register-file clock-gate enable, about 25 delay cells) missed setup at SS
by 97.7 ps in run r25, while most of its delay cells had over 300 ps of
hold slack in both modes. Before the edits, the ECO stage gives each delay
cell on a shift setup miss at SS the BUFx2 of its flavor, where the hold
slack through the cell at the fast corner in both modes keeps 20 ps after
all swaps of the round, until the session reads 70 ps of shift setup.
Sign-off read 32 ps less than the session in r25. The swapped cells count
as resized, so they are legalized and their nets routed again.

The ECO stage repairs slew in two passes. A net that keeps its routed wire
is timed from the base's extracted parasitics and repaired to 10% under the
90 ps limit, for the coupling of its new neighbours. A net that the edits
changed is timed from the global route, whose slews read up to 45% under
the routed ones in the west column, and is repaired to 35% under the limit,
with every other net held. On run r27's routed base, which had one data pin
over the limit, a single margin of 35% on every net added 502 buffers, and
the ECO stage's router ended on 96 violations among them in the west
column. The two margins added 4 buffers on the same base, and the router
finished clean (run r28e).

The ECO stage's detailed router can stop at a pin without an access point
(DRT-1231) on a net that the edits did not touch. The router then runs
again from the state before its first run, with that net's wire cleared
too. Violations left by a run that ends fail the stage, which writes its
database first.

The table below counts the nets that the earlier rule (every load a clock
buffer) put above the leaf level, with their guide wire from the global
route of run r13.

.. list-table::
   :header-rows: 1

   * - Part
     - Nets above the leaf level
     - Guide wire (um)
     - Below M6 (um)
   * - Ports to root buffers
     - 2
     - 1
     - 0
   * - Trunk
     - 12
     - 1,309
     - 0
   * - Span branches (channels 0, 2, 4 and 6)
     - 56
     - 3,568
     - 3
   * - Stream controller branch
     - 7
     - 465
     - 0
   * - West column
     - 19
     - 1,118
     - 140
   * - ``clk_apb`` below the root buffer
     - 6
     - 244
     - 23
   * - Total
     - 102
     - 6,704
     - 166

Global routing kept 97.5% of this wire on M6 and M7 with its overflow
rounds on, and zero overflow at the end. With about 1.4 um of pin access
for each of the 102 nets, that projects 95.5% routed, and the routed top of
run r13 read 95.2%. The wire below M6 at global routing lies on a few tree
nets of the west column, which the overflow rounds move to M4 and M5 while
they clear about 360 overflow of signal nets elsewhere (scan enable nets
under the M7 straps in the channels).

The rule of section 6 adds 14 nets on the clock tree database of release
1.2: the four last nodes' nets (110 to 112 um each), the column hub's net
(52 um) and nine ``clk_apb`` taps that drive only clock gates (12 to 25 um
each), 679 um of guide wire in all. The router takes the last nodes' nets
for leaf nets, because the partition's view marks its clock pin as a
register clock, so the global-route stage routes them again on M6 and M7.
With that alone the 116 nets carry 7,385 um and the projection reads
97.23%, under the stage's 97.5%. Of the 205 um below M6, 166 um lie on the
earlier nets, 22 um on one tap (``clock_tap_apb_14_net``) and 17 um on the
last nodes' nets at the partition pins. On release 1.3's clock tree
database (run r25) the projection reads 95.83%: the vertical legs of
``clock_column_1_net`` (69.5 um), ``clock_branch_6_fork_net`` (57.6 um) and
``clock_branch_3_north_5_net`` (58.7 um) and the column's gated shadow clock
(64.4 um) lie on M5. Routing every net with more than 2 um below M6 again
on the narrowed range gave 95.94%, and moved ``clock_column_1_net`` further
onto M5, so it was dropped. The global-route stage reports a projection
under its 97.5% gate and goes on, and the routed share is the own check's
(section 9). After its projection the stage moves every run of more than
one global cell below M6 on these nets onto the trunk layer of its
direction, with a via cell on each layer between at both ends of the run.
On run r25's clock tree database that moved 64 runs (304.9 um), and the
detailed router, which finished clean, left 93.9% on M6 and M7 against
93.0% without the move. The rest lies on M5 in the gaps where one
channel's legs stack, because the detailed router runs short of M7 tracks
there: ``clock_column_1_net`` (70.6 um), ``clock_branch_3_north_6_net``
(61.0 um), ``clock_branch_4_fork_net`` (56.1 um) and two south legs of
channel 6 (58.4 um).
In run r26 the move took 43 runs (230.3 um) and the routed share read
95.4%, but one run of ``clock_column_1_net`` lay under an M7 strap pair, so
the detailed router took the whole net to M5 and its load read 66.1 ps of
slew at SS. A run whose column of global cells has less than half a cell
of M7 between straps, or whose row has less than half a cell of M6 between
the M6 straps, has no track of its own layer. It moves into the nearest
gap (``flow/slough_eq/m7_gaps.tcl`` for M7), whether the global router put
it on the trunk layers or below, with an M6 jog at each end of a column and
an M5 jog at each end of a row. A gap over a partition is skipped, because
the jogs have no room at the partition's edge. The detailed router can
still bend a net off the trunk layers in its guides-tiles iterations.
Straight, a net above the leaf level has at most 1.5 um a pin of its wire
below M6 (run r27, 112 nets), so after the route stage's router a net with
more than 3 um a pin there is routed again, as the strip nets are.

The table below gives the routed bases of runs r27 and r28r-2 (r27's clock
tree database, routed with commit 2bae645).

.. list-table::
   :header-rows: 1

   * - Routed base at SS
     - r27
     - r28r-2
   * - Runs moved onto M6 and M7 (into a gap)
     - 45 (20)
     - 62 (46)
   * - Nets above the leaf level bent after the router
     - 3 (62 to 114 um off M6 and M7)
     - 0
   * - Trunk-layer share
     - 94.4%
     - 97.9%
   * - Worst clock pin slew
     - 72.6 ps (``clock_branch_3_north_1/A``)
     - 58.4 ps (``clock_branch_2_north_1/A``)

The partition's own insertion is 231 ps mean and 256 ps worst at SS in the
signed-off partition (run r06), and its view gives 261 ps. The budget inside
a partition is therefore 270 ps at SS. The plan's 200 ps assumed a tree of
four levels, while the partition's tree has five to six from its pin to the
SRAM and register clock pins. The partition is not rebuilt for it, because
the top balances to whatever insertion the view gives, and the skew through
the hierarchy is held separately. With the delay chains cut back (section 6),
the partition's clock pins arrive at 263.2 to 289.8 ps late at SS, 275.9 ps
mean, against 266.5 to 312.5 ps before (runs r28p-1 and r27). The top has not
been rebuilt on that partition.

7. Sizes as built
=================

The first synthesis of each level is given below, against the plan.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells planned
     - Cells synthesized
     - Run
   * - eq_part
     - 25,000
     - 34,869 first, 35,488 at the freeze
     - r01, r06
   * - slough_eq (own)
     - 12,000
     - 20,296 first, 19,297 with gated fields
     - r03, r11

The placed cells of the signed-off databases are counted below by kind,
fill, decap and tap cells aside (``make handoff``, reports/cells_*.txt):
release 1.2 (run r24) beside release 1.1's partition (r06, the same as
r12 and r18) and the top of release 1.0 (r11).

.. list-table::
   :header-rows: 1

   * - Kind
     - eq_part (r24)
     - eq_part (r06)
     - slough_eq (r24)
     - slough_eq (r11)
   * - Logic from synthesis
     - 30,883
     - 30,883
     - 15,358
     - 15,358
   * - Scan flops
     - 3,433
     - 3,433
     - 2,907
     - 2,907
   * - Other flops and clock gates
     - 9
     - 9
     - 120
     - 120
   * - Clock tree buffers
     - 314
     - 314
     - 189
     - 892
   * - Hold delay cells
     - 2,203
     - 7,531
     - 2,571
     - 3,132
   * - Repair buffers
     - 3,505
     - 3,468
     - 3,773
     - 3,470
   * - Port buffers and tie cells
     - 500
     - 500
     - 307
     - 307
   * - Standard cells
     - 40,847
     - 46,138
     - 25,225
     - 26,186

The top's clock tree buffers fell with the branches of section 6.1
(release 1.1), and its hold cells of release 1.1 (r18) were 2,561 (run
r19). The whole block now holds 8 x 40,847 + 25,225 = 352,001 placed
cells, against about 212,000 that the requirements estimate from the
plan's 25,000 and 12,000 (395,290 in release 1.0). Synthesis gave 42% more
cells than planned in the partition and 61% more at the top. Both levels
map their arithmetic without the kit's adder cells and with ABC's delay
script, which met 1.0 GHz at SS with the grade derate and costs cells.
Placement and repair then added 15% in the partition and 31% at the top:
repair buffers, hold delay cells (the macros' pin hold and scan paths in
the partition, the 300 ps hold uncertainty of ``clk_apb`` at the top) and
the clock trees.

8. RTL freeze
=============

The RTL of both levels is frozen at commit d399405. The last change before
the freeze gave each APB register field a clock gate for each byte lane
(section 2.8), which run r05's 10,083 clk_apb hold delay cells called for.
Any later RTL change needs a reason from a report, a review or a failing
test, and is listed here with it.

Release 1.3 changes the RTL of both levels to repair seven faults that
directed tests at the top ports found. Each fault has a test in the bench
that fails on the RTL before its repair (tb/README.rst names them). The
table below lists the changes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Reason
   * - ``eq_update``, ``eq_part``, ``eq_energy``
     - The engine marks a partition busy when it sends it an energy command
       (ERC, ERD, SWR, EINIT) and sends the next one only after the read data
       or an energy credit has come back. ``eq_energy`` reports a written SWR
       or EINIT, and the partition returns it as an energy credit.
     - A partition holds one energy command, which accumulations in flight
       can delay, but the engine sent the next one with no regard to it (an
       SWR one cycle after an ERD, for example). The later command replaced
       the pending one, so an ENERGY_RD never ended and its pass hung, or an
       S was lost.
   * - ``eq_energy``
     - A write that meets a read of the same energy word is merged into the
       read data by field at the next edge. The read of an ERC keeps the old
       word.
     - Two samples of one slot can reach a partition two cycles apart across
       a line start. The second read fell on the first write's edge, the
       register file returned the old word, and the first sample's terms were
       lost.
   * - ``eq_energy``
     - An engine operation also waits while an accumulation to its word is at
       stage 7.
     - The first ERC of a pass could read and clear its word one edge before
       the read of a beat presented in the cycle before the starting
       ``frame_strobe``, so that beat's terms moved to the next frame.
   * - ``eq_energy``
     - ``ESHIFT`` travels with each term from E7 to E10.
     - The rounding offset used the ``ESHIFT`` of E7 and the shift that of
       E10, so a load between them mixed two values in one term.
   * - ``eq_cfg_sync``
     - An indirect access whose request drops while it runs in the core is
       marked cut, ends with no acknowledge and no result, and the next
       request is taken only after it has ended.
     - After an APB reset the next ``IND_CMD`` took the cut access's
       acknowledge and result, and was itself never done in the core.
   * - ``eq_depth``
     - ``FSTEP`` is registered at the edge of the zone-start compares, and the
       step is selected from that copy.
     - The compares and the step lookup read the shadow configuration two
       edges apart, so a load between them gave period d + 1 the zone of one
       layout and the fraction of the other.
   * - ``eq_update``
     - Only a target pair that waits for the command chain stalls the target
       pipeline. A channel-zone's tail that waits for its partition's energy
       command leaves the stage registers' enable alone.
     - The busy bit that the zone index selects gated the enable of every
       stage register, and that path missed setup at SS by 20.9 ps (run r25).
       The pipeline is empty in the tail and in an indirect write, which two
       assertions of ``eq_update`` check in the bench, so the stall changes
       nothing else.
   * - ``eq_stream_io``, ``slough_eq``
     - The output registers take their synchronous reset from a second reset
       stage of their own in ``eq_stream_io``, which registers the first
       stage as ``core_rst_n`` does (section 3.2). They are reset at the same
       edges as before.
     - Their reset came from ``core_rst_n`` in the west column, across the
       die through 25 buffers, and missed setup at SS in func by 15.2 ps at
       ``u_stream_io/out_data[60]`` (run r26).
   * - ``eq_cfg_sync``, ``eq_update``, ``slough_eq``
     - A core reset no longer clears the core side's ``PASS_DONE`` and
       ``OVERRUN`` requests or their waiting events: a request stays up
       until the APB side acknowledges it, an APB reset drops it, and only
       both resets together, as at power-up, clear them. The ``PASS_DONE``
       request rises at the edge that ends the pass, the edge after its last
       (interface, section 2.2), from the new ``pass_last`` of
       ``eq_update``, one edge earlier than before.
     - A core reset that fell less than one clk_apb cycle after an
       ``OVERRUN`` strobe or the end of a pass could clear the request before
       the APB side had sampled it, so the report was lost, against interface
       sections 2.2 and 4.1. With the request raised one edge after the
       pass's end, ``PASS_DONE`` came up to one clk_core cycle later than
       the three clk_apb cycles of section 2.2. The ``event_*`` checks of
       ``test=resets`` fail on the earlier RTL.

Release 1.4 changes the top's RTL alone, to repair two faults of status
events at the first edge of a core reset. The partition's RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Reason
   * - ``eq_update``, ``eq_cfg_sync``, ``slough_eq``
     - ``eq_update`` no longer registers the ``OVERRUN`` and ``PASS_DONE``
       events again: its ``overrun`` output is the strobe's port register
       during a pass (``frame_q`` and ``in_pass``), and its ``pass_done``
       output and flop are removed. ``eq_cfg_sync`` takes ``PASS_CYCLES``
       and ``SKIP_COUNT`` at the edge that ends the pass (``pass_last``),
       the edge at which the ``PASS_DONE`` request rises, in place of one
       edge later. The ``OVERRUN`` request rises one edge earlier than
       before, at the edge after the strobe's.
     - With the core flops reset from the edge after a strobe that overruns
       a pass, the reset cleared the ``overrun`` flop before ``eq_cfg_sync``
       had taken it, and ``OVERRUN`` was never set, against interface
       section 4.1. With the core flops reset from the edge that ends a
       pass, ``PASS_DONE`` was set with the previous pass's ``PASS_CYCLES``
       and ``SKIP_COUNT``, against section 2.2. An event registered in the
       core before its flops are reset now reaches the flops that a core
       reset does not clear at the latest at the reset's first edge. The
       ``event_overrun_edge`` and ``event_pass_edge_figures`` checks of
       ``test=resets`` fail on the earlier RTL.

The latency (16 cycles), the throughput (4 samples a cycle) and the length
of a regular pass with the stream idle (section 2.9) are unchanged.

9. Releases
===========

Release 1.4 is commit 4801205, built in run r31 from a fresh clone of
commit 880f0f1 with an empty build folder. Its first ``make signoff``
passed every check of both levels but the top's record of its main
figures, whose setup slack had moved with the new layout; commit 4801205
renews that record (runs/signoff.csv) alone, and its ``make signoff`` on
the same build, with every layout stage kept, signed off both levels.
``make handoff`` ran on that build. Release 1.4 changes the top's RTL
(section 8) and nothing in the flow or constraints. The table gives its
sign-off results at the specified corners and modes; the partition's are
those of release 1.3.

.. list-table::
   :header-rows: 1

   * - Result
     - eq_part, releases 1.3 and 1.4
     - slough_eq, release 1.4
   * - Sign-off verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Worst setup slack
     - +6.3 ps (func, SS)
     - +43.2 ps (func, SS), +108.4 ps (shift, SS)
   * - Worst hold slack
     - +5.2 ps (FF)
     - +7.5 ps (func, FF), +9.8 ps (shift, FF)
   * - Flat timing across the hierarchy (own check)
     - -
     - setup +34.3 ps (func, SS), hold +5.2 ps (shift, FF)
   * - Worst clock pin slew (own check)
     - 60.0 ps (SS)
     - 52.8 ps (SS)
   * - Partitions' insertion inside the top, worst register (own check)
     - -
     - 252.3 to 253.1 ps against 270 ps
   * - Static IR drop, worst rail
     - 0.64%
     - 0.96%
   * - Clock wire above the leaf level on the trunk layers (section 6 rule)
     - 95.5% (55 nets)
     - 97.9% (115 nets)
   * - Placed standard cells
     - 39,794
     - 25,372
   * - Power at the workload (estimate)
     - 51.92 mW
     - 420.1 mW with eight partitions

Release 1.3's results follow.

Release 1.3 is commit e4624f9, built in run r30 by one ``make signoff``
from a fresh clone with an empty build folder, with no commit pulled
during the run, and handed off by ``make handoff`` on the same build. Both
levels are signed off and every own check passes. Release 1.3 repairs the
RTL of both levels (section 8), counts every clock net that drives no
register or SRAM clock pin as above the leaf level (section 6), cuts back
the partition's clock tree delay chains, moves global-route runs of the
top's clock nets out from under strap pairs, routes bent clock nets above
the leaf level again, repairs slew in the ECO stage on extracted nets, and
places each clock tap in the nearest M7 gap whose rows reach it (section
6.1). The earlier builds of release 1.3 did not sign off the top: run r26
(commit 01c49a0) missed setup at SS by 15.2 ps, the clock pin slew (66.1
ps) and the insertion inside the top (274.3 ps); runs r27 and r28 stopped
at the top's ECO and route stages; run r29 (commit 9bb0441) failed on the
38 clock pins of one misplaced column tap alone. The table gives the
sign-off results of release 1.3 (run r30) at the specified corners and
modes.

.. list-table::
   :header-rows: 1

   * - Result
     - eq_part, release 1.3
     - slough_eq, release 1.3
   * - Sign-off verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Worst setup slack
     - +6.3 ps (func, SS)
     - +8.6 ps (func, SS), +73.7 ps (shift, SS)
   * - Worst hold slack
     - +5.2 ps (FF)
     - +6.1 ps (func, FF), +10.1 ps (shift, FF)
   * - Flat timing across the hierarchy (own check)
     - -
     - setup +6.8 ps (func, SS), hold +5.2 ps (shift, FF)
   * - Worst clock pin slew (own check)
     - 60.0 ps (SS)
     - 57.3 ps (SS)
   * - Partitions' insertion inside the top, worst register (own check)
     - -
     - 252.3 to 252.9 ps against 270 ps
   * - Static IR drop, worst rail
     - 0.64%
     - 0.96%
   * - Clock wire above the leaf level on the trunk layers (section 6 rule)
     - 95.5% (55 nets)
     - 97.6% (119 nets)
   * - Placed standard cells
     - 39,794
     - 25,602
   * - Power at the workload (estimate)
     - 51.92 mW
     - 420.1 mW with eight partitions

Release 1.2's results follow.

Release 1.2 is commit 0c43a4b, built in run r24 on a fresh clone. It is
not one ``make signoff`` of one commit from an empty build folder: the
clone started at commit 3422540, and four commits that mended the top's
strip trunk (section 6.1) were pulled while the run went on, each make
keeping the stages whose inputs' content was unchanged. Every database was
built by the code of 0c43a4b; the partition's are those of development run
r21. Both levels are signed off, also with the release bars, and every own
check passes. It cuts the partition's hold delay cells from 7,531 to 2,203
(section 4.5); the top's are 2,571, against a target of at most release
1.1's 2,561. The table gives the sign-off results of releases 1.2 and 1.1
at the specified corners and modes, and those of release 1.0 (commit
1da8bb9, run r12).

.. list-table::
   :header-rows: 1

   * - Result
     - eq_part, release 1.2
     - slough_eq, release 1.2
     - eq_part, releases 1.0 and 1.1
     - slough_eq, release 1.1
     - slough_eq, release 1.0
   * - Sign-off verdict, also with the release bars
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - Worst setup slack
     - +18.3 ps (func, SS)
     - +15.8 ps (func, SS)
     - +12.6 ps (func, SS)
     - +16.4 ps (func, SS)
     - +0.6 ps (func, SS)
   * - Worst hold slack
     - +5.8 ps (FF)
     - +4.1 ps (shift, FF)
     - +16.9 ps (FF)
     - +4.0 ps (shift, FF)
     - +5.0 ps (shift, FF)
   * - Static IR drop, worst rail
     - 0.64%
     - 0.96%
     - 0.64%
     - 0.97%
     - 0.97%
   * - Clock wire above the leaf level on the trunk layers, under the earlier leaf rule (every load a clock buffer); not measured under the rule of section 6
     - 96.6%
     - 95.3%
     - 96.8%
     - 95.0%
     - 71.1%
   * - Placed standard cells
     - 40,847
     - 25,225
     - 46,138
     - 25,210
     - 26,186
   * - Power at the workload (estimate)
     - 51.95 mW
     - 420.2 mW with eight partitions
     - 52.11 mW
     - 421.5 mW with eight partitions
     - not given here

Release 1.1 is commit 861dd14, built from a clean checkout in one ``make
signoff`` (run r18), with the top's clock below the trunk built as in
section 6.1. Its databases are the same, bit for bit, as those of the
partition's run r06 and of the top's development runs r15 (base) and r17
(ECO stage).

In release 1.0 the top's trunk-layer figure missed the specification, so
the block as a whole was not signed off. Release 1.1 met it with no
margin; the causes of the wire left below M6 are given in the run record
of r17. Release 1.2 meets it with 0.3 points (21.7 um) of margin.
