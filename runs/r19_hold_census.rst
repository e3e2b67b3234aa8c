.. ===========================================================================
.. r19_hold_census.rst : hold delay cells of release 1.1 by cause
.. ===========================================================================

=============================================
r19: hold delay cells of release 1.1 by cause
=============================================

Run r19 times the routed databases of release 1.1 (run r18, commit
861dd14) with ``make hold-census`` (``scripts/hold_census.tcl`` and
``scripts/hold_census.py``): each level at FF with the fast corner's own
derates and with the slow corner's, and at SS, in both modes, one corner
and one mode a session, on the parasitics that sign-off extracted. The
partition's global-route database was timed the same way on its
global-route estimate (``CENSUS_PART_RC=global_route``) and compared with
the routed sessions by ``make hold-margin``.

.. code-block:: text

   make hold-census CENSUS_BUILD=<r18 build> CENSUS_DIR=build/hold/r18 \
        CENSUS_PART_RC=<r18 build>/signoff/release_eq_part/parasitics \
        CENSUS_TOP_RC=<r18 build>/signoff/release_slough_eq/parasitics

A hold cell is an instance that the resizer named ``holdN`` or that the
top's ECO stage named ``eco_linkN``. Each cell is bound to the end point
of least slack whose worst hold path at FF holds it. Cells on no end
point's worst hold path lie on paths that another path to the same end
point dominates: five such cells at the top (in ``u_regs``) were traced
with ``report_checks -through``, and their paths had 194 to 252 ps of
hold slack. The partition's SDC does not stop the scan inputs' hold
checks in ``func``, so the links are timed, and were repaired, in both
modes.

Partition
=========

Hold delay cells of eq_part: 7531, of which 7295 lie on an end point's worst hold path at FF (fast derates, either mode) and 236 on none.

By end point (bound to the end point of least slack)

.. list-table::
   :header-rows: 1

   * - End point
     - Cells
     - End points
     - Cells an end point
   * - scan
     - 4782
     - 2979
     - 1.6
   * - sram
     - 1367
     - 342
     - 4.0
   * - register
     - 1146
     - 380
     - 3.0

By mode whose worst hold path at FF holds the cell

.. list-table::
   :header-rows: 1

   * - Mode
     - Cells
   * - func
     - 5456
   * - func and shift
     - 1830
   * - shift
     - 9

By cell

.. list-table::
   :header-rows: 1

   * - Cell
     - Cells
   * - BUFx2_ASAP7_75t_L
     - 7501
   * - BUFx6f_ASAP7_75t_L
     - 17
   * - BUFx3_ASAP7_75t_L
     - 13

End points (both modes) with hold cells on their worst path, and those that would miss hold without them

.. list-table::
   :header-rows: 1

   * - Corner
     - With cells
     - Missing without them
   * - FF
     - 5249
     - 1191
   * - SS
     - 5239
     - 750

Hold at FF with the fast corner's derates against the slow corner's

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - End points with hold cells (both modes)
     - 5249
   * - Slack gain with the fast derates, ps: least
     - 0.00
   * - mean
     - 3.16
   * - most
     - 8.81
   * - Cells removable at a 20 ps margin, slow derates
     - 1541
   * - Cells removable at a 20 ps margin, fast derates
     - 2424
   * - Cells the fast derates free
     - 883
   * - End points that would give up a cell
     - 883


Top
===

Hold delay cells of slough_eq: 2561, of which 1423 lie on an end point's worst hold path at FF (fast derates, either mode) and 1138 on none.

By end point (bound to the end point of least slack)

.. list-table::
   :header-rows: 1

   * - End point
     - Cells
     - End points
     - Cells an end point
   * - register (clk_apb)
     - 850
     - 150
     - 5.7
   * - port (clk_apb)
     - 358
     - 36
     - 9.9
   * - register
     - 159
     - 55
     - 2.9
   * - scan
     - 42
     - 25
     - 1.7
   * - scan (clk_apb)
     - 14
     - 4
     - 3.5

