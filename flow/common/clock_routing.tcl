# ===========================================================================
# clock_routing.tcl : trunk layers and spacing rule for clock nets
# ===========================================================================

# The global router keeps nets above the leaf level on the clock layers and
# routes leaf nets with the signals.
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(EQ_TRUNK_LAYERS)

# ---------------------------------------------------------------------------
# Nets above the leaf level
# ---------------------------------------------------------------------------

# Walk from each clock port through tree buffers and clock gates. A net
# whose loads are all tree buffers lies above the leaf level.
set block [ord::get_db_block]
set trunk_nets {}
set leaf_count 0

foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set term [$block findBTerm [get_full_name $port]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            utl::error FLW 980 "clock_routing: clock [get_name $clock] has no port net"
        }
        set pending [list [$term getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            set only_buffers 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^BUF} $master]} {
                    set output [[$inst findITerm Y] getNet]
                } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    set only_buffers 0
                    set output [[$inst findITerm GCLK] getNet]
                } else {
                    set only_buffers 0
                    continue
                }
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
            if {$only_buffers} {
                lappend trunk_nets $net
            } else {
                incr leaf_count
            }
        }
    }
}

if {[llength $trunk_nets] == 0} {
    utl::error FLW 981 "clock_routing: no clock net above the leaf level"
}

# ---------------------------------------------------------------------------
# Spacing rule
# ---------------------------------------------------------------------------

# Double spacing on every routing layer. The width tables of M5 and M6
# allow no double width, so the width stays at the minimum.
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

utl::info FLW 982 "clock_routing: [llength $trunk_nets] nets above the leaf level on $::env(EQ_TRUNK_LAYERS) with double spacing, $leaf_count leaf nets"
