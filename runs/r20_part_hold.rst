.. ===========================================================================
.. r20_part_hold.rst : partition with delay-cell hold repair
.. ===========================================================================

==================================================
r20 and r21: partition with delay-cell hold repair
==================================================

Runs r20 and r21 rebuild the partition from its clock tree stage with the
hold method of specification section 4.5 (``flow/common/hold_repair.tcl``):
the kit's delay cells freed for the hold passes, the fast corner's late
clock derate during them, a 12 ps margin, a BUFx2 after each delay cell on
a macro pin, a load over 3 fF or an output slew over the target, and a
joint check of setup and hold at the end of each stage. The placed
database is release 1.1's, bit for bit (``3_3_place_gp`` bbddc1b0,
``3_5_place_dp`` 00c7892a). Both ran on 8 cores in the development build.

Run r20
=======

Run r20 routed commit 53cd805. The attempts before it failed their joint
check, and each led to a change that 53cd805 holds:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Stage
     - Joint check
     - Change that followed
   * - 1
     - clock tree
     - setup -2.3 ps at SS, hold +11.2 ps at FF
     - setup pass on the legal placement after the hold pass; 6 ps of setup kept during the hold pass
   * - 2
     - global route
     - setup -5.6 ps at SS (port register ``in_first_q``), hold +12.0 ps
     - setup pass after the hold pass, and up to three repair rounds after the stage's last legalization
   * - 3
     - global route
     - setup +21.2 ps, hold +12.0 ps, 2,141 hold cells and 44 buffers after them, no overflow
     - routed

Routed, the partition placed 40,832 standard cells (46,138 in release
1.1), 5,000.6 um2 of cell area (5,331.8). The whole ``signoff run`` (own
``--out``, four jobs) ended ``SIGNOFF FAIL eq_part: 27 passed; failed:
electrical, record``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst u_energy/u_ram/place5572/A 0.1049 ns (at most 0.09),
              u_energy/u_ram/place5574/Y 0.1046 ns (at most 0.09)
   FAIL  record       15 of 17 items passed
         fail cell_area_um2: 5000.6, recorded as 5331.8
         fail wire_length_um: 1.7803e+05, recorded as 1.8841e+05
   figures: power_mw=51.952 setup_slack_ns=0.020918 hold_slack_ns=0.006914

Setup at SS was +20.9 ps and hold at FF +6.9 ps in both modes; DRC, LVS,
IR drop, power, the bench and the mutants passed. The record check fails
because the figures moved from those of release 1.1 in runs/signoff.csv,
as intended.

The slew miss is a fan-out tree of the register file's write mask in
``u_energy``: one BUFx10 drove 15 pins (14 SRAM pins of 5 fF, 73 fF in
all), which read 104.9 ps of slew at SS once routed. The global-route
stage's setup pass had taken two buffers out of a tree before the
stage's last slew repair could see it. ``grt_check.tcl`` now repairs slew
and capacitance once more at the end of the stage, and its rounds and the
joint check count every pin over its slew limit.

Hold cells by end point (``make hold-census`` on r20's extraction):

.. list-table::
   :header-rows: 1

   * - End point
     - Release 1.1 (r18)
     - r20
   * - Scan inputs
     - 4,782 on 2,979
     - 1,114 on 1,069
   * - SRAM inputs
     - 1,367 on 342
     - 511 on 294
   * - Register inputs
     - 1,146 on 380
     - 295 on 201
   * - On no worst hold path
     - 236
     - 265
   * - All hold cells
     - 7,531 (7,501 BUFx2)
     - 2,185 (1,915 HB4xp67, 270 buffers)

Run r21
=======

Run r21 is commit 66cfdf9 (flow) on the same placed database: the
global-route stage repairs slew once more at its end, and the buffers
after the delay cells are checked again after the clock tree stage's last
setup pass. One earlier attempt of its clock tree stage failed the joint
check on 11 delay cells over 90 ps of slew at SS (up to 95.0 ps), whose
loads that setup pass had changed; 66cfdf9 mends it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Hold cells, buffers after them
     - Pins over the slew limit
   * - clock tree (placement estimate)
     - +5.3 ps
     - +11.2 ps
     - 1,961, 59
     - 17 (data nets; worst delay cell 66.4 ps)
   * - global route (its estimate)
     - +21.2 ps
     - +12.0 ps
     - 2,137, 66
     - 0
   * - sign-off (extracted)
     - +18.3 ps
     - +5.8 ps
     - 2,137, 66
     - 0

``signoff run signoff/eq_part.toml --record`` (own ``--out``, four jobs):
``SIGNOFF PASS eq_part: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. It wrote the partition's figures to
runs/signoff.csv: cell area 5,003.0 um2, wire 178,017 um, power 51.95 mW,
setup +18.3 ps, hold +5.8 ps. The own checks on r21: clock pins at most
59.8 ps at SS (the SRAM clock buffer, as in release 1.1), 96.6% of the
wire above the leaf level on M5 and M6, SLVT 19.1%, 40,847 standard cells.
From the global-route estimate to sign-off's extraction the hold slack at
FF fell by at most 8.5 ps on the end points within 24 ps (``make
hold-margin``), inside the 12 ps margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r18)
     - r21
   * - Hold delay cells (with the buffers after them)
     - 7,531
     - 2,203
   * - Standard cells
     - 46,138
     - 40,847
   * - Standard-cell area
     - 5,331.8 um2
     - 5,003.0 um2
   * - Power at the workload (sign-off)
     - 52.11 mW
     - 51.95 mW
   * - Setup at SS, hold at FF (sign-off)
     - +12.6 ps, +16.9 ps
     - +18.3 ps, +5.8 ps
   * - SLVT share
     - 16.9%
     - 19.1%
   * - IR drop
     - 0.64%
     - 0.64%

runs/eq_part_final_r21.png is run r21's routed partition, written by
``flow/common/image.tcl`` at its final stage and reduced as the other
pictures in this folder (``convert -resize 420x -colors 32``).