By mode whose worst hold path at FF holds the cell

.. list-table::
   :header-rows: 1

   * - Mode
     - Cells
   * - func and shift
     - 912
   * - func
     - 478
   * - shift
     - 33

By cell

.. list-table::
   :header-rows: 1

   * - Cell
     - Cells
   * - HB4xp67_ASAP7_75t_L
     - 2294
   * - BUFx2_ASAP7_75t_L
     - 239
   * - BUFx3_ASAP7_75t_L
     - 25
   * - HB1xp67_ASAP7_75t_L
     - 2
   * - BUFx4_ASAP7_75t_L
     - 1

End points (both modes) with hold cells on their worst path, and those that would miss hold without them

.. list-table::
   :header-rows: 1

   * - Corner
     - With cells
     - Missing without them
   * - FF
     - 1416
     - 1191
   * - SS
     - 1417
     - 1156

Hold at FF with the fast corner's derates against the slow corner's

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - End points with hold cells (both modes)
     - 1416
   * - Slack gain with the fast derates, ps: least
     - 0.00
   * - mean
     - 4.37
   * - most
     - 17.11
   * - Cells removable at a 10 ps margin, slow derates
     - 932
   * - Cells removable at a 10 ps margin, fast derates
     - 952
   * - Cells the fast derates free
     - 20
   * - End points that would give up a cell
     - 20


Findings
========

* The partition's cells are BUFx2 (7,501 of 7,531), the kit's dont-use
  list barring the delay cells. 2,979 scan inputs hold 4,782 of them (1.6
  an input), 342 SRAM inputs 1,367 (4.0) and 380 register inputs 1,146.
* Of the partition's 5,249 end points with hold cells, 1,191 would miss
  hold at FF without them (750 at SS); the rest carry cells for the 20 ps
  repair margin alone.
* The fast corner's own derates at FF, in place of the slow corner's that
  the flow's session applies to both corners, gain 0 to 8.8 ps (3.2 ps on
  average) at the partition's end points with hold cells and would free
  883 of its cells at the 20 ps margin. At the top they gain 4.4 ps on
  average and free 20 cells at its 10 ps margin: the top's cells serve
  the 300 ps hold uncertainty of ``clk_apb`` (1,208 of its 1,423 bound
  cells).
* Top: 2,294 of 2,561 cells are HB4xp67, 8 of them on loads over 3 fF,
  none on a macro pin, at most 71.6 ps of slew at SS.

Global route against routed
===========================

The partition's global-route database of release 1.1 timed at FF on the
global-route estimate, with the fast corner's derates, against the same
end points on sign-off's extraction (``make hold-margin``, end points
within 40 ps, twice that run's 20 ps margin):

Hold slack of eq_part at FF with the fast derates, global-route estimate against the routed extraction

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - End points compared (both modes)
     - 4882
   * - Largest fall, ps
     - 10.52 (scan u_interp/gen_pair[3].value[19]$_DFF_P_/SI, func)
   * - Mean change, ps
     - -0.26
   * - Falling by more than 4 ps
     - 245
   * - Falling by more than 6 ps
     - 94
   * - Falling by more than 8 ps
     - 18
   * - Falling by more than 10 ps
     - 1
   * - Falling by more than 12 ps
     - 0


Hold slack fell by up to 10.5 ps from the estimate that the last hold pass
repairs on to sign-off's extraction, on 18 end points by more than 8 ps
and on one by more than 10 ps. The partition's hold margin is 12 ps from
release 1.2 on (specification, section 4.5).

The scripts' checks were seen to fail once each on a bad input:
``hold_census.py`` on a folder without the sessions' files (``no file
.../eq_part_FF_fast_func.tsv``), ``hold_census.tcl`` on a missing
database (FLW-1502).
