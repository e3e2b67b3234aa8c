.. ===========================================================================
.. r28p_part_delay_chains.rst : partition delay chains cut back
.. ===========================================================================

==========================================
r28p-1: partition delay chains cut back
==========================================

Run r28p-1 rebuilds the partition from its clock tree stage to GDS, its
views and its clock check, on 8 cores (6 for the views and the clock
check), in a build folder that starts from a
copy of run r27's partition (placed database bit for bit, stages kept by
content hash). The only change is commit 5f6e3ac, which cuts back the tree
builder's delay chains (``flow/common/delay_chains.tcl``). The top was not
rebuilt.

Cause
=====

The tree under ``clk_core_root`` has three kinds of subtree: the clk_pipe
tree (2,884 registers behind ``u_pipe_gate``, four buffer levels), the eight
pair trees of ``u_interp`` (30 registers each, two levels) and the ungated
tree (390 registers). The tree builder balances them to the clk_pipe tree
with chains of BUFx24 delay buffers, about 24 ps each at SS:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk_core
   [INFO CTS-0036]  inserted 15 delay buffers

In run r27 five buffers stood ahead of the ungated tree
(``delaybuf_10`` to ``delaybuf_14``), five ahead of the six pair gates on
``clkbuf_1_0__f_clk_core_root``, four ahead of the gates of pairs 3 and 7,
and one more ahead of pair 7 alone. Each chain overshot by about one
buffer, so every chained group arrived after the clk_pipe registers that it
was balanced to. The macro clock pins hang on the ungated tree below its
chain, through the branch buffer (42 ps to the macro buffers) and a macro
buffer that drives two pins of about 25 fF (58 ps to the pin), so they
arrived latest of all. The
routed figures at SS with the partition's sign-off constraints are given
below.

.. list-table::
   :header-rows: 1

   * - Group at SS (routed)
     - Registers
     - r27 mean
     - r27 latest
   * - clk_pipe (no chain)
     - 2,884
     - 275.9 ps
     - 288.9 ps
   * - ungated (five buffers)
     - 390
     - 293.0 ps
     - 306.1 ps (``in_valid_q``)
   * - pairs 0 to 2 and 4 to 6 (five buffers)
     - 180
     - 299.7 to 303.5 ps
     - 304.8 ps (``gen_pair[6].value``)
   * - pair 7 (five buffers)
     - 30
     - 303.3 ps
     - 304.1 ps
   * - pair 3 (four buffers)
     - 30
     - 285.3 ps
     - 286.6 ps
   * - macro clock pins
     - 12
     - 306.1 ps
     - 312.5 ps (``u_history`` bank 1 ``wclk``)

The late ungated tree also set the partition's worst setup path, from
``cmd_data_q[7]`` (293.4 ps) to ``cmd_out[7]`` (+2.955 ps), whose output
delay counts from a clk_pipe register, and the late macro clocks set its
worst hold, into the tap bank's ``we_in`` at FF (+1.36 ps).

Change
======

After the tree builder, the clock tree stage now times the tree on the
placement estimate and cuts chains by whole buffers, the latest chain
first, while the registers below the chain still arrive on average after
the registers that no chain delays. Nested chains are counted with every
chain above them. In r28p-1 it removed three buffers:

.. code-block:: text

   [INFO FLW-1146] delay_chains: u_interp/gen_pair\[7\].u_gate/delaybuf_0_clk_core removed, its registers 13.7 ps after the unchained mean of 302.3 ps
   [INFO FLW-1146] delay_chains: delaybuf_9_clk_core removed, its registers 11.3 ps after the unchained mean of 302.3 ps
   [INFO FLW-1146] delay_chains: delaybuf_14_clk_core removed, its registers 5.4 ps after the unchained mean of 302.3 ps
   [INFO FLW-1147] delay_chains: 3 delay buffers removed

The chain ahead of pairs 3 and 7 was kept, since its registers then
arrived before the unchained mean on the estimate.

Results
=======

