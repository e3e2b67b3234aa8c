.. ===========================================================================
.. r30_release.rst : release 1.3, commit e4624f9, signed off at both levels
.. ===========================================================================

=================================================================
r30: release 1.3, commit e4624f9, one make from a clean checkout
=================================================================

Run r30 is the release build of release 1.3: a fresh clone of commit
e4624f9 with an empty ``build/`` folder, one ``make signoff`` and then
``make handoff`` on 8 cores, with no commit pulled during the run. Commit
e4624f9 is run r29's commit 9bb0441 with the clock tap placement of
runs/r29_release.rst. The run started at 02:44 and ended at 05:02.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition, synthesis to views and clock check
     - 02:44 to 03:22; clock check passes at every corner and mode (worst clock pin 60.0 ps at SS, share 95.5% on M5 and M6)
   * - Partition sign-off (beside the top's build)
     - ``SIGNOFF PASS eq_part: 29 passed``; setup +6.3 ps at SS, hold +5.2 ps at FF, 4,936.7 um2 cells, 51.92 mW (estimate), the same figures as r29
   * - Top, synthesis to the clock tree
     - 03:24 to 03:43; stage report 2 clock pins over 60 ps (60.6 ps, an estimate from placement), the same as r29c
   * - Top, global and detailed route
     - 03:43 to 04:08; 82 global-route runs of clock nets moved onto M6 and M7, 66 of them into gaps between straps; detailed route violations by iteration 4534, 555, 270, 13, 0; no net above the leaf level bent
   * - Routed base, stage report at SS
     - setup +11.4 ps in func, worst clock pin 57.3 ps at ``clock_branch_0_north_1/A``, trunk share 97.7%; hold at FF -1.3 ps in shift before the ECO stage
   * - Top ECO stage
     - 04:08 to 04:29; 58 hold cells on scan and data inputs, 3 buffers on long nets, 14 delay cells on shift setup paths made BUFx2, 148 edited nets repaired for slew; detailed route ending on 0 violations; stage report setup +8.6 ps at SS in func, hold +6.1 ps (func) and +10.1 ps (shift) at FF, worst clock pin 57.3 ps, share 97.6%
   * - Top sign-off
     - 04:29 to 04:57 beside the own checks; ``SIGNOFF PASS slough_eq: 30 passed``; setup +8.6 ps (func) and +73.7 ps (shift) at SS, hold +6.1 ps (func) and +10.1 ps (shift) at FF, 420.13 mW (estimate), 0.965% static drop, 25,602 placed cells; clock pins 57.3 ps worst at SS, port registers within 29.5 ps of their mean (clk_core); record within 2% of runs/signoff.csv
   * - Own checks
     - 27 of 27 pass
   * - Hand-off
     - 04:57 to 05:02; ``manifest: 131 files, commit e4624f985061``; insertion to the port registers clk_core 556.0, 440.3 and 385.3 ps, clk_apb 120.9, 92.0 and 78.3 ps at SS, TT and FF

Own checks of the finished build (``make own-checks`` inside ``make
signoff``):

.. code-block:: text

   flat_timing   SS func setup +6.8 hold +26.4    SS shift setup +101.5 hold +15.7
                 TT func setup +148.6 hold +19.6  TT shift setup +506.3 hold +13.9
                 FF func setup +199.5 hold +5.7   FF shift setup +634.2 hold +5.2
   hier_skew     PASS; insertion inside the partitions, registers' max 252.3 to 252.9 ps
                 (means 236.6 to 237.2 ps); to the partition pins 322.6 to 326.7 ps;
                 worst pair across ports -20.2 ps top to partition, +25.4 ps partition to top
   clock_check   top: 3,651 clock pins, worst 57.3 ps at SS (49.9 TT, 49.6 FF); 97.6% on M6-M7 (119 nets)
                 partition: 4,066 clock pins, worst 60.0 ps at SS; 95.5% on M5-M6 (55 nets)
   slvt_share    partition 18.7%, top 16.4%

Every item of signoff/pending was cleared by this build: the top's clock
check (r26: 66.1 ps), the partitions' insertion inside the top (r26:
274.3 ps) and the flat timing (r26: -15.5 ps at SS in func). The list is
empty.
