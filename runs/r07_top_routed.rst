.. ===========================================================================
.. r07_top_routed.rst : top rerun with the fixes of r06
.. ===========================================================================

=================================================
r07: slough_eq routed with the fixes of run r06
=================================================

Commit b251c57, with the rules of 36d5c6a (8 threads, clock scripts
hashed). The top ran from synthesis to GDS on 8 cores in 43 minutes
(detailed routing 16 minutes, peak 8 GB), against the routed partition of
run r06, and ``signoff run signoff/slough_eq.toml --record`` ran whole on
the result (34 minutes, of which drc took most).

The fixes of r06 held. Structure, clocks, constrained, sdc and ir now pass,
and drc and lvs passed again with the denser upper grid. The table below
compares the two runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - Sign-off checks passed
     - 20
     - 25
   * - Static drop, worst rail
     - 3.19%
     - 1.16%
   * - Port registers, worst against their mean at SS
     - 56.9 ps
     - 39.9 ps
   * - Setup at SS
     - +10.2 ps
     - -28.4 ps, 35 endpoints
   * - Hold, worst corner
     - -80.4 ps
     - -4.3 ps, 13 endpoints
   * - Data pins over 90 ps at SS
     - 28
     - 112
   * - Clock pins over 60 ps at SS (own check)
     - 12, worst 188 ps
     - 6, worst 80.0 ps

The own checks (``make own-checks``) on r07 gave these results:

.. code-block:: text

   hier_skew       top to partition 300 pairs +57.4 ps, partition to top 206 pairs -55.5 ps,
                   partition to partition 842 pairs +35.6 ps (limit 100 ps)
                   FAIL insertion_pin u_part0 699.2 ps over 350 ps (653 to 699 ps for all eight)
                   FAIL insertion_partition 255.7 ps (mean 231.0) over 200 ps
   flat_timing     SS func setup -23.0 ps (18 endpoints), hold -4.3 ps (13)
   clock_check     slough_eq SS: worst 80.0 ps at wire8465/A; 58.2% of tree wire on M6-M7
   slvt_share      eq_part 16.9%, slough_eq 21.9% (limit 35%)
   scan_shift      8 partition chains and 9 top chains pass
   check_scan_enable, floorplan_figures, fourstate: pass

The remaining setup misses start at scan_in ports and APB address ports and
end far from them in the column, and the slew misses lie on long data nets
that detailed routing lengthened beyond the global route's estimate. Both
were left to the ECO stage on the routed database (``make slough_eq-eco``,
commit 36d5c6a, run from an earlier draft of ``eco.tcl``). Its edits added
386 cells and resized 265, and its estimate after them read setup +10.4 ps
and hold -26.4 ps at SS (-42.5 ps at FF, on the strobe inputs, whose hold
no delay cell mends without a setup miss). Its detailed routing then stayed
at about 570 violations, mostly M3 and M5 shorts, from the fourth to the
tenth iteration:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short               20      4    161      0      8      0     56      1      4      0     14
   eolKeepOut          27      0     54      0     30      0     39      0      9      0      6

So sign-off still reads the base run. The insertion budgets of the plan and
the trunk-layer share need the hand-built trunk, which is not built.

A rerun from the clock tree with a 30 ps setup margin in both repairs and a
35% slew margin at global routing (run r08, not committed) had +20.2 ps of
setup and -34.1 ps of hold at SS after the tree, and after global routing
-17.2 ps of setup and -67.2 ps of hold at SS on the two strobe inputs, whose
hold repair the setup margin now refused. It was stopped in detailed routing
to land within the session, and its settings were not kept.

The committed version of the ECO stage (commit f862ac1) was run on a copy of
the r06 routed top, on 4 threads in 29 minutes, and routed with no violation.
It added 597 cells and resized 520. A sign-off run of structure, electrical,
slack and routing on its result gave structure and routing passing, setup
+11.4 ps at SS, hold missing only at u_depth/line_strobe_q by 3.1 ps at SS,
8 data pins over 90 ps at SS (worst 98.7 ps) and no clock pin over 60 ps in
the project's clock check. DRC, LVS, equivalence, power and IR were not run
on it, and it has not run on r07.
