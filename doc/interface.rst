.. ===========================================================================
.. interface.rst : ports, registers and ordering rules of slough-eq
.. ===========================================================================

========================
slough-eq interface
========================

This document specifies what is seen at the ports and registers of
``slough_eq`` and of its partition ``eq_part``. The arithmetic is given in the
specification (doc/plan.rst), sections 1.3 to 1.7.

1. Top ports
============

1.1 Port list
-------------

The table below lists the ports of ``slough_eq``. Every input and output is
registered inside the block.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - clk_core
     - in
     - 1
     -
     - west
     - core clock, 1.0 GHz
   * - clk_apb
     - in
     - 1
     -
     - west
     - APB clock, 100 MHz, asynchronous to clk_core
   * - rst_core_n
     - in
     - 1
     - async
     - west
     - core reset, asserted low
   * - rst_apb_n
     - in
     - 1
     - async
     - west
     - APB reset, asserted low
   * - in_valid
     - in
     - 1
     - clk_core
     - north
     - input beat valid
   * - in_data
     - in
     - 48
     - clk_core
     - north
     - four 12-bit samples, lane j in bits 12j+11 to 12j
   * - out_valid
     - out
     - 1
     - clk_core
     - south
     - output beat valid, in_valid delayed 16 cycles
   * - out_data
     - out
     - 64
     - clk_core
     - south
     - four 16-bit results, lane j in bits 16j+15 to 16j, zero when out_valid is low
   * - line_strobe
     - in
     - 1
     - clk_core
     - west
     - start of a line, one cycle or longer (each high cycle is a strobe)
   * - frame_strobe
     - in
     - 1
     - clk_core
     - west
     - end of a frame
   * - apb_addr
     - in
     - 12
     - clk_apb
     - west
     - byte address, bits 1:0 ignored
   * - apb_sel, apb_enable, apb_write
     - in
     - 1
     - clk_apb
     - west
     - APB4 PSEL, PENABLE, PWRITE
   * - apb_wdata
     - in
     - 32
     - clk_apb
     - west
     - PWDATA
   * - apb_strb
     - in
     - 4
     - clk_apb
     - west
     - PSTRB
   * - apb_prot
     - in
     - 3
     - clk_apb
     - west
     - PPROT, accepted and ignored
   * - apb_rdata
     - out
     - 32
     - clk_apb
     - west
     - PRDATA
   * - apb_ready
     - out
     - 1
     - clk_apb
     - west
     - PREADY
   * - apb_slverr
     - out
     - 1
     - clk_apb
     - west
     - PSLVERR
   * - apb_irq
     - out
     - 1
     - clk_apb
     - west
     - interrupt, level, asserted high
   * - test_mode, scan_en
     - in
     - 1
     -
     - west
     - scan controls, 0 in func
   * - scan_in
     - in
     - 8
     - clk_core
     - west
     - core scan chain inputs
   * - scan_out
     - out
     - 8
     - clk_core
     - east
     - core scan chain outputs
   * - scan_apb_in, scan_apb_out
     - in, out
     - 1
     - clk_apb
     - west
     - APB scan chain

1.2 Stream
----------

A beat is presented in a cycle with ``in_valid`` high and is sampled at the
rising edge that ends the cycle. There is no backpressure. The result of a beat
presented in cycle ``t`` is on ``out_data`` in cycle ``t + 16`` with
``out_valid`` high, and ``out_data`` is zero in every cycle with ``out_valid``
low. The beat count advances only on valid beats, so gaps of any length may
stand between beats.

Each partition needs two cycles for a beat, so two valid beats in consecutive
cycles must have beat numbers of opposite parity. A continuous stream always
does. The first beat of a line (beat 0) must therefore not follow an even beat
in the cycle before, and while ``line_strobe`` is high for several cycles,
beats must not be presented in consecutive cycles between the first strobe's
cycle ``t + 8`` and the last strobe's cycle ``t + 8``. The partitions check
this rule with an assertion.

