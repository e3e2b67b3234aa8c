# ===========================================================================
# grt_before.tcl : clock layers and routing capacity of the top
# ===========================================================================

source $::env(EQ_COMMON_DIR)/clock_routing.tcl

# The west column holds the register file and its 10,000 hold cells. At
# the platform's 0.25 capacity reduction, global routing left about 1,900
# overflow there after 30 rounds. The strips and channels are sparse.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(EQ_GRT_ADJUSTMENT)

# ---------------------------------------------------------------------------
# Spacing rule off
# ---------------------------------------------------------------------------

# With the double-spacing rule, each drop from the trunk to a partition
# clock pin took 200 tracks of one global cell at the north edge of the
# partitions, and the router dropped the rule one net at a time, each
# with another 30 rounds. The top's clock nets keep the default rule.
set block [ord::get_db_block]
set plain 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr plain
    }
}
utl::info FLW 1130 "grt_before: $plain clock nets on the default rule"
