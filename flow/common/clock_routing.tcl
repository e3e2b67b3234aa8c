# ===========================================================================
# clock_routing.tcl : trunk layers and spacing rule for clock nets
# ===========================================================================

source [file join [file dirname [info script]] clock_nets.tcl]

# The global router keeps nets above the leaf level on the clock layers and
# routes leaf nets with the signals.
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(EQ_TRUNK_LAYERS)

# ---------------------------------------------------------------------------
# Nets above the leaf level
# ---------------------------------------------------------------------------

set levels     [clock_net_levels clock_routing]
set trunk_nets [dict get $levels trunk]

# ---------------------------------------------------------------------------
# Spacing rule
# ---------------------------------------------------------------------------

# Double spacing on every routing layer. The width tables of M5 and M6
# allow no double width, so the width stays at the minimum.
set block     [ord::get_db_block]
set tech      [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
    set rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
            continue
        }
        set layer_rule [odb::dbTechLayerRule_create $rule $layer]
        $layer_rule setWidth   [$layer getWidth]
        $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
    }
}
foreach net $trunk_nets {
    $net setNonDefaultRule $rule
}

utl::info FLW 982 "clock_routing: [llength $trunk_nets] nets above the leaf level on $::env(EQ_TRUNK_LAYERS) with double spacing,\
    [llength [dict get $levels leaf]] leaf nets"