1.3 Strobes
-----------

A ``line_strobe`` sampled high at the edge ending cycle ``t`` starts a new line
for every beat presented in cycle ``t + 8`` or later: the first such beat is
beat 0 of period 0, the depth is 0, and the first period is flagged as a line
start (history cleared). Beats presented in cycles ``t + 1`` to ``t + 7``
continue the count of the line before. The chip must therefore present the
first beat of a line at least 8 cycles after its strobe. A strobe in the middle
of a period abandons the rest of that period, and a strobe during a line simply
starts the next line. A strobe that is high for several cycles acts as one
strobe per cycle, so the last of them sets the start.

A ``frame_strobe`` sampled high ends the frame. If an APPLY is pending and no
pass is running, the core loads its shadow configuration at that edge. Then,
if no pass is running and ``CTRL.UPDATE_EN`` (as just loaded) is 1, a pass
starts, a load pass if ``CTRL.LOAD_PASS`` is 1 and a regular pass otherwise. A
``frame_strobe`` during a pass starts nothing, loads nothing and sets
``STATUS.OVERRUN``. An APPLY written at least 8 clk_apb cycles before a
``frame_strobe`` is loaded at that strobe if no pass is running.

1.4 Effect of a configuration load on running logic
---------------------------------------------------

``ESHIFT`` and ``KT`` reach the partitions within 24 cycles of the load. The
depth-zone timing computes the zone and fraction of a period during the period
before it, so a load in period ``d`` of a line takes effect from period
``d + 2``, and period ``d + 1`` may use the old or the new values. For a load
between a ``line_strobe`` and the line's first beat, periods 0 and 1 may use
the old or the new values, and later periods use the new. A load applies in
full to every line whose ``line_strobe`` is sampled at least 24 cycles after
the load. Loads are meant for the frame gap, when no line runs.

2. APB registers
================

2.1 Protocol
------------

The register file is an APB4 slave on ``clk_apb``. Every access completes with
no wait state (``apb_ready`` high in the first access cycle), except a write to
``IND_CMD``, which holds ``apb_ready`` low until the core has done the
operation. A write takes effect, and a read takes its value, at the clk_apb
edge that samples the setup phase. ``apb_rdata`` is valid when ``apb_ready``
is high in a read; a read that ends with an error returns zero. Writes honour
``apb_strb`` byte by byte, except that a write to ``APPLY`` or ``IND_CMD``
needs byte 0 enabled and otherwise ends with an error and does nothing.
``apb_prot`` is accepted with any value. A read of a write-only register ends
without error and returns zero.

An access ends with ``apb_slverr`` high, and changes nothing, in the following
cases:

- the address is not in the register map,
- a write to a read-only register,
- a write to a shadowed register, or to ``APPLY``, while ``STATUS.APPLY_PENDING`` is 1,
- a write to ``APPLY`` or ``IND_CMD`` while ``STATUS.CORE_RESET`` is 1,
- an ``IND_CMD`` with an unused op code.

An ``IND_CMD`` during which the core enters reset also ends with
``apb_slverr`` high, within 4 clk_apb cycles of the core reset. Its
``IND_CMD`` fields are kept, and a TAP_WR may or may not have been done.

2.2 Register map
----------------

