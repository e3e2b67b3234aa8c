.. ===========================================================================
.. r29_release.rst : release build of 9bb0441, one column tap out of place
.. ===========================================================================

=====================================================================
r29: release build of 9bb0441, with one column tap 95 um from its group
=====================================================================

Run r29 is a release build of commit 9bb0441 (the core-reset event repair
on top of the fixes of commits 17f8637, db3cd82, 1e906b9, 2bae645 and
ccab655): a fresh clone with an empty ``build/`` folder, ``make signoff``
and then ``make handoff`` on 8 cores, with no commit pulled during the
run. It started at 00:52 and ended at 03:16.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Partition, synthesis to views and clock check
     - 00:52 to 01:30; clock check passes at every corner and mode (worst clock pin 60.0 ps at SS, share 95.5%)
   * - Partition sign-off
     - ``SIGNOFF PASS eq_part: 29 passed``; setup +6.3 ps, hold +5.2 ps, 4,936.7 um2 cells, 51.92 mW (estimate: SRAM power from typical views)
   * - Top, synthesis to the routed base
     - 01:31 to 02:14; 78 global-route runs of clock nets moved onto M6-M7, 60 of them into gaps between straps; no net above the leaf level bent after detailed routing
   * - Top ECO stage
     - 02:14 to 02:35; 49 hold cells, 3 buffers on long nets, detailed route ending on 0 violations
   * - Top sign-off
     - ``SIGNOFF FAIL slough_eq (not signed off): 28 passed; failed: clocks, electrical``; setup +12.1 ps, hold +2.2 ps, 420.16 mW (estimate)
   * - Own checks
     - 21 of 27 pass; the six top clock checks fail on clock pin slew, and the trunk share is 97.7%
   * - Hand-off
     - ``manifest: 131 files, commit 9bb044170b30``

Sign-off's clocks and electrical checks failed on the same 38 pins: the
clock pins of ``u_update``'s ``ret_word`` and ``cmd_out`` registers read
196.0 ps of slew at SS, 201.2 ps at TT and 212.4 ps at FF, against 60 ps.
No other clock pin was over the limit. All other checks passed, among them
slack, levels, record, drc and lvs, and every own check besides the top's
clock check:

.. code-block:: text

   flat_timing   SS func setup +12.1 hold +26.4   SS shift setup +97.6 hold +15.7
                 TT func setup +162.5 hold +19.6  TT shift setup +504.1 hold +10.7
                 FF func setup +208.8 hold +5.7   FF shift setup +633.1 hold +2.2
   hier_skew     PASS; insertion inside the partitions, registers' max 252.3 to 252.9 ps (means 236.6 to 237.2 ps)
   clock_check   clock pins 3651, worst 196.0 ps at u_update/ret_word[14]/CLK; on M6-M7 97.7%

Cause. The 38 registers stand in the west column at y 13.2 to 25.7 um and
form one tap group, which ``clock_branches.tcl`` placed at y 119.9 um, 95 um
above them (probe of the clock tree database; every other tap stands
within 2.1 um of its group's centre). A tap stands in the M7 gap nearest
its group's centre, on the row next above that centre on which it fits.
Next to that group the rows of the nearest gap stop short of the tap's
width, and the first row above that fits was in the north strip. No
earlier build showed such a pin (r26 and r28r-2 read 66.1 and 58.4 ps at
other pins); where the group stood in those builds was not traced. The
clock tree stage's report already showed the pins at 212 ps, as an
estimate from placement, and no stage stops on it.

Mend (commit e4624f9). A tap or a clock gate tries the ten gaps nearest its
group's centre in turn and takes the first with a row within 3 um of the
centre, or the stage stops with FLW-1134. Run on r29's placed top (r29c, a
development checkout, clock tree stage on 8 cores), the tap stands 2.4 um
from its group's centre. Of the 310 clock buffers and gates, 267 stand where
they stood in r29. The column's five tree buffers, which stand at the
centre of their taps, moved with the tap by 4.1 to 16.2 um; the other
moves, of up to 5.1 um, are taps and gates whose nearest gap had no row at
their group's centre, or cells that legalizing moved around them. The stage report reads 2 clock pins over 60 ps (60.6 ps
worst, at a trunk buffer, an estimate from placement) against 40 in r29.

Release run r30 builds commit e4624f9 the same way.
