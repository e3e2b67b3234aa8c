.. ===========================================================================
.. r04_eq_part_routed.rst : partition routed and first whole sign-off
.. ===========================================================================

=================================================
r04: eq_part routed, first whole sign-off run
=================================================

Commit 6ede880. The partition was taken from placement through the clock
tree, repair at the slow and fast corners, global and detailed routing, fill
and GDS, and ``signoff run signoff/eq_part.toml`` ran whole on the result
(11.5 minutes on 8 cores).

The first clock tree, with near-stock settings, gave 299 ps of skew, up to
410 ps of insertion, clock-pin slew up to 143 ps and 4,736 hold buffers. The
port's BUFx2 driver fed a long root wire, one ICGx1 gated 2,805 of the 3,433
registers, and the SRAM clock pins hung on leaves up to 70 um away. The flow
now puts a buffer at the clock pin, sizes the clock gates up to ICGx5, builds
SLVT clusters of 30 registers within 40 um, gives each SRAM its own buffer at
the leaf level, and splits clock nets whose slew exceeds 52 ps at SS. The two
macros of each tap bank, which abutted, broke M4 spacing at ``rd_out[0]`` and
now stand 4 um apart.

The table below compares the two trees.

.. list-table::
   :header-rows: 1

   * - Figure
     - first tree
     - final
   * - Register insertion at SS
     - 283 to 410 ps
     - 251 ps mean
   * - Skew
     - 299 ps
     - 34.7 ps
   * - Worst clock-tree pin slew at SS
     - 143 ps
     - 59.6 ps
   * - Hold buffers
     - 4,736
     - 4,433
   * - Detailed-route violations
     - 2
     - 0

Global routing had no overflow (24.5% usage) and +5.85 ps of setup slack.
Sign-off timed 15,092 endpoints with none failing:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup, hold
     - TT setup, hold
     - FF setup, hold
   * - func
     - +5.9 ps, +18.6 ps
     - +117 ps, +14.5 ps
     - +164.7 ps, +2.7 ps
   * - shift
     - +2.66 ns, +18.6 ps
     - +2.77 ns, +14.5 ps
     - +2.81 ns, +2.7 ps

.. code-block:: text

   FAIL  structure    fail unread_input: ... test_mode
   FAIL  gatesim      %Error: eq_update.sv:204: Assertion failed in slough_eq_tb.dut.u_update
   FAIL  ir           fail drop/VDD: 3.1173 % (at most 1.5), 21.8 mV at u_history/u_ram/gen_bank[0].u_macro
                      fail drop/VSS: 3.2064 % (at most 1.5), 22.4 mV at u_history/u_ram/gen_bank[0].u_macro
   ERROR record       runs/signoff.csv has no row for eq_part
   SIGNOFF FAIL eq_part (not signed off): 24 passed; failed: gatesim, structure, ir, record

Twenty-four checks passed, among them slack, clocks, electrical, routing, drc
(no marker beyond those of stock blocks), lvs, equiv, rtl, crossings, power
and mutants. The project's clock check (``make eq_part-clock``) read every
clock-tree pin at every corner and mode within 60 ps (worst 59.6 ps at SS)
and 96.6% of the wire above the leaf level on M5 and M6.

Causes of the four failures:

- structure: ``test_mode`` has no reader in the partition, which has no
  reset synchronizer. It is listed under ``[[allow]]`` with that reason.
- gatesim: the engine's return check in the top RTL fired at 3 ns, before
  the reset had reached it, because gate simulation starts every flop at a
  random value. The checks of the engine and the partition now start once a
  reset has been seen. The guard is removed with the assertions in synthesis
  (the partition's flop count is unchanged).
- ir: the locked ``macro_mw`` is added to each macro's own Liberty internal
  power (1.345 pJ a clock edge, about 2.7 mW at 1 GHz), so the eight macros
  count at 47.5 mW of the 52 mW total, against 14.1 mW in the specification.
  A drop at the specified macro power was not run; scaling gives about 1.3%.
  M5 straps over the history register files are the next change to the grid.
- record: the figures are recorded by the next whole run.

Open beyond sign-off: the register insertion at SS (251 ps mean, 276 ps
worst rise) is over the plan's 200 ps budget, and FF hold has 2.7 ps on three
scan inputs, under the 4 to 6 ps a block loses inside the top.

A second whole run on the same layout, after commit 84ebdbe (the assertion
guard and the ``[[allow]]`` entry), with ``--record``:

.. code-block:: text

   PASS  gatesim      2 of 2 items passed, 267 s
   OPEN  ir           0 of 2 items passed, 433 s
   SIGNOFF OPEN eq_part (not signed off): 26 passed; open: ir

Its figures are in ``runs/signoff.csv``.