The table below gives the register map. Shadowed registers (S) are written in
clk_apb and take effect in the core only through ``APPLY``. Reads of a
shadowed register return the value written, not the core's copy. Unused bits
read as zero. All reset values are zero, except ``ID``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Description
   * - 0x000
     - ID
     - RO
     - 31:0
     - 0x5E0A0100
   * - 0x004
     - CTRL
     - RW, S
     - 1:0
     - bit 0 UPDATE_EN (a frame strobe starts a pass), bit 1 LOAD_PASS (the pass is a load pass)
   * - 0x008
     - STATUS
     - RO, W1C
     - 4:0
     - bit 0 APPLY_PENDING (RO), bit 1 PASS_BUSY (RO), bit 2 PASS_DONE (W1C), bit 3 OVERRUN (W1C), bit 4 CORE_RESET (RO)
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 3:2
     - enables of PASS_DONE and OVERRUN
   * - 0x010
     - APPLY
     - WO
     - 0
     - write 1 to request a shadow load at the next frame strobe; writing 0 does nothing
   * - 0x014
     - PASS_CYCLES
     - RO
     - 15:0
     - cycles of the last completed pass
   * - 0x018
     - SKIP_COUNT
     - RO
     - 10:0
     - channel-zones skipped in the last completed pass
   * - 0x020
     - ESHIFT
     - RW, S
     - 3:0
     - energy term shift
   * - 0x024
     - KT
     - RW, S
     - 3:0
     - tap step shift
   * - 0x028
     - KS
     - RW, S
     - 3:0
     - centroid smoothing shift
   * - 0x02C
     - EMIN
     - RW, S
     - 23:0
     - skip threshold on E0
   * - 0x030
     - WOFFSET
     - RW, S
     - 15:0
     - weight offset, signed
   * - 0x034
     - WSLOPE
     - RW, S
     - 15:0
     - weight slope, signed
   * - 0x038
     - WLOAD
     - RW, S
     - 10:0
     - weight of a load pass, used as min(WLOAD, 1024)
   * - 0x03C
     - SSTART
     - RW, S
     - 13:0
     - centroid written by a load pass
   * - 0x040 + 4(k-1)
     - ZSTART1 to ZSTART7
     - RW, S
     - 15:0
     - first period of zone k
   * - 0x060 + 4z
     - FSTEP0 to FSTEP6
     - RW, S
     - 11:0
     - fraction step of zone z
   * - 0x080 + 4k
     - P0_0 to P0_15
     - RW, S
     - 13:0
     - prototype 0, tap k, signed
   * - 0x0C0 + 4k
     - P1_0 to P1_15
     - RW, S
     - 13:0
     - prototype 1, tap k, signed
   * - 0x100
     - IND_CMD
     - WO
     - 19:0
     - indirect command: op in 1:0, part in 6:4, slot in 11:8, zone in 14:12, tap in 19:16
   * - 0x104
     - IND_WDATA
     - RW
     - 13:0
     - tap value for TAP_WR
   * - 0x108
     - IND_RDATA0
     - RO
     - 31:0
     - read result, bits 31:0
   * - 0x10C
     - IND_RDATA1
     - RO
     - 31:0
     - read result, bits 63:32

``apb_irq`` is high while ``(STATUS & IRQ_ENABLE) != 0``. A ``PASS_DONE`` or
``OVERRUN`` event in the same cycle as a write that clears it leaves the bit
set.

``PASS_CYCLES`` counts clk_core edges from the edge that samples the starting
``frame_strobe`` to the edge at which the engine registers the last credit of
the pass, which the partition returns once the last tap step is written. It
saturates at 65,535. The pass is running from the edge after the starting
edge up to and including that last edge. A ``frame_strobe`` sampled at any
edge from the starting edge plus 1 to the starting edge plus ``PASS_CYCLES``
therefore sets ``OVERRUN``, and one sampled at the next edge acts as outside
a pass (section 1.3).

The table below gives when each status bit follows the core.

.. list-table::
   :header-rows: 1

   * - Bits
     - Change
   * - ``PASS_BUSY``, ``CORE_RESET``
     - trail the core by up to three clk_apb cycles
   * - ``APPLY_PENDING``
     - falls within six clk_apb cycles after the ``frame_strobe`` that loads the configuration
   * - ``OVERRUN``
     - is set within three clk_core cycles and three clk_apb cycles after the ``frame_strobe`` that causes it, unless the report of an earlier ``OVERRUN`` is still in progress
   * - ``PASS_DONE``, with ``PASS_CYCLES`` and ``SKIP_COUNT``
     - change together, within three clk_apb cycles after the end of the pass, the edge after its last edge

