.. ===========================================================================
.. design_review.rst : review findings and the tests that cover them
.. ===========================================================================

=============================
slough-eq design review
=============================

The plan was reviewed against the requirements before design work started,
and again by a second reading of the plan. The top's clock structure of
release 1.1 (specification, section 6.1) had a review of its own (section
2). Each finding below was shown with a
failing case. The table gives the case, its severity, the fix now in the
specification and the bench run or flow run that covers it. Bench runs are
named by their plusargs (``test=NAME``).

1. Findings
===========

The findings of both readings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A signed 24-bit lag-1 sum clips at half the range of the lag-0 sum, so a strong low-frequency zone reads a ratio of 0.70 for 0.92, and terms that round down make a weak zone read 0.06 for 0.54.
     - high
     - Terms round to nearest, E1 has E0's magnitude range (25 bits signed), and both sums freeze together with a flag when either would overflow.
     - ``test=limits`` (saturating and weak zones at both ESHIFT extremes)
   * - DR-2
     - DC gives a ratio of exactly +1.0, which wraps to -1.0 in Q1.15 and maps DC to Nyquist. A Nyquist tone and a falling ramp give ratios just beyond -1 and +1.
     - medium
     - Ratio in Q2.14 clamped to [-1, +1], centroid in unsigned Q1.13.
     - ``test=limits`` (DC, Nyquist tone, falling ramp)
   * - DR-3
     - After reset the energy words are random or zero, so the first pass skips everything, divides 0 by 0 or loads random weights, and S has no start value.
     - medium
     - A load pass that ignores the energies, writes the taps from a weight register, clears the sums and writes S from SSTART.
     - ``test=workload`` and every data run start with a load pass from random memories
   * - DR-4
     - A floor step stops up to 2^KT - 1 LSB short of the target from below.
     - low
     - The step rounds to nearest and moves at least one LSB toward the target. Smoothing rounds the same way.
     - ``test=convergence`` (convergence from both sides, one-LSB steps)
   * - DR-5
     - A clock gate closed at power-up stays closed through a synchronous reset, so its group leaves reset with random control bits.
     - high
     - Every clock-gate enable includes the active reset, and the latch cycle counts in the minimum reset length.
     - ``test=resets`` and ``test=reset_sweep`` (reset in mid-traffic), ``scripts/fourstate.py``
   * - DR-6
     - An APB reset during a pending APPLY makes the core load values nobody applied. A core reset during an indirect read hangs PREADY.
     - high
     - Each reset is synchronized into the other domain and cancels the other side's handshakes and APPLY. APB accesses that need the core end with PSLVERR while it is in reset.
     - ``test=resets`` (each reset during APPLY and during an indirect access)
   * - DR-7
     - Registered boundaries release the partitions two stages after the top, so the first beat after release is taken by the top and dropped by some partitions.
     - high
     - One synchronizer at the top, with the reset reaching every flop of both levels through two stages. The first accepted beat is the one sampled at edge R0+4.
     - ``test=resets`` (beats at R0+3 and R0+4)
   * - DR-8
     - A write in the cycle of a shadow load mixes old and new bits.
     - medium
     - Writes to shadowed registers end with PSLVERR from APPLY to its acknowledge.
     - ``test=apb`` (write during a pending APPLY)
   * - DR-9
     - A line that starts late in a pass finds tap-step commands queued in the chain with no free bank cycle, so they are dropped or steal FIR reads.
     - high
     - A target buffer of one channel-zone in each partition, drained in free cycles, with one credit per partition.
     - ``test=pass_streams`` (line starting mid-pass)
   * - DR-10
     - The zone starts and fraction steps would run 370 um along the north strip to the stream controller.
     - medium
     - Depth-zone timing in the west column sends only the next period's zone and fraction and the markers.
     - ``test=depth`` (zone crossings, strobe at the minimum lead)
   * - DR-11
     - Insertion delay has no budget, and the west column shares no clock path with ``u_part0``, giving skew on the chain paths from derates alone.
     - medium
     - Insertion budgets of 350 ps and 200 ps at SS, the west column fed from the trunk node nearest ``u_part0``, port delays from the mean arrival.
     - not covered yet: the skew and flat-timing scripts come with the first routed run of both levels
   * - DR-12
     - A west column of macros leaves no room on the side edge for the 122 chain and scan pins.
     - low
     - History register files at the middle of the north edge, with 15 um of each side edge kept free.
     - ``scripts/check_floorplan.tcl`` in CI (pin sides, macro keep-outs)
   * - R2-1
     - Two partitions whose target buffers drain one cycle apart insert their credits into the return chain in the same cycle at one register, so one credit is lost and the pass never ends. Idle-stream tests pass.
     - high
     - A partition inserts its own return only into an empty slot and holds it until then, so passing returns go first. An assertion in the partition checks that no return is overwritten.
     - ``test=pass_streams`` (stream gaps of 0 to 40 cycles during a pass), assertion in ``eq_part``
   * - R2-2
     - The history is never cleared, so the first 15 outputs of a line mix in random data after reset or the last echoes of the line before, and E1 adds a product with the previous line's last sample.
     - medium
     - The tag carries a line-start flag for the first period, during which stored samples read as zero in the window, in x[n-1] and in the rewritten words. A core reset acts as a line start.
     - ``test=depth`` (first outputs of a line)
   * - R2-3
     - The weight has no clamp, so a centroid beyond the programmed ramp gives targets outside the prototypes that wrap to the opposite sign.
     - medium
     - The weight is clamped to 0 to 1024 for the computed weight and for WLOAD.
     - ``test=limits`` (centroids beyond both ends of the ramp)
   * - R2-4
     - A ``frame_strobe`` arrives while a pass is still running, with an APPLY pending. If the core loaded the new set at that strobe, the rest of the pass would step the taps with other prototypes, weights and shifts than its first channel-zones, and a second pass would start over the first.
     - medium
     - A ``frame_strobe`` during a pass starts nothing, loads nothing and sets ``STATUS.OVERRUN``. The APPLY stays pending and loads at the first strobe after the pass (interface specification, section 1.3).
     - ``test=apb``: a strobe during a load pass, with an APPLY of CTRL alone pending, sets OVERRUN, keeps APPLY_PENDING and starts nothing, and the kept APPLY loads at the next strobe after PASS_DONE. That APPLY leaves the pass settings as they were, so ``test=apply_crossing`` adds the rest: other load settings (WLOAD, SSTART, P0, P1) are applied and strobed about 9,700 cycles into a load pass of 24,615 cycles, and the taps and energy words of channel-zones written before and after that strobe (partition 0 slot 0 zone 0, partition 3 slot 9 zone 4, partition 7 slot 15 zone 7) must hold the first set's values.
   * - R2-5
     - An APB reset alone falls while APPLY's request is already crossing into the core. The register file clears the shadowed registers while the core copies them, so the core can run with part of the new set and part of the reset values, or load reset values that nobody applied.
     - high
     - The shadowed registers clear one clk_apb edge after the rest of the register file, and the core loads only while its synchronizer of the APB reset shows that reset inactive. The core therefore keeps its old set or takes the whole new one, and an APPLY never loads if ``rst_apb_n`` falls at least 8 clk_core cycles before the strobe (interface specification, section 4.2).
     - ``test=apply_crossing``: ``rst_apb_n`` falls on a clk_apb edge at 39 points from the end of the APPLY write to 60 clk_core cycles after the strobe that takes the APPLY: in each clk_apb cycle, and in each clk_core cycle from 16 before to 6 after the strobe's edge, where the strobe moves across every clk_core phase of clk_apb. The new set starts a load pass or a regular pass in turn. The stream (zones, fractions, energy terms), the pass kind and the first two channel-zones of the pass (taps, smoothed centroid, skip) must match the whole old set or the whole new set, and a later strobe must load nothing. ``test=reset_sweep`` covers the request's entry into the core: an APB reset falls in each of 80 clk_core cycles from the start of an APPLY write of CTRL alone, and the pass must not start after a cancelled APPLY.
   * - R2-6
     - A partition's cells see the top's drop to the partition's supply pins plus the partition's own drop. A sign-off that holds each level to the whole 3% per rail therefore passes a block with up to 6% at those cells.
     - medium
     - The 3% is shared as 1.5% inside a partition and 1.5% at the top (specification, section 6), and ``ir_drop_pct`` is 1.5 in the locked limits of both levels.
     - Sign-off check ``ir`` of each level, on the grids of ``flow/eq_part/pdn.tcl`` and ``flow/slough_eq/pdn.tcl``. Measured 0.64% in the partition (run r06) and 1.16% at the top (run r07), 1.80% together. Release run: figures pending.

