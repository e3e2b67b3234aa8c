.. ===========================================================================
.. design_review.rst : review findings and the tests that cover them
.. ===========================================================================

=============================
slough-eq design review
=============================

The plan was reviewed against the requirements before design work started,
and again by a second reading of the plan. Each finding below was shown with a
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
