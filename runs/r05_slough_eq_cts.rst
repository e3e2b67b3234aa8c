.. ===========================================================================
.. r05_slough_eq_cts.rst : top clock tree and global routing attempts
.. ===========================================================================

==================================================
r05: slough_eq clock tree, global routing not done
==================================================

Scripts of commit 0b8fe07 and the one after it, with partition views written
from a routed eq_part of run r04. The top was placed again, its clock tree
built by the tree builder with the partitions as sinks (their insertion read
from the view), and global routing tried three times. No run reached
detailed routing, so there is no DRC count, GDS or routed picture.

The first tree needed 10,083 HB4xp67 delay cells (1,029 um2) for the
functional hold of clk_apb, whose hold uncertainty is 300 ps: about eleven
cells on every clk_apb register input. They filled the west column to 79%,
and global routing overflowed there (85,085 falling to 10,993 after 25
rounds). ``flow/slough_eq/outline.py`` now budgets the delay cells into the
column, which grew from 39.6 um to 52.848 um, so the die became 899.64 x
128.52 um.

The table below gives the three trees.

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup at SS
     - Top register arrival at SS
     - Clock pins over 60 ps at SS
   * - 1: clusters of 30 within 40 um
     - -192 ps, 45 endpoints
     - 706 to 884 ps
     - 99, worst 163.5 ps
   * - 2: clusters of 16 within 20 um
     - -1.4 ps
     - 735 to 959 ps
     - 10, worst 146.3 ps
   * - 3: as 2, gates upsized, wider column
     - -6.3 ps, 4 endpoints
     - 745 to 909 ps
     - 3, worst 65.5 ps

With tree 3, functional hold at SS read -40.1 ps (2 endpoints) and at FF
-27.4 ps (3 endpoints), without the scan inputs (see below). Shift-mode setup at SS missed by 1004.6 ps on 906
endpoints: in shift ``test_mode`` bypasses the reset synchronizers, so the
reset ports drive the registers' synchronous reset through the clk_apb hold
chains, and the shift SDC bounds that path to the functional 1.0 ns. The
partition registers arrive at 780 to 839 ps at SS against a top mean of
811.4 ps, but the top's own registers spread over 164 ps, so the worst pair
between a partition register and a top register is about 129 ps, over the
100 ps target.

Global routing of tree 3:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - capacity reduction 0.25, double spacing on clock nets
     - overflow 1,865 after 25 rounds; stopped
   * - 0.10, spacing off in the column only
     - overflow 1,061 in six cells at the partitions' north edge, where single trunk nets meet the clock pins; stopped
   * - 0.10, spacing off everywhere
     - overflow 0 in the first route; ORFS's repair then added 1,237 buffers for 1,422 slew misses, and the incremental route after it had printed nothing for 17 minutes when the session's time ran out

Open: a hand-built trunk along the north strip (the builder's tree misses
the skew target), the shift bound on the reset ports, the scan-input hold
checks, and routing to GDS. OpenSTA checks SI hold with ``scan_en`` held
at 0, although the Liberty arcs carry a condition on SE (seen on the routed
eq_part: the same slack with ``scan_en`` at 0 and at 1). The flow drops these
checks in func and repairs them at the shift uncertainty only, so the func
hold figures above leave out the 922 clk_apb chain links, which sign-off will
time at 300 ps. The project's stage report now includes them.