2. Top clock structure
======================

The top's clock was rebuilt for release 1.1 to put 95% of its wire above
the leaf level on M6 and M7. The changed section of the specification was
reviewed against the requirements alone, and the findings are listed
below. Flow runs are named by their record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The branch legs in the channels have no spacing rule. Ten legs run side by side at mid height, and the trim allows 56 ps of estimated slew. Unruled trunk segments beside signal wires read 74 ps routed against under 35 ps estimated in run r10, so a leg trimmed to 56 ps would read over 60 ps routed.
     - high
     - Open at its cause. Routed in run r13 the worst clock pin read 52.9 ps at SS, so the slew holds, but the legs of one branch share a gap of about 20 M7 tracks, and their routed capacitance ranges from about 10 to 20 fF, which spreads the branches' delays. The spacing rule on the legs took twice their M7 tracks and lowered the projected share to 93.8% (run r14), so it is not kept. The ECO stage now trims the branches on the extracted parasitics (CR-4), which holds the spread within sign-off's limits; the coupling itself stays. In release 1.1 (run r18) the worst clock pin reads 52.8 ps at SS and the port registers lie within 36.8 ps of their mean. Legs that do not share a gap were not tried.
     - ``clock_check`` at every corner and mode on the routed top, stage report after routing (register groups, run r13).
   * - CR-2
     - The column's branch reads as one net of 223 um from the node above channel 0 (103 um of M6 and 120 um of M7), which would reach about 74 ps of wire delay and over 60 ps of slew, and would load the node that drives ``u_part0`` and ``u_part1``.
     - high
     - The branch has a head of its own at the node and a stage at each corner of the column's east side, so no segment is longer than 120 um, and the hub stands at the centre of the column's registers. The specification now says so.
     - Stage reports of run r13 (clock slew at every clock pin at SS and FF, register groups), ``clock_check`` on the routed top.
   * - CR-3
     - The share figure depends on which nets count. If a tap that drives clock gates counted as above the leaf level, ``clk_apb``'s 17 tap nets would add about 600 um below M6 and the share would fall to 89.7%. The short tree nets in the column would also route low.
     - medium
     - The rule follows the requirements' usual meaning (specification, section 6). A leaf net drives a register or SRAM clock pin, and every other clock net counts, so the taps that drive only clock gates count, and so do the column hub's net and the last nodes' nets to the partition pins. One walk (``flow/common/clock_nets.tcl``) serves the routing, the stage report and ``clock_check``. These nets are routed on the trunk layers, and the top's global-route stage routes the nets to the partition pins again on M6 and M7, since the router would run them with the signals. Every clock buffer stands in a gap between M7 straps.
     - ``clock_check`` trunk share on both routed levels at every corner and mode, projected share at the end of the top's global-route stage. Run r25: 95.9% in the partition and 92.9% at the top, a miss (the vertical legs of two fork and column nets and the column's shadow clock on M5).
   * - CR-4
     - The trim is calibrated on the placement estimate. Routed, the trunk read 18 to 23% under its estimate (run r11). If the branches below the last node shift the same way, the top's registers move against the partitions' fixed view by up to 50 ps at SS, and the target is the mean of all tree paths of the view, not of the partition's port registers.
     - medium
     - Fixed in the ECO stage. Run r13 confirmed the fault: routed and extracted, the span groups read 552 to 604 ps at SS and the column 541 ps, against the partitions' registers at 572 ps, where the placement estimate had them all within 20 ps. FF hold then failed by 17.6 ps on 13 endpoints after the ECO stage. The ECO stage trims the branches again on the extracted parasitics, with LVT cells of the same footprint, so the routed wires stay (specification, section 6.1). In run r15 the groups then lay between 558 and 604 ps at SS, and sign-off's port-register skew passed. The ECO stage also keeps the registers' cells, so that no tap net is routed again (run r17). In release 1.1 (run r18) the port registers lie within 36.8 ps of their mean, hold at FF reads +4.0 ps, and the worst register pair across the partition ports 26.9 ps.
     - Stage report after the ECO stage (register groups), sign-off's port-register skew and hold at FF (runs r15, r17, r18), ``hier_skew``.
   * - CR-5
     - In shift mode a chain that passed from a ``clk_apb`` register to a ``clk_core`` register would miss hold by about 420 ps, because the column's ``clk_core`` registers now hang on the full trunk.
     - medium
     - No change. The ``clk_apb`` registers form a chain of their own (``flow/slough_eq/scan_stitch.tcl``), so no chain crosses between the clocks.
     - Scan shift simulation through every chain, sign-off's ``crossings`` and shift-mode hold at FF.
   * - CR-6
     - The clock gate cell is not named, and a gate may drive 40 registers directly. A gate of small drive would exceed 60 ps of slew at SS.
     - medium
     - Every clock gate is an ICGx5, as the specification now says, and a gate with more than 40 register loads drives a tree of its own.
     - Stage reports of run r13: no clock pin over 60 ps at SS or FF with the placement estimate, ``clock_check`` on the routed top.
   * - CR-7
     - The stream controller hangs on the node above channel 2 and the column on the node above channel 0, so their paths to ``u_part4`` to ``u_part7`` share only the trunk up to the centre node. About 400 ps on each side is not common, which costs about 65 ps of setup at SS and needs about 60 ps of hold at FF.
     - low
     - No change. The same held for the taps of run r12. The paths are timed with the derates and repaired like any other.
     - Sign-off setup and hold at SS and FF in both modes.
   * - CR-8
     - The table of nets and wire does not match the stage list (trunk 1,738 um and 16 stage outputs, span branches 3,280 um, pin access about 186 um).
     - low
     - The table is taken from the global route of run r13, and pin access is counted per net as measured in run r12.
     - Stage report after global routing (run r13).


