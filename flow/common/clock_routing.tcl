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

# The global router takes a net for a leaf net when any load is a register
# clock in Liberty, and a partition's view marks its clock pin so. Such a
# net is routed again on the clock layers once the stage's own global
# routing is done (route_on_clock_layers).
set ::clock_layer_nets {}
foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [register_clock_pin $iterm]} {
            lappend ::clock_layer_nets [$net getName]
            break
        }
    }
}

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

utl::info FLW 982 "clock_routing: [llength $trunk_nets] nets above the leaf level on $::env(EQ_TRUNK_LAYERS) with double spacing\
    ([llength $::clock_layer_nets] of them to route again), [llength [dict get $levels leaf]] leaf nets"

# ---------------------------------------------------------------------------
# Nets the router took for leaf nets
# ---------------------------------------------------------------------------

# The signal range is narrowed to the clock layers for two incremental
# rounds, in which only these nets are dirty. The incremental router skips
# a net whose pins stay where they were, and with one load taken off it
# kept the old route and joined that load back on M4. The first round
# therefore takes every load off, and the second puts them back, which
# routes each net anew. A net with no guide on the clock layers afterwards
# fails the stage. Returns the number of nets routed again.
proc route_on_clock_layers {caller} {
    if {[llength $::clock_layer_nets] == 0} {
        return 0
    }
    set block [ord::get_db_block]
    set nets  {}
    set held  {}
    foreach name $::clock_layer_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 985 "$caller: clock net $name is gone"
        }
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend held $iterm $net
            }
        }
    }

    set_routing_layers -signal $::env(EQ_TRUNK_LAYERS) -clock $::env(EQ_TRUNK_LAYERS)
    global_route -start_incremental
    foreach {load net} $held {
        $load disconnectDbNet
    }
    global_route -end_incremental
    global_route -start_incremental
    foreach {load net} $held {
        $load connect $net
    }
    global_route -end_incremental
    set_routing_layers \
        -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock  $::env(EQ_TRUNK_LAYERS)

    # A guide box of one global cell marks a via or a pin's access.
    set grid_x  [[$block getGCellGrid] getGridX]
    set cell    [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set dbu     [$block getDbUnitsPerMicron]
    set layers  [split $::env(EQ_TRUNK_LAYERS) -]
    set missing {}
    foreach net $nets {
        set trunk 0
        set other 0
        foreach guide [$net getGuides] {
            set box    [$guide getBox]
            set length [expr {max(0, max([$box dx], [$box dy]) - $cell)}]
            if {[[$guide getLayer] getName] in $layers} {
                incr trunk $length
            } else {
                incr other $length
            }
        }
        utl::info FLW 986 [format "%s: %-32s %7.1f um on %s, %5.1f um on other layers" $caller [$net getName] \
            [expr {$trunk / double($dbu)}] $::env(EQ_TRUNK_LAYERS) [expr {$other / double($dbu)}]]
        if {$trunk == 0} {
            lappend missing [$net getName]
        }
    }
    if {[llength $missing] > 0} {
        utl::error FLW 987 "$caller: no global route on $::env(EQ_TRUNK_LAYERS) for $missing"
    }
    return [llength $nets]
}
