.. ===========================================================================
.. r02_eq_part_place.rst : partition placed with timing met
.. ===========================================================================

=====================================
r02: eq_part placed, setup met at SS
=====================================

Commit b18585a. Synthesis gave 35,645 cells (35,637 standard cells and 8
macros) with 4,179 um2 of standard cells, 3,433 flops, 9 clock gates and
25.4% SLVT. The core was sized from that area at 54.0% (99.144 x 116.10 um)
in a die of 100.224 x 117.18 um. After scan swapping, stitching into eight
chains of 429 or 430 flops, global and detailed placement, the report reads:

.. code-block:: text

   standard cells                  38111
   taps and fill                    1504
   scan flops                       3433
   flops without scan                  0
   clock gates                         9
   SLVT share                       21.5%
   Design area 6742 um^2 59% utilization.
   worst slack max 116.9
   tns max 0.0
   setup failing endpoints 0
   worst slack min 8.2

The limiting paths are the partition's outputs (``cmd_out[11]`` arrives at
203 ps against 320 ps), because the scan flop has only an inverted output.
The worst register-to-register path (+224 ps) is in the energy unit, where
one write-mask enable fans out to the macro through a six-buffer chain.

The table below compares the two placements.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - Setup WNS at SS
     - -40.5 ps
     - +116.9 ps
   * - Setup TNS
     - -17,385 ps
     - 0
   * - Hold WNS (ideal clocks)
     - -5.7 ps
     - +8.2 ps
   * - Utilization after placement
     - 53%
     - 58.2%

``scripts/check_flow_clean.py`` and ``scripts/check_floorplan.tcl`` pass, and
``signoff run signoff/eq_part.toml --early`` on ``3_place.odb`` passes lock,
placement, sdc, constrained and exceptions. The flow times the fast corner
with the slow derates (the derate applies to a whole session), which is
pessimistic for hold. Clock tree, routing and the corners other than SS were
not run here.