3. Hold delay cells
===================

Release 1.1 placed 7,531 hold delay cells in each partition and 2,561 at
the top (run r19). The plan for cutting them (specification, section 4.5)
was reviewed against the requirements, the kit's Liberty and release 1.1's
databases, and the findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - The kit's delay cells are weak drivers. HB4xp67 into one 5 fF SRAM pin reads about 99 ps of slew at SS against the 90 ps limit, and 46 ps at FF, so a hold pass at the fast corner alone passes it. If the global-route stage's repair, which applies the kit's dont-use list again, swaps delay cells for buffers, each pin loses about 34 ps of FF hold, as the top saw in run r10.
     - high
     - A delay cell on a macro pin or a load over 3 fF gets a BUFx2 after it (``drive_heavy_loads`` in ``flow/common/hold_repair.tcl``, at both levels). The partition's global-route stage wraps the flow's repair procedure, so that its hold pass frees the delay cells, uses the same method and adds the same buffers.
     - The joint check at the end of the partition's clock tree and global-route stages counts the delay cells over 90 ps of slew at SS and fails on one; the global-route stage's also fails on any pin over its limit (run r21: first attempt failed on 11 delay cells, up to 95.0 ps; then worst delay cell 66.4 ps at the clock tree stage and 66.5 ps at global route). Sign-off's electrical check on the routed partition (r21 passes; r20 failed on a repair buffer tree, not a delay cell). Hold cells by cell in ``make hold-census`` (r21: 1,932 HB4xp67 and 269 BUFx2).
   * - DR-19
     - A hold pass in a session of the fast corner alone guards only FF setup, not SS setup. One HB4xp67 gains 36 to 41 ps of hold at FF and costs 74 to 92 ps at SS, and a setup pass at SS afterwards can shorten FF hold where no session looks.
     - high
     - The partition's hold passes run in the flow's session of both corners, with the fast corner's late clock derate for FF hold and 6 ps of setup slack kept for the derate's effect on the launch clock. Each stage ends with a joint check of setup with the slow derates and FF hold with the fast clock derate, which fails the stage; the global-route stage repairs setup again after hold and runs up to three rounds after its last legalization.
     - The joint check of runs r20 and r21: the first clock tree attempt failed at -2.3 ps of setup and the first global-route attempt at -5.6 ps, and both stages then passed (r21: setup +5.3 and +21.2 ps, hold +11.2 and +12.0 ps). Sign-off of r21: setup +18.3 ps at SS and hold +5.8 ps at FF in both modes.
   * - DR-20
     - The top's trunk-layer share was 95.03% against 95% under the earlier leaf rule (every load a clock buffer), about 2 um of margin, and the top is routed again on new partition views. Channel 4's fork leg ran 54 um on M5, and the west column's tree nets about 160 um on M4 and M5.
     - medium
     - Not won yet. Channel 4's centre lies under an M7 strap pair, so all seven of its legs take the gap to the west. Splitting the north and south legs of channels 1 and 4 over the gaps on either side was tried in run r22: the east gap reaches past channel 4's rows, so its south stages first stood on the north strip and the clock trim failed (no cell kept the branch under 56 ps); moved into the rows, they stood partly under the strap pair, and the projected share fell to 94.95% (M5 from 91 to 263 um). The split is not kept. The top's global-route stage now projects the share from its global routes and fails under 97.5% (``flow/slough_eq/grt_share.tcl``); release 1.1 projected 97.53% and routed 95.24% before its ECO stage and 95.03% after it. The west column's tree nets are not changed.
     - ``grt_share.tcl`` at the top's global route (r22 stopped at 94.95%; r23 and r24 projected 97.53%); ``clock_check`` on the routed top in every corner and mode (r24: 95.3% under the earlier leaf rule, 21.7 um of margin, with the spine's risers on M7 and the strip nets kept on M6 by DR-22).
   * - DR-21
     - Clocking the SRAMs early lowers the partition view's shortest clock path, and the top's clock trim sets its registers at the midpoint of the view's shortest and longest paths, so the top's registers would move about 20 ps earlier at SS and 14 ps at FF, which paths from the top into the partitions lose as hold.
     - medium
     - No SRAM useful skew in release 1.2: the SRAMs stay on the register tree's leaf level, and the partition's view keeps its clock paths' shape.
     - Hold at FF of the top's paths into the partitions in sign-off and flat timing.
   * - DR-22
     - The strip trunk's nets carry the double-spacing rule and lie in one row of global routing cells. Where a tree net ran beside the spine there, the detailed router left it zigzagging between the tracks on either side, through M5 at every work unit (run r23: ``clock_trunk_mid_2_net``, 48 M5-M6 vias, 64.0 ps at SS against 60 ps; release 1.1: ``clock_trunk_node_1_1_0_net``, 44 vias). With fewer than 100 violations left, the router's guides-tiles iterations route every net of a violation again inside its guide boxes, merged where they touch, and in r23's ECO stage that moved all eleven strip nets to M4 (trunk share 77.7%).
     - high
     - The spine stands five rows north of the tree's nodes (``clock_trunk.tcl``), so that the spine's nets have a row of their own. Before the ECO stage's router and before any strip net is routed again, the strip nets' guides on the trunk layers are cut into pieces of eight global cells, so that a violation opens 4.6 um of the strip, not all of it; after the route stage's router and the ECO stage's a strip net with more than two M5-M6 vias a pin or under 98% on M6 and M7 is routed again, or the stage fails (``flow/slough_eq/trunk_reroute.tcl``).
     - The bent-net check in the route and ECO stages, seen to flag r23's routed base (``clock_trunk_mid_2_net``) and, in scratch sessions, the eleven nets that a guides-tiles iteration moved; ``clock_check`` and sign-off on the routed top.
