.. ===========================================================================
.. runs.rst : table of decisive implementation runs
.. ===========================================================================

==================
slough-eq runs
==================

Each run that decided something has a short record in this folder. The table
below gives the stage each reached and its figures. Timing is setup and hold
at SS with OCV, the grade derate and the clock uncertainty, from the
project's own reports (``flow/common/place_report.tcl``) with ideal clocks and
placement parasitics, except for routed runs, whose figures are sign-off's
with extracted parasitics. Areas are standard cells, taps and macros over the
core. A dash means the stage that gives the figure was not reached.

Trunk-layer shares of the runs before r25, here and in their records, are
counted under the earlier leaf rule, in which a clock net lies above the
leaf level only when every load is a clock buffer. From run r25 on they are
counted under the rule of the specification's section 6, in which every
clock net that drives no register or SRAM clock pin lies above the leaf
level. No run before r25 was measured under that rule.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area, utilization
   * - r01
     - eq_part
     - before fe0ec5c
     - detailed placement
     - -40.5
     - -17,385
     - -5.7
     - -
     - -
     - 5,950 um2 design, 53%
   * - r02
     - eq_part
     - b18585a
     - detailed placement
     - +116.9
     - 0
     - +8.2
     - -
     - -
     - 6,742 um2 design, 58.2%
   * - r03
     - slough_eq
     - 8bc7f02
     - detailed placement
     - -11.3
     - -18.4
     - -272.8
     - -
     - -
     - column 56.7%, strips 4.0% and 3.8%
   * - r04
     - eq_part
     - 6ede880
     - routed, GDS, whole sign-off
     - +5.9
     - 0
     - +2.7 (FF)
     - 0
     - 0
     - 5,118 um2 cells, 11,511 um2 core
   * - r05
     - slough_eq
     - 0b8fe07
     - clock tree, global route unfinished
     - -6.3
     - -12.6
     - -40.1 (scan inputs left out)
     - 0 (first route)
     - -
     - die 899.64 x 128.52 um
   * - r06
     - eq_part
     - bcfd2f9
     - routed, GDS, SIGNOFF PASS
     - +12.6
     - 0
     - +16.9 (FF)
     - 0
     - 0
     - 5,332 um2 cells, 11,511 um2 core
   * - r06
     - slough_eq
     - before b251c57
     - routed, GDS, whole sign-off
     - +10.2
     - 0
     - -80.4
     - 0
     - 0
     - die 888.30 x 126.90 um
   * - r07
     - slough_eq
     - b251c57
     - routed, GDS, whole sign-off
     - -28.4
     - -255.4
     - -4.3
     - 0
     - 0
     - 3,851 um2 cells, 87.6% with partitions
   * - r08
     - slough_eq
     - not committed
     - global route, stopped in detailed routing
     - -17.2
     - -31.8
     - -67.2
     - 0
     - -
     - as r07, repair margins raised
   * - r09
     - slough_eq
     - not committed
     - clock tree, stopped in its stage report
     - +4.8
     - 0
     - +6.4
     - -
     - -
     - first scripted trunk
   * - r10
     - slough_eq
     - d534607
     - routed, GDS, ECO, whole sign-off
     - +8.7
     - 0
     - +6.4
     - 0
     - 0
     - 3,585 um2 cells; ECO buffers on the west trunk
   * - r11
     - slough_eq
     - 9f7f63f, ECO 4210081
     - routed, GDS, ECO, whole sign-off
     - +0.6
     - 0
     - +5.0
     - 0
     - 0
     - 3,576 um2 cells, 87.6% with partitions
   * - r12
     - both
     - 1da8bb9
     - clean checkout, ``make signoff``, hand-off, release runs
     - +0.6
     - 0
     - +5.0
     - 0
     - 0
     - release 1.0; databases the same as r06 and r11
   * - r13
     - slough_eq
     - 6c98fc5
     - ECO stage, sign-off subset (development checkout)
     - +25.9
     - 0
     - -0.7
     - 0
     - -
     - clock rebuilt as branches; trunk share 95.0%, port-register skew 54.3 ps
   * - r14
     - slough_eq
     - 6c98fc5 and the rule
     - global route, stopped
     - +16.2
     - 0
     - +11.7
     - 0
     - -
     - spacing rule on the branch legs; projected share 93.8%, not kept
   * - r15
     - slough_eq
     - 8a245d6
     - ECO stage with the second clock trim, sign-off subset
     - +17.9
     - 0
     - -0.7
     - 0
     - -
     - port-register skew met; one shift hold link at FF misses by 0.65 ps
   * - r16
     - slough_eq
     - 8a245d6, EQ_ECO_TIMING=1
     - ECO stage with its timing passes, sign-off subset
     - +32.4
     - 0
     - -8.5
     - 0
     - -
     - timing passes left seven new FF hold misses on clk_apb paths; not kept
   * - r17
     - slough_eq
     - 861dd14, on r15's base
     - ECO stage with registers kept and scan links at FF, sign-off subset, own checks
     - +16.4
     - 0
     - +4.0
     - 0
     - 0
     - trunk share 95.0% (95.03%), worst clock pin 52.8 ps, all 27 own checks pass
   * - r18
     - both
     - 861dd14
     - clean checkout, ``make signoff``, hand-off, release runs
     - +16.4
     - 0
     - +4.0
     - 0
     - 0
     - release 1.1; all 27 own checks pass; databases the same as r06, r15 and r17
   * - r19
     - both
     - r18's databases
     - hold census by end point, mode, corner and cell; derates at FF; global route against routed
     - 
     - 
     - 
     - 
     - 
     - partition 7,531 hold cells, top 2,561; fast derates would free 883 and 20; fall at most 10.5 ps
   * - r20
     - eq_part
     - 53cd805
     - sign-off; hold repair with delay cells, fast clock derate, 12 ps margin
     - +20.9
     - 0
     - +6.9
     - 0
     - 0
     - 5,000.6 um2; 2,185 hold cells; sign-off failed on slew (a write-mask tree at 104.9 ps) and on the record
   * - r21
     - eq_part
     - 66cfdf9
     - sign-off with --record; slew repair at the end of global route
     - +18.3
     - 0
     - +5.8
     - 0
     - 0
     - 5,003.0 um2, 40,847 cells; SIGNOFF PASS (28); 2,203 hold cells; 51.95 mW
   * - r22
     - slough_eq
     - 057724a with the leg split
     - channel 1 and 4 legs split over two gaps
     - -
     - -
     - -
     - -
     - -
     - trim failed, then end caps overlapped, then projected share 94.95% stopped global routing; not kept
   * - r23
     - slough_eq
     - 057724a
     - ECO stage on r21's views (stage reports; no sign-off)
     - +15.1
     - 0
     - -1.9
     - 0
     - -
     - not closed: routed clock pin 64.0 ps at SS (a zigzagging strip net); the ECO stage moved all eleven strip trunk nets to M4 (share 77.7%, 86.5 ps)
   * - r24
     - both
     - 0c43a4b (stages kept from 3422540 on)
     - release 1.2: ``make signoff``, ``--release``, ``make handoff``
     - +18.3, +15.8
     - 0
     - +5.8, +4.1
     - 0
     - 0
     - SIGNOFF PASS both levels (29, 30), 27 of 27 own checks; partition 40,847 cells, 2,203 hold cells; top 25,225 cells, 2,571 hold cells, trunk share 95.3%
   * - r25
     - both
     - 05e664d (clone of 0d12e33; top global-route commits pulled)
     - release 1.3: ``make signoff`` of the repaired RTL and the section 6 leaf-level rule
     - +3.0, -97.7 (shift; func -20.9)
     - 0, -262.1 (func)
     - +1.4, -0.9
     - 0
     - 0
     - partition 40,078 cells; SIGNOFF FAIL both levels (partition on its record check alone, recorded afterwards; top on slack), 11 of 27 own checks failed; top trunk share 92.9%, insertion inside a partition 273.9 ps
   * - r26
     - both
     - 01c49a0 (clone of 211b7eb; 01c49a0 pulled before the top began)
     - release 1.3: ``make signoff`` with the engine's enable change, the trunk-run move and the ECO hold-cell swaps
     - +3.0, -15.2 (func; shift +47.9)
     - 0, -15.2
     - +1.4, +1.1
     - 0
     - 0
     - SIGNOFF PASS eq_part (29); top SIGNOFF FAIL on slack (one reset path) and on stale pending rows, record open; 8 of 27 own checks failed (top clock pin slew 66.1 ps, flat timing SS func, hierarchy skew 274.3 ps); top trunk share 95.4%, 25,994 cells
   * - r27
     - both
     - b32f374 (clone), f8c248f and f742097 pulled before the top's ECO stage
     - release 1.3 again: ``make signoff`` with the output registers' own reset stage and lifted clock runs moved into the gaps between M7 straps; stopped at the top's ECO stage
     - +3.0, +7.8 (top routed base, func; shift +32.7)
     - 0, 0
     - +1.4, -12.0 (top routed base, before the ECO stage)
     - 0
     - 96 (top ECO stage)
     - SIGNOFF PASS eq_part (29); top not signed off: its ECO stage's router left 96 violations after a run from every wire destroyed; routed base trunk share 94.4%, worst clock pin 72.6 ps
   * - r28p-1
     - eq_part
     - 5f6e3ac (clock tree stage on, from r27's placed partition)
     - delay chains cut back: clock tree to GDS, views, clock check, partition sign-off
     - +6.3
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - SIGNOFF PASS eq_part (28; lock not applicable in its work tree); clock pins at SS 263.2 to 289.8 ps, mean 275.9 ps (r27: 266.5 to 312.5 ps); 4,936.7 um2 cells; top not rebuilt
   * - r28p-2
     - both
     - db3cd82 (r27's routed top after this commit's ECO stage) with r28p-1's partition
     - flat timing at SS in func and the hierarchy check only
     - +7.7
     - 0
     - -
     - -
     - -
     - hier_skew PASS: insertion inside the partitions 252.2 to 253.1 ps against 270 ps (r27's partition in the same top: 273.0 to 273.9 ps); an estimate, since the top was balanced to r27's partition views
   * - r28e
     - slough_eq
     - db3cd82 (ECO stage on r27's routed top)
     - ECO stage, stage reports, top sign-off in a development checkout
     - +7.7
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - slew repair 4 buffers (r27: 532); sign-off's timing, layout and simulation checks pass, FAIL on a stale pending row, older partition sign-off and the record's excepted endpoints; worst clock pin 72.6 ps (the base's route)
   * - r28r
     - slough_eq
     - db3cd82 (route stage on r27's global route)
     - detailed route and one rerouting round, stopped
     - -
     - -
     - -
     - 0
     - 0
     - column net on M7 in its gap; clock_branch_3_head_net and clock_branch_4_fork_net still bent after rerouting (70.5 and 61.7 um off M6-M7)
   * - r28r-2
     - slough_eq
     - 2bae645 (global and detailed route on r27's clock tree database)
     - routed base and final report
     - +9.0
     - 0
     - -12.9 (FF, before the ECO stage)
     - 0
     - 0
     - no net above the leaf level bent; trunk share 97.9%, worst clock pin 58.4 ps at SS
   * - r28
     - both
     - db3cd82 (clone; two record figures of f855c25 copied in)
     - release build: partition sign-off, top to its route stage, stopped by hand
     - +3.0 (partition)
     - 0
     - +1.4 (partition)
     - 0
     - -
     - SIGNOFF PASS eq_part (29); top route equal to r28r; stopped in favour of r28t
   * - r28t
     - slough_eq
     - 8f79116 (development checkout; r28p-1's partition, top from its clock tree stage)
     - top from CTS, ended at global route when the machine's jobs were stopped
     - -
     - -
     - -
     - -
     - -
     - partition insertion read by the tree stage 255.8 ps at SS; no routed database
   * - r29
     - both
     - 9bb0441 (clone, empty ``build/``, nothing pulled)
     - release 1.3: ``make signoff`` and ``make handoff`` with the core-reset event repair and every fix since r26
     - +6.3, +12.1 (func; shift +97.6)
     - 0, 0
     - +5.2, +2.2 (shift at FF)
     - 0
     - 0
     - SIGNOFF PASS eq_part (29); top SIGNOFF FAIL on clocks and electrical alone: 38 clock pins of one column tap at 196.0 ps (tap placed 95 um from its registers); flat timing and hierarchy skew pass (252.3 to 252.9 ps), trunk share 97.7%; hand-off written
   * - r29c
     - slough_eq
     - e4624f9 (development checkout; clock tree stage on r29's placed top)
     - clock tree stage and its report
     - +3.3
     - 0
     - +32.6
     - -
     - -
     - ``clock_tap_column_5`` 2.4 um from its group's centre (r29: 101.5 um); stage report 2 clock pins over 60 ps (60.6 ps, estimate) against 40
   * - r30
     - both
     - e4624f9 (clone, empty ``build/``, nothing pulled)
     - release 1.3: ``make signoff`` and ``make handoff``
     - +6.3, +8.6 (func; shift +73.7)
     - 0, 0
     - +5.2, +6.1 (func at FF; shift +10.1)
     - 0
     - 0
     - SIGNOFF PASS eq_part (29) and slough_eq (30); 27 of 27 own checks: top clock pins 57.3 ps, trunk share 97.6%, flat timing +6.8 ps, insertion inside the partitions 252.3 to 252.9 ps; 25,602 top cells, 420.1 mW (estimate); hand-off written
   * - r31
     - both
     - 880f0f1, then 4801205 (clone, empty ``build/``)
     - release 1.4: ``make signoff``; the top's record renewed; ``make signoff`` at 4801205 on the same build; ``make handoff``
     - +6.3, +43.2 (func; shift +108.4)
     - 0, 0
     - +5.2, +7.5 (func at FF; shift +9.8)
     - 0
     - 0
     - first sign-off: SIGNOFF PASS eq_part (29), top FAIL on record alone (setup slack +43.2 ps against the recorded +15.8 ps); second, at 4801205: SIGNOFF PASS eq_part (29) and slough_eq (30), 27 of 27 own checks, flat timing +34.3 ps; top clock pins 52.8 ps, trunk share 97.9%, insertion inside the partitions 252.3 to 253.1 ps; 25,372 top cells, 420.1 mW (estimate)
   * - r31e
     - slough_eq
     - 191b076 (development checkout; ECO stage on r31's routed base)
     - ECO stage with the passes that acted on nothing moved out of the build
     - +43.2
     - 0
     - +7.5
     - -
     - -
     - ``6_final.odb`` and ``6_final.v`` bit for bit those of r31's ECO stage; SPEF differs in its date line alone, GDS in its library and structure time stamps alone

Pictures are written by ``flow/common/image.tcl`` at the end of each level's
report stage and reduced to 32 colours for this folder, the partition's
also to 420 pixels wide (``convert -resize 420x -colors 32``).