2.3 Indirect access
-------------------

The table below lists the indirect operations. Each acts on the partition,
slot, zone and tap given in ``IND_CMD``, and the write to ``IND_CMD`` ends when
the operation is done.

.. list-table::
   :header-rows: 1

   * - Op
     - Name
     - Effect
   * - 0
     - TAP_RD
     - IND_RDATA0 = tap, sign-extended; IND_RDATA1 = 0
   * - 1
     - TAP_WR
     - tap = IND_WDATA[13:0]; IND_RDATA0 and IND_RDATA1 unchanged
   * - 2
     - ENERGY_RD
     - IND_RDATA1 and IND_RDATA0 = the energy word (E0 in 23:0, E1 in 48:24, frozen in 49, S in 63:50), which is not changed
   * - 3
     - unused
     - ends with an error

An indirect operation during a pass is served between two channel-zones of the
pass, so it may wait for one channel-zone's engine time. With the stream idle,
in a pass or not, an ``IND_CMD`` write ends within 20 clk_apb cycles after its
setup phase. An indirect read goes before the next channel-zone's
read-and-clear, and an ENERGY_RD waits until its partition's previous energy
command is done (section 5.1). A TAP_WR goes through the partition's target buffer and waits
for its credit, like a tap step, and goes before the next TGT sequence once it
holds the credit. While beats arrive in every cycle, a TAP_RD or TAP_WR waits
until the stream leaves a gap, and ``apb_ready`` stays low until then. A
TAP_WR is done, and its ``IND_CMD`` write ends, when the partition's credit
for it returns. ``IND_CMD`` bytes whose strobe is low keep the fields of the
previous ``IND_CMD``. A TAP_RD of a channel-zone whose tap step is being
written returns the old or the new tap.

3. Ordering rules
=================

The table below gives the outcome wherever two requests meet on one address or
resource.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - FIR read and tap step on one tap bank
     - The FIR read wins. Tap step accesses use cycles with no FIR read. A tap step never falls between the two half reads of one output. Between the writes of half 0 and half 1, an output uses the new taps 0 to 7 and the old taps 8 to 15.
   * - Engine energy operation (ERC, ERD, SWR, EINIT) and an accumulation in flight to the same energy word
     - The operation acts after every accumulation to its word that has passed stage E7, and accumulations behind it see its result. A read-and-clear therefore returns them, and the terms of every beat presented before the cycle of the starting ``frame_strobe`` are in the sums that the pass reads. Every sample's terms land either in the returned sums or in the cleared word, never in both and never lost.
   * - Two accumulations to one energy word
     - Both add at any legal distance, including two cycles apart across a line start.
   * - Two energy commands for one partition (pass ERC, SWR, EINIT, indirect ERD)
     - The second is sent only after the first's read data or energy credit has returned (section 5.1). Every command executes.
   * - Configuration load and energy terms in flight
     - Each term uses one ``ESHIFT``, the old or the new, for its rounding offset and its shift.
   * - Configuration load during a line
     - Period d + 1 takes its zone and fraction together from the old or the new layout (section 1.4).
   * - Centroid write and accumulation on one energy word
     - They write disjoint fields, so both take effect.
   * - APB write to a shadowed register during a pending APPLY
     - Ends with an error, and the register keeps its value.
   * - Indirect access while the core is in reset
     - Ends with an error.
   * - Indirect access after an APB reset that cut one in the core
     - The cut access completes in the core and its result is dropped. The new access starts after it, is done, and returns its own result.
   * - line_strobe in the middle of a period, or less than 8 cycles before the first beat
     - Section 1.3: beats from cycle t + 8 on start the line at beat 0.
   * - frame_strobe during a pass
     - Ignored for the pass and the shadow load; STATUS.OVERRUN is set.
   * - Stream running during a pass
     - The FIR keeps priority; the pass stalls on credits and loses nothing, and PASS_CYCLES grows.
   * - Beat or strobe in the cycle of reset release
     - Section 4: the first accepted beat or strobe is the one sampled at edge R0+4.
   * - TAP_WR during a pass, to a channel-zone of that pass
     - The TAP_WR is served between two channel-zones. If the pass reaches that channel-zone after the TAP_WR is done, a regular pass steps the tap from the written value and a load pass overwrites it. Otherwise the written value stays.
   * - line_strobe and frame_strobe in one cycle
     - Both act, independently.
   * - Two returns on the return chain
     - A partition inserts its own return only into an empty slot; returns from the east pass first.

