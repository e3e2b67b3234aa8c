.. ===========================================================================
.. integration.rst : notes for chip integration of slough-eq
.. ===========================================================================

=============================
slough-eq integration notes
=============================

slough-eq is delivered as a hardened top, ``slough_eq``, with eight copies of
the hardened partition ``eq_part`` inside it. The chip sees only the top. Its
ports are specified in the interface specification, section 1.

1. Placement and pins
=====================

The outline is 7:1 and sits between the AFE interface and the beamformer. The
table below gives the pin edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``in_valid``, ``in_data``, lane j above partitions 2j and 2j+1
   * - south
     - ``out_valid``, ``out_data``, lane j below partitions 2j and 2j+1
   * - west
     - clocks, resets, strobes, APB, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_apb_in``, ``scan_apb_out``
   * - east
     - ``scan_out``

The block routes signals on M1 to M7. M8 and M9 carry its power straps, and the
chip's grid joins them from above.

2. Clocks and resets
====================

``clk_core`` (1.0 GHz) and ``clk_apb`` (100 MHz) are asynchronous, and neither
is divided inside the block. Both resets are asserted low, asynchronously, and
are released inside the block by its own synchronizers. ``rst_core_n`` must
stay low for at least 8 clk_core cycles and 4 clk_apb cycles, whichever is
longer, and ``rst_apb_n`` for at least 4 clk_apb cycles, with both clocks
running.

3. What the chip must guarantee
===============================

The chip must meet the following conditions.

- ``line_strobe`` leads the first valid beat of a line by at least 8 clk_core cycles.
- Two valid beats in consecutive cycles have beat numbers of opposite parity, so beat 0 of a line never follows an even beat in the cycle before (interface specification, section 1.2).
- The frame gap is long enough for a pass: ``frame_strobe`` comes no sooner than 32,000 clk_core cycles after the previous one, and the stream is idle during the pass if the full update rate is wanted.
- After reset, the host programs the configuration, writes ``APPLY``, and the chip gives a ``frame_strobe`` with ``CTRL.LOAD_PASS`` set before the first line, so that the tap and energy memories are initialized.
- The sample input meets 400 ps of input delay and the output drives a beamformer input 400 ps before the next edge, both measured from the mean clock arrival at the port registers.

4. Test
=======

The block has full scan. In shift mode ``test_mode`` and ``scan_en`` are 1 and
both clocks run at 200 MHz. Eight core chains run from ``scan_in[k]`` on the
west edge through the top's core flops and all eight partitions to
``scan_out[k]`` on the east edge. One chain of clk_apb flops runs from
``scan_apb_in`` to ``scan_apb_out``. ASAP7's scan flop has only an inverted
output, so each chain inverts at every stage. The reset synchronizers are not
on a chain, and ``test_mode`` bypasses them.

5. Power
========

The static drop limit of 3% per rail is shared as 1.5% inside a partition and
1.5% at the top. The macros are counted at 2.0 mW for each fakeram7_128x64,
2.5 mW for each fakeregfile_128x64 and 1.2 mW for each fakeregfile_32x46.
