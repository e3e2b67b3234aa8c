.. ===========================================================================
.. r31_release.rst : release 1.4, commits 880f0f1 and 4801205
.. ===========================================================================

===================================================================
r31: release 1.4, the top's status event repair, from a clean clone
===================================================================

Run r31 is the release build of release 1.4: a fresh clone of commit
880f0f1 (the repair of OVERRUN and PASS_DONE at the first edge of a core
reset, specification section 8) with an empty ``build/`` folder, one
``make signoff`` and then ``make handoff`` on 8 cores. The partition's RTL
is unchanged. The run started at 17:11.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition, synthesis to views and clock check
     - 17:11 to 18:16; clock check passes at every corner and mode (worst clock pin 60.0 ps at SS, share 95.5% on M5 and M6), the figures of r30
   * - Partition sign-off (beside the top's build)
     - ``SIGNOFF PASS eq_part: 29 passed``; setup +6.3 ps at SS, hold +5.2 ps at FF, 51.92 mW (estimate), 39,794 placed cells, the figures of r30
   * - Top, synthesis to the clock tree
     - 18:17 to 18:49; 19,664 cells synthesized; stage report 2 clock pins over 60 ps (60.4 ps at ``clock_trunk_node_0_west/A``, an estimate from placement)
   * - Top, global and detailed route
     - 18:55 to 19:21; detailed route violations by iteration 4690, 677, 361, 14, 0
   * - Routed base, stage report at SS
     - func setup +41.6 ps; shift setup -195.7 ps on seven clock gate enables of the register file's prototype fields (``u_regs/gen_proto[6].u_proto1/gen_lane[1].u_gate/u_icg/ENA``), which the ECO stage's hold cell trim mends; worst clock pin 52.8 ps, trunk share 97.9%; hold at FF -6.3 ps in func and -4.0 ps in shift (12 endpoints each) before the ECO stage
   * - Top ECO stage
     - 19:22 to 19:58; 6 delay cells on shift setup paths made BUFx2, 47 hold cells on scan and data inputs, 3 buffers on long data nets, 110 edited nets repaired for slew; no scan port net renamed, no hold cell given back, no clock net buffer, timing passes left out; detailed route ending on 0 violations; stage report setup +43.2 ps (func) and +134.2 ps (shift) at SS, hold +7.5 ps (func) at FF, worst clock pin 52.8 ps, share 97.9%
   * - Top sign-off (first ``make signoff``)
     - 20:00 to 20:53; every check passes but ``record``: ``SIGNOFF FAIL slough_eq (not signed off): 29 passed; failed: record``. The record failed on the new layout's better figures: setup slack 0.043153 ns against the recorded 0.015829 (2% of the period is 0.02), and 6,564 excepted endpoints against 6,566
   * - Own checks (first ``make signoff``)
     - 27 of 27 pass
   * - Hand-off (first)
     - 20:53 to 21:01, on 880f0f1; kept aside, not the release's
   * - Record
     - ``signoff run signoff/slough_eq.toml --only slack,exceptions --record`` on the same build wrote the top's setup and hold slack and exception figures to runs/signoff.csv: commit 4801205, which changes that file alone
   * - Second ``make signoff``, commit 4801205, same build
     - 21:37 to 23:11; every layout stage kept, since no stage's inputs changed; ``SIGNOFF PASS eq_part: 29 passed`` and ``SIGNOFF PASS slough_eq: 30 passed`` (record 18 of 18); the top's DRC took 62 minutes
   * - Own checks (second ``make signoff``)
     - 27 of 27 pass
   * - Hand-off
     - 23:11 to 23:19, at 4801205; ``manifest: 131 files, commit 4801205ac67f``, both sign-off verdicts PASS; insertion to the port registers clk_core 553.6, 438.5 and 383.6 ps, clk_apb 124.4, 94.8 and 80.8 ps at SS, TT and FF

Sign-off figures of the top (second ``make signoff``): setup +43.2 ps
(func) and +108.4 ps (shift) at SS, hold +7.5 ps (func) and +9.8 ps
(shift) at FF, 420.05 mW (estimate), 0.963% static drop, 25,372 placed
cells, 19,664 synthesized; clock port registers within 40.7 ps of their
mean.

Own checks of the finished build:

.. code-block:: text

   flat_timing   SS func setup +34.3 hold +26.4    SS shift setup +134.2 hold +15.7
                 TT func setup +170.5 hold +19.6   TT shift setup +624.4 hold +13.9
                 FF func setup +216.9 hold +5.7    FF shift setup +720.5 hold +5.2
   hier_skew     PASS; insertion inside the partitions, registers' max 252.3 to 253.1 ps
                 (means 236.6 to 237.4 ps); to the partition pins 321.5 to 327.4 ps;
                 worst pair across ports -33.2 ps top to partition, +19.3 ps partition to top
   clock_check   top: 3,637 clock pins, worst 52.8 ps at SS (46.4 TT, 44.9 FF); 97.9% on M6-M7 (115 nets)
                 partition: 4,066 clock pins, worst 60.0 ps at SS; 95.5% on M5-M6 (55 nets)
   slvt_share    partition 18.7%, top 18.4%

The ECO stage's passes that acted on nothing (no scan port net renamed,
no hold cell given back its master, no buffer on a clock net, timing
passes left out) are the same four as in run r30.

r31e: the ECO stage without those passes
========================================

Commit 191b076 moves those passes into ``flow/slough_eq/retired``, out of
the build. Run r31e ran its ECO stage (``make slough_eq-eco`` with
``ECO_SOURCE`` set to r31's routed base, 8 threads) from 20:41 to 21:14.
Its ``6_final.odb``, ``6_1_fill.odb`` and ``6_final.v`` are bit for bit
those of r31's ECO stage, its SPEF differs in the ``*DATE`` line alone,
its GDS in the time stamps of its library and structure records alone
(8,753,301 other records equal), and its SS and FF stage reports give the
same setup, hold, clock pin and share figures. r31e did not run
sign-off.