4. Resets
=========

4.1 Core reset
--------------

R0 is the first clk_core edge at which the core reset synchronizer samples
``rst_core_n`` high. Every functional core flop, in the top and in every
partition, is reset at every edge up to and including R0+3. The first beat,
``line_strobe`` or ``frame_strobe`` that is accepted is the one sampled at edge
R0+4; one sampled at R0+3 is ignored. A core reset also acts as a line start:
the first period after it is flagged, and the depth is 0.

When ``rst_core_n`` falls, the core flops are reset from the third clk_core
edge after the fall, so ``out_valid`` and ``out_data`` are zero from then
until results of beats accepted after release appear. Beats presented in the
16 cycles before the third edge may lose their energy terms, as they lose
their outputs. A running pass is abandoned, and the core's shadow
configuration returns to zero (updates off). Memory contents (taps, energy
words, history) are kept. The APB side sees ``STATUS.CORE_RESET``, drops
``STATUS.APPLY_PENDING`` (the request is cancelled), ends an indirect access
with an error, and ends every write to ``APPLY`` or ``IND_CMD`` with an error
until the core has left reset. The APB registers keep their values. A
``PASS_DONE`` or ``OVERRUN`` event before the core flops are reset is
reported within the times of section 2.2. One that waits for the end of an
APB reset is dropped if the core flops are reset before the APB side leaves
reset, as at power-up.

The minimum low time of ``rst_core_n`` is 8 cycles of clk_core and 4 cycles of
clk_apb, whichever is longer.

4.2 APB reset
-------------

R0A is the first clk_apb edge at which the APB reset synchronizer samples
``rst_apb_n`` high. The register file is in reset at every edge up to and
including R0A+1, and the first setup phase that is accepted is the one
sampled at edge R0A+2. While in reset, ``apb_ready``, ``apb_slverr``,
``apb_rdata`` and ``apb_irq`` are zero.

An APB reset returns every APB register to its reset value and cancels a
pending APPLY, which the core then never loads if ``rst_apb_n`` falls at least
8 clk_core cycles before the ``frame_strobe`` is sampled. The shadowed
registers, ``IND_WDATA`` and the ``IND_CMD`` fields are cleared one clk_apb
edge after the other registers, so that the core sees the reset before the
data it may be loading changes. A ``PASS_DONE`` or ``OVERRUN`` event while the
APB side is in reset is reported after the reset, unless the core flops are
reset before the APB side leaves reset (section 4.1), and one whose report is
in progress when the reset asserts is dropped. An event within three clk_core
cycles after ``rst_apb_n`` falls may be dropped as well. An indirect access in
the core completes there and its result is dropped, and the first access
after the reset starts in the core only once it has ended. The core keeps its
shadow configuration, and the stream and any pass go on.

The minimum low time of ``rst_apb_n`` is 4 cycles of clk_apb.

4.3 Resets in test mode
-----------------------

With ``test_mode`` high the reset synchronizers are bypassed, and
``rst_core_n`` and ``rst_apb_n`` reach the flops of their domains directly.
While ``scan_en`` is high (scan shift) both resets must be held high. The
shift-mode constraints time the chains with both resets at 1, and no reset
path is timed in that mode.

5. Partition ports
==================

