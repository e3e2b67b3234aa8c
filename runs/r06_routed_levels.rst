.. ===========================================================================
.. r06_routed_levels.rst : partition signed off, first routed top
.. ===========================================================================

============================================================
r06: eq_part signed off, slough_eq routed for the first time
============================================================

Commits d399405 (RTL) and bcfd2f9 (partition grid and hold margin), with
the top's scripts of the working tree that eada741 and the next commits
hold. Both levels ran from synthesis to GDS on 8 cores.

Partition
=========

The register files are 6.08 um wide, and the core grid's 5.4 um M5 pitch
left one strap of each net across them, so run r04 read 3.21% of static
drop at a history register file. A macro grid of their own now puts M5
straps at 1.08 um over them. Routing had taken 7.3 ps of the 10 ps hold
margin, which is now 20 ps. The run took 33 minutes, and the whole
sign-off run ended ``SIGNOFF PASS eq_part: 27 passed``.

The table below compares the partition's sign-off figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r06
   * - Static drop, worst rail
     - 3.21%
     - 0.64%
   * - Setup at SS
     - +5.9 ps
     - +12.6 ps
   * - Hold at FF
     - +2.7 ps
     - +16.9 ps
   * - Clock skew
     - 34.7 ps
     - 29.9 ps
   * - Register insertion at SS
     - 251 ps
     - 246.7 ps
   * - Cell area
     - 5,118 um2
     - 5,332 um2

Top
===

The register file's fields now load through a clock gate for each byte lane,
so the configuration flops have no hold path of their own, and the top
synthesized to 19,305 cells. Hold repair after the tree inserted 2,345
buffers in all, against 10,083 delay cells in run r05, and the west column
shrank from 52.848 to 41.472 um (die 888.30 x 126.90 um).

The tree builder left the top's registers 800 to 985 ps from the clock port
at SS. A chain of clock buffers ahead of every sink net
(``flow/slough_eq/clock_balance.tcl``, 1,005 buffers) delayed each one to
the latest, with a partition's pin counted at its view's insertion. After
the tree, with placement parasitics, the top's registers lay between 861.7
and 887.3 ps at SS and each partition's registers within 12 ps of their
mean. Global routing had no overflow, and detailed routing ended with no
violation.

The first whole sign-off run of the top failed these checks:

.. code-block:: text

   FAIL  structure    unread_input: 14 unread inputs ... apb_addr[0], apb_addr[1], apb_prot[0] ...
                      undriven: 9 undriven nets and pins ... hold10570.A ...
                      drivers: 9 nets with drivers that can fight ... scan_apb_in, scan_in[0] ...
   FAIL  electrical   slew/func/SS: 28 pins over; worst wire7869/A 0.3063 ns (at most 0.09)
   FAIL  slack        hold/func/SS: -0.080434 ns, frame_strobe to u_update/frame_q$_SDFF_PN0_/D
                      hold/shift/FF: -0.052017 ns ... 64 of 6970 endpoints miss
   FAIL  clocks       port_skew/func/SS/clk_core: 0.056944 ns (at most 0.05),
                      u_stream_io/out_data[48]$_SDFF_PN0_/CLK at 1.001, mean 0.9443
   FAIL  constrained  port_hold: ... scan_apb_in
   FAIL  sdc          input_delay/func: scan_apb_in: no [[timing.port]] gives input_ns ...
   FAIL  equiv        macros: 64 of 1272 macro inputs differ ... u_part7/scan_in[0] ...
   FAIL  rtl          macros: 64 of 1272 macro inputs differ from the RTL ...
   FAIL  ir           drop/VDD: 3.1863 % (at most 1.5), 22.3 mV at u_part4 (516.48, 60.297)

Causes and fixes, all in run r07:

- The scan port buffers left the port's name on the core-side net, so the
  written netlist showed a buffer driving each scan input port and nine
  hold buffers with open inputs. ``scan_stitch.tcl`` now keeps the port's
  net on the port.
- The tree builder and the repair placed branch and long-wire buffers in
  the 6 um channels halfway up the die and joined them across a
  partition, where the top has only M7, which runs north-south. The router
  took those nets round through a strip: 188 ps of clock slew and 306 ps
  of data slew. Clock buffers in the partitions' band now move to the
  north strip (``clock_strip.tcl``) before the sink nets are levelled.
- The functional SI exception also cut the hold check of the port
  scan_apb_in. It now starts at the clk_apb registers only. The scan ports
  got port budgets in the sign-off configuration, and the unused APB inputs
  an ``[[allow]]`` with their reason.
- Each partition draws about 74 mA through the top's M7 straps over it,
  which stood at a 10.8 um pitch under M8 and M9 at 21.6 um. M7 now stands
  at 2.7 um and M8 and M9 at 10.8 um.
- equiv and rtl compare the partitions' scan_in pins, which the RTL ties
  to 0 and the stitch joins to the top's chains. ``[[inserted]]`` takes top
  ports only, so this stays open as a fault of the check (signoff/pending).

Not run for the top: the own checks, flat timing and the scan shift
simulation on the routed top.
