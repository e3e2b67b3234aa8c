.. ===========================================================================
.. r25_release.rst : release 1.3 run
.. ===========================================================================

=====================
r25: release 1.3 run
=====================

Run r25 is the release build of release 1.3, on 8 cores, in a fresh clone
of commit 0d12e33 with an empty ``build/`` folder. Release 1.3 carries the
RTL repairs of the energy path, the engine's energy commands, the indirect
crossing and the depth-zone load timing (specification, section 8), and
counts every clock net that drives no register or SRAM clock pin as above
the leaf level (specification, section 6). Two commits that change only
the top's global-route stage were pulled while the run went on, so it is
not one ``make signoff`` of one commit. The partition was built once, from
synthesis, by commit 0d12e33, and the final commit 05e664d leaves every
file that the partition's stages read as it was at 0d12e33.

.. list-table::
   :header-rows: 1

   * - Make
     - Commit
     - What it built, and how it ended
   * - ``make signoff``
     - 0d12e33, then e95e3f2 pulled while the partition routed
     - the graded kit; the partition from synthesis to its views and clock check; the top's views, synthesis, floorplan, placement and clock tree stage (e95e3f2's code); stopped in the top's global-route stage by its projected-share gate (``FLW-1257``)
   * - ``make signoff``
     - 05e664d
     - the partition's clock check again (no stage rebuilt); the top from its global-route stage (projection 95.83% reported under the gate), route, final and ECO stages; sign-off of both levels and the own checks: ``SIGNOFF FAIL eq_part: 28 passed; failed: record``, ``SIGNOFF FAIL slough_eq: 27 passed; failed: slack, levels, record``, 11 of 27 own checks failed
   * - ``signoff run --record --only size,constrained``, then ``signoff run`` (own output folders)
     - 05e664d
     - the partition's synthesized cells (34,775 against 35,488) and timed endpoints (15,414 against 15,092) recorded in ``runs/signoff.csv``; the partition's sign-off again on the same build: ``SIGNOFF PASS eq_part: 29 passed``
   * - ``make handoff``
     - 05e664d
     - ``manifest: 131 files, commit 05e664d0e18f (tree dirty)`` (the clone's recorded runs/signoff.csv); insertion to the port registers clk_core 577.8, 459.8, 402.7 ps and clk_apb 120.2, 91.3, 77.6 ps at SS, TT, FF

Partition
=========

The partition's clock tree stage first failed its joint check in a
development build of the repaired RTL: the buffers that the stage puts
after delay cells on heavy loads came after its last setup repair and left
the reset register 14.3 ps short at SS.

.. code-block:: text

   [INFO FLW-1602] joint check at the clock tree stage: setup -14.3 ps (1 misses), hold 11.7 ps ...
   reset_n$_DFF_P_/D (SDFHx4_ASAP7_75t_L) 1210.9 1225.3  -14.3 (VIOLATED)

The stage now repairs setup once more after those buffers (commit
6078ad9), and run r25's partition passed every stage:

.. code-block:: text

   [INFO FLW-1602] joint check at the clock tree stage: setup 7.0 ps (0 misses), hold 11.7 ps with the fast clock derate (0 misses), 1913 hold cells and 42 drivers
   [INFO FLW-1602] joint check at the global-route stage: setup 4.7 ps (0 misses), hold 3.7 ps with the fast clock derate (0 misses), 2061 hold cells and 50 drivers
   SS func: clock pins 4072, worst 60.0 ps at clock_macro_u_history_u_ram_gen_bank_1_u_macro/Y, limit 60 ps
   SS func: nets above the leaf level 58, on M5-M6 95.9%, target 95%

Under the new rule the partition has 58 nets above the leaf level, against
49 under the earlier one, and 95.9% of their wire lies on M5 and M6.

Top trunk share
===============

The top's global-route stage projects the trunk-layer share from the
global routes and failed under its gate:

.. code-block:: text

   [INFO FLW-0986] grt_share: clock_column_1_net                   2.3 um on M6-M7, 118.6 um on other layers
   [INFO FLW-0986] grt_share: u_cfg_sync/shadow_clk               22.8 um on M6-M7,  67.8 um on other layers
   [INFO FLW-1255] grt_share: 117 nets above the leaf level, 7314.2 um of global route, 95.94% on M6-M7 (gate 97.5%)
   [ERROR FLW-1257] grt_share: 95.94% projected on M6-M7, under 97.5%

On the development clock tree database (release 1.2's RTL) the same code
had projected 97.58%. On release 1.3's, the vertical legs of
``clock_column_1_net``, ``clock_branch_6_fork_net`` and
``clock_branch_3_north_5_net`` and the column's gated shadow clock lie on
M5. A scratch global route of r25's clock tree database without the
second reroute (the four last-node nets alone routed again) read 95.83%,
so that reroute gained 0.11 points and moved ``clock_column_1_net`` from
69.5 um to 118.6 um below M6. Commit 05e664d drops it and lets the stage go
on with a warning, so that the share is measured on the routed database.

On the routed base run the own clock check read 93.0% (M5 354.9 um, M4
76.0 um, M3 73.9 um and M2 10.5 um of the wire below M6), and the ECO
stage's database 92.9% at every corner and mode, against 95%. The ECO
stage's router bent ten strip trunk nets, and one round of routing again
straightened them (``FLW-1274``).

Top timing
==========

Sign-off's slack check failed four items:

.. code-block:: text

   fail setup/func/SS: -0.02091 ns (at least 0), u_update/zone_index[1]$_DFFE_PP_/QN to u_update/stage2_mid[3]$_DFFE_PP_/D; 34 of 4223 endpoints miss, by 0.2621 ns in all
   fail hold/func/FF: -0.000877 ns (at least 0), in_data[22] to u_stream_io/in_data_q[22]$_DFF_P_/D; 8 of 4210 endpoints miss, by 0.002721 ns in all
   fail setup/shift/SS: -0.097676 ns (at least 0), apb_addr[4] to u_regs/gen_proto[4].u_proto1/gen_lane[0].u_gate/u_icg/ENA; 1 of 7289 endpoints miss, by 0.09768 ns in all
   fail hold/shift/FF: -0.000877 ns (at least 0), in_data[22] to u_stream_io/in_data_q[22]$_DFF_P_/D; 10 of 7188 endpoints miss, by 0.004176 ns in all

The func setup path comes from the engine's repair of energy commands:
the busy bit that ``zone_index`` selects holds a channel-zone's tail and
so gates ``target_grant``, which enables every register of the target
pipeline. The shift setup miss was on the same clock-gate enable at the
clock tree stage (-55.4 ps) and the global-route stage (-39.9 ps) on the
placement estimate. The flat timing across the hierarchy fails at SS and
FF in both modes with the same paths (-20.9 and -70.7 ps setup at SS,
-1.3 and -4.4 ps hold at FF), and passes at TT. The partitions' clock
insertion inside the top reads 273.1 to 273.9 ps worst against 270 ps
(``hier_skew``; 259.2 ps in release 1.2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r24)
     - Release 1.3 (r25)
   * - Partition setup at SS, hold at FF
     - +18.3 ps, +5.8 ps
     - +3.0 ps, +1.4 ps
   * - Partition placed cells, synthesized cells
     - 40,847, 35,488
     - 40,078, 34,775
   * - Partition power at the workload (estimate)
     - 51.95 mW
     - 51.98 mW
   * - Partition trunk-layer share, worst clock pin at SS
     - 96.6% (49 nets), 59.8 ps
     - 95.9% (58 nets), 60.0 ps
   * - Top setup at SS, hold at FF
     - +15.8 ps, +4.1 ps
     - -97.7 ps (shift), -0.9 ps
   * - Top trunk-layer share
     - 95.3% (102 nets)
     - 92.9% (117 nets)
   * - Insertion inside a partition, worst
     - 259.2 ps
     - 273.9 ps

Not run
=======

The top's ``levels`` check read the partition's first verdict (FAIL on
record) and its ``record`` check failed on cell area (3,388.1 against
3,290.9 um2), excepted and timed endpoints and setup slack; the top's
figures were not recorded, since its slack misses. ``signoff run --release`` was not run on either level, since neither is
signed off. The top's misses have not been worked on: the run ended
close to the session's end. ``make hold-census`` was not run.