The table below lists the ports of ``eq_part``. Every input and output is
registered inside the partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - clk_core
     - in
     - 1
     - north, middle
     - core clock
   * - rst_n
     - in
     - 1
     - north
     - core reset after the top's first distribution stage, synchronous, asserted low
   * - part_id
     - in
     - 3
     - west
     - partition number, tied off by the top
   * - in_valid
     - in
     - 1
     - north
     - beat valid (every beat, for all partitions)
   * - in_beat
     - in
     - 5
     - north
     - beat number of the period
   * - in_zone, in_frac
     - in
     - 3, 6
     - north
     - zone and fraction of the period
   * - in_first
     - in
     - 1
     - north
     - first period of a line
   * - in_sample
     - in
     - 12
     - north
     - lane sample
   * - out_valid
     - out
     - 1
     - south
     - result valid
   * - out_sample
     - out
     - 16
     - south
     - result, zero when out_valid is low
   * - cmd_in, cmd_out
     - in, out
     - 48
     - west, east
     - command chain
   * - ret_in, ret_out
     - in, out
     - 66
     - east, west
     - return chain
   * - test_mode, scan_en
     - in
     - 1
     - west
     - scan controls
   * - scan_in, scan_out
     - in, out
     - 8
     - west, east
     - scan chains

A partition takes a beat when ``in_valid`` is high and ``in_beat[0]`` equals
``part_id[0]``, and its result leaves ``out_sample`` 13 edges after its input
register (E2 to E15).

5.1 Command format
------------------

A command is valid when bit 47 is set. Bits 46 to 44 name the partition, bits
43 to 41 hold the op code, and bits 40 to 0 the payload. Every partition passes
every command on to ``cmd_out`` one cycle later, and acts on those that name
it, and on CFG. The table below gives the ops.

.. list-table::
   :header-rows: 1

   * - Op
     - Name
     - Payload
     - Effect
   * - 0
     - CFG
     - ESHIFT in 3:0, KT in 7:4
     - every partition loads both
   * - 1
     - TGT
     - slot 40:37, zone 36:34, pair q 33:31, load 30, enables 29 (tap 2q+1) and 28 (tap 2q), T[2q+1] 27:14, T[2q] 13:0
     - fills the target buffer; pair 7 completes it and starts the drain
   * - 2
     - ERC
     - slot 40:37, zone 36:34
     - returns the energy word and clears E0, E1 and frozen
   * - 3
     - ERD
     - slot 40:37, zone 36:34
     - returns the energy word
   * - 4
     - SWR
     - slot 40:37, zone 36:34, S 13:0
     - writes S only
   * - 5
     - EINIT
     - slot 40:37, zone 36:34, S 13:0
     - writes E0 = E1 = 0, frozen = 0 and S
   * - 6
     - TRD
     - slot 40:37, zone 36:34, tap 33:30
     - returns the tap, sign-extended to 64 bits
   * - 7
     - unused
     -
     - ignored

A partition holds one energy command (ERC, ERD, SWR, EINIT) and executes it
in the first cycle in which the energy memory is free and no accumulation to
its word is between stages E7 and E10. It returns the read data of an ERC or
ERD, and an energy credit once an SWR or EINIT is written. The engine sends a
partition its next energy command only after that return has reached it.
Other commands are not held by a waiting energy command.

In a TGT with load 1, an enabled tap is written with its target. With load 0
it moves by the tap step of KT. A tap whose enable is 0 keeps its value. The
engine sends the pairs of one channel-zone in order 0 to 7, and only while it
holds the partition's credit.

5.2 Return format
-----------------

A return is valid when bit 65 is set. Bit 64 is 1 for a credit, with the
partition number in bits 2 to 0 and bit 3 at 0 for a tap credit (the last tap
step of a TGT sequence written) or 1 for an energy credit (an SWR or EINIT
written). Bit 64 is 0 for read data in bits 63 to 0.