The figures below are from the routed databases, at SS for arrivals and
setup, at FF for hold. Arrivals are late derated values with the
partition's sign-off constraints (``constraints/eq_part.func.sdc``). The
midpoint figure is each clock pin's midway arrival less that of
``clock_root_clk_core/A``, as the hierarchy check takes it, but with the
partition's own constraints and port driver instead of the top's tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - r27
     - r28p-1
   * - Latest clock pin at SS
     - 312.5 ps (``u_history`` bank 1 ``wclk``)
     - 289.8 ps (``u_history`` bank 1 ``wclk``)
   * - Mean and earliest clock pin at SS
     - 279.5 ps, 266.5 ps
     - 275.9 ps, 263.2 ps
   * - Ungated registers, mean and latest
     - 293.0 ps, 306.1 ps
     - 270.7 ps, 282.8 ps
   * - Pair registers, group means
     - 285.3 to 303.5 ps
     - 277.0 to 286.3 ps
   * - clk_pipe registers, mean and latest
     - 275.9 ps, 288.9 ps
     - 276.2 ps, 289.0 ps
   * - Midpoint from the clock root, worst and mean
     - 283.8 ps, 250.5 ps
     - 262.9 ps, 247.2 ps
   * - Clock tree stage joint check: setup, hold, hold cells
     - +7.0 ps, +11.7 ps, 1,913
     - +22.7 ps, +10.8 ps, 1,629
   * - Global-route stage joint check: setup, hold, hold cells
     - +4.7 ps, +3.7 ps, 2,061
     - +10.6 ps, +12.0 ps, 1,806
   * - Sign-off setup at SS, func (worst path)
     - +2.955 ps (``cmd_data_q[7]`` to ``cmd_out[7]``)
     - +6.3 ps (``ret_in[40]`` to ``ret_data_q[40]``)
   * - Sign-off hold at FF, func and shift (worst path)
     - +1.36 ps (``step_zone[0]`` to a tap bank's ``we_in``)
     - +5.2 ps (``target_word[0]`` to ``gen_pair[4].value[2]/SI``)
   * - Sign-off setup at SS, shift
     - +2,653 ps
     - +2,656 ps
   * - Worst clock pin slew at SS, trunk-layer share
     - 60.0 ps, 95.9% (58 nets)
     - 60.0 ps, 95.5% (55 nets)
   * - Design area (cells and macros)
     - 7,038 um2
     - 7,012 um2

The worst setup path is now an input path into the ungated tree, whose
capture clock moved about 22 ps earlier. The latest clock pins are still
the history register files, now 0.8 ps after the latest clk_pipe register.
The clock pin at 60.0 ps is the output of the macro buffer of ``u_history``
bank 1, as in r27.

The partition's sign-off (``signoff run signoff/eq_part.toml``, four jobs)
ended as below:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  record       17 of 17 items passed
   figures: cell_area_um2=4936.7 wire_length_um=1.7503e+05 power_mw=51.916 setup_slack_ns=0.00629 hold_slack_ns=0.005177
   SIGNOFF PASS eq_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Against r27 the cell area fell from 4,962.8 to 4,936.7 um2, the wire from
175,150 to 175,030 um and the power from 51.976 to 51.916 mW.

r28p-2: the partition inside run r27's top
==========================================

The hierarchy check was then run on the r28p-1 partition inside run r27's
routed top, after that top's ECO stage of commit db3cd82 (flat timing at SS
in func with both levels' extracted parasitics, ``scripts/flat_timing.tcl``
and ``scripts/hier_skew.tcl``). The same top with r27's partition was timed
beside it. The top was balanced to r27's partition views, so the figures
for r28p-1 are estimates until a top is built on its views.

.. code-block:: text

   partition      pin    regs mean     regs max
   u_part0     326.7        237.4        253.1
   u_part7     321.7        236.6        252.3
   hier_skew: PASS

.. list-table::
   :header-rows: 1

   * - Partition in r27's top
     - Insertion inside the partitions, max
     - Means
     - Worst pair across ports
     - hier_skew
   * - r27
     - 273.0 to 273.9 ps
     - 239.8 to 240.7 ps
     - within 100 ps
     - FAIL (8 partitions over 270 ps)
   * - r28p-1
     - 252.2 to 253.1 ps
     - 236.5 to 237.4 ps
     - -58.9 ps (top to partition)
     - PASS

Flat timing at SS in func passed with both partitions (setup +7.7 ps).

What was not run
================

No top was built on the r28p-1 partition. The partition's sign-off ran in
a work tree without the locked limits beside it, so its lock check was not
applicable. The other own checks (``make own-checks``) were not run.
