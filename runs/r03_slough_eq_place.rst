.. ===========================================================================
.. r03_slough_eq_place.rst : first placement of the top
.. ===========================================================================

====================================
r03: slough_eq placed at full size
====================================

Commit 8bc7f02, with the partition views written from the placed eq_part of
run r02. The top's own logic synthesized to 20,296 cells (2,469 um2), against
12,000 planned and a ceiling of 24,000. The engine is the largest unit
(10,330 cells), followed by the register file (5,081) and the crossing
(2,925), which hold the APB and core copies of the 739 configuration bits.

The die came out 886.41 x 126.63 um (7.000:1). The first outline, with a
4.3 um north strip, left only 19 um for the west column, too little for its
2,598 um2 of cells and scan flops at 54%. ``flow/slough_eq/outline.py`` now
grows the north strip a row at a time until the column fits, which gave a
7.29 um north strip, a 2.16 um south strip and a 39.6 um column. The
partitions stand on a 106.224 um pitch with 6.0 um channels.

.. code-block:: text

   worst slack max -11.3
   tns max -18.4
   setup failing endpoints 3
   worst slack min -272.8
   hold failing endpoints 1876

The three setup misses run from ``core_rst_n`` in the west column to the
output registers of lane 3, about 750 um away, through the reset tree and
eight repeaters along the south strip. Before the flow's own setup repair,
the engine's centroid stage (acos table, interpolation, 33 levels) read
-124 ps; repair took it to -0.7 ps. The hold misses are the scan inputs of
the 922 clk_apb flops, which carry the 300 ps hold uncertainty of clk_apb.
OpenSTA checks them even with ``scan_en`` held at 0 (seen later on the
routed eq_part), so sign-off's func mode will check them too.

The table below gives the placed top by floorplan area.

.. list-table::
   :header-rows: 1

   * - Area
     - Utilization
   * - west column
     - 56.7%
   * - north strip
     - 4.0%
   * - south strip
     - 3.8%
   * - channels
     - 0.3%

Problems met and fixed in the scripts: the slew-only repair had strung the
2,000 reset loads on a 1.4 ns buffer chain (now a tree of 16-load groups),
``scan_en`` had 1.5 us of slew because the resizer skips nets under case
analysis (released for the resize step only), and views of the unbuffered
partition clock gave -557 ps at every partition pin (the view's clock pin now
carries one buffer's input capacitance until the partition has a tree).

Not run: clock trees, hold repair, routing, shift and fast-corner timing.
The placement checks of the top report one unconstrained endpoint in func
and two in shift, through the ``test_mode`` bypass of the reset
synchronizers.
