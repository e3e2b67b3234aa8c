.. ===========================================================================
.. r01_eq_part_first_place.rst : first placement of the partition
.. ===========================================================================

==========================================
r01: first synthesis and placement of eq_part
==========================================

The first full-size synthesis of ``eq_part`` (RTL of the afternoon before
commit fe0ec5c, which changed little in the partition afterwards) gave 34,869
cells against the planned 25,000, with 6,004 um2 including the eight macros.
The count is 1.39 times the plan, within the ceiling of 50,000, and the
specification's size table was corrected to the synthesized figure.

Placement at 53% missed setup by 40.5 ps with a TNS of -17.4 ns:

.. code-block:: text

   tns max -17384.98
   wns max -40.50
   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_mac/tree_sum[0]$_DFF_P_
   Startpoint: u_interp/bank_wr_data[92]$_DFFE_PP_
   Endpoint: u_interp/u_odd_bank/gen_bank[1].u_macro

The worst paths started at ``scan_en``, which the flow's SDC treated as a data
input with the 650 ps boundary budget, so every scan mux select carried it
into the register's setup window. ``scan_en`` is static in functional
operation and sign-off holds it by case analysis in each mode. The next run
gave the flow its own SDC (``flow/eq_part/flow.sdc``) that leaves
``test_mode`` and ``scan_en`` free with no outside budget, so the enable net
is buffered and shift paths still get hold repair. The tap-bank write data
path was left to placement buffering.

The same round moved synthesis to ABC's area script with the kit's adder map
left empty (the map turns every adder into a ripple chain of full-adder
cells, about 45 ps a bit at SS), put a buffer at each scan port (116 ps of
slew before), and connected repeaters to the supplies after each placement
step.

Not checked in this run: clock tree, routing, hold at FF.
