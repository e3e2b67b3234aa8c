# ===========================================================================
# grt_before.tcl : clock layers and routing capacity of the top
# ===========================================================================

source $::env(EQ_COMMON_DIR)/clock_routing.tcl

# The west column holds the register file and its 10,000 hold cells. At
# the platform's 0.25 capacity reduction, global routing left about 1,900
# overflow there after 30 rounds. The strips and channels are sparse.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(EQ_GRT_ADJUSTMENT)

# ---------------------------------------------------------------------------
# Spacing rule on the strip trunk only
# ---------------------------------------------------------------------------

# With the double-spacing rule, each drop from the trunk to a partition
# clock pin took 200 tracks of one global cell at the north edge of the
# partitions, and the router dropped the rule one net at a time, each
# with another 30 rounds. The trunk's segments along the north strip keep
# the rule: at the default spacing, the three of them with signal wires
# beside them read 10 to 12 fF of coupling on 8 to 9 fF to ground, and up
# to 74 ps of slew at SS, against 60 ps (run r10).
set block [ord::get_db_block]
set plain 0
set spaced 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    if {[regexp {^(clk_core_root|clock_trunk_(spine|node_0|mid|node_1|feed_column)_.*)$} [$net getName]]} {
        incr spaced
    } else {
        $net setNonDefaultRule NULL
        incr plain
    }
}
if {$spaced == 0} {
    utl::error FLW 1129 "grt_before: no strip trunk net carries the spacing rule"
}
utl::info FLW 1128 "grt_before: $spaced strip trunk nets keep the spacing rule, $plain clock nets on the default rule"

# The global-route stage's last hook (grt_share.tcl) projects the trunk
# share of these nets.
set ::trunk_net_names [lmap net $trunk_nets {$net getName}]
