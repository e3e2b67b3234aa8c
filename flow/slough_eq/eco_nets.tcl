# ===========================================================================
# eco_nets.tcl : nets, pins and slews of the routed top
# ===========================================================================

# Sourced by eco.tcl in its order, at global level, so that the passes
# share the session's variables and procedures.

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] sdc_modes.tcl]

proc pin_slew {pin} {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
            set slew [expr {max($slew, $value)}]
        }
    }
    return $slew
}

proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Nets from each clock port through tree buffers and clock gates, as the
# clock checks walk them.
proc clock_nets {} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            set pending [list [[$block findBTerm [get_full_name $port]] getNet]]
            while {[llength $pending]} {
                set pending [lassign $pending net]
                dict set found $net 1
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        continue
                    }
                    set inst   [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    set output NULL
                    if {[regexp {^BUF} $master]} {
                        set output [[$inst findITerm Y] getNet]
                    } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                        set output [[$inst findITerm GCLK] getNet]
                    }
                    if {$output ne "NULL"} {
                        lappend pending $output
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

# Signal pins over a slew threshold, as {net pin slew}, on the clock
# network or on all other nets.
proc slew_misses {threshold clock} {
    set clocked [dict create]
    foreach net [clock_nets] {
        dict set clocked $net 1
    }
    set nets [expr {$clock ? [dict keys $clocked] : [[ord::get_db_block] getNets]}]
    set misses {}
    foreach net $nets {
        if {!$clock && ([dict exists $clocked $net] || [$net isSpecial])} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                continue
            }
            set slew [pin_slew [iterm_pin $iterm]]
            if {$slew > $threshold} {
                lappend misses [list $net $iterm $slew]
            }
        }
    }
    return [lsort -real -decreasing -index 2 $misses]
}

proc report_slews {label threshold clock} {
    set misses [slew_misses $threshold $clock]
    set worst ""
    if {[llength $misses]} {
        lassign [lindex $misses 0] net iterm slew
        set worst [format ", worst %.1f ps at %s" $slew [get_full_name [iterm_pin $iterm]]]
    }
    puts [format "%-6s pins over %.0f ps: %d%s" $label $threshold [llength $misses] $worst]
}

proc report_figures {title} {
    puts "== $title"
    foreach corner $::env(CORNERS) {
        puts [format "%-5s setup wns %8.1f ps  tns %10.1f ps   hold wns %8.1f ps  tns %10.1f ps" $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
    puts [format "failing endpoints: setup %d, hold %d" \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

proc report_slew_figures {} {
    global data_slew_limit clock_slew_limit
    report_slews data  $data_slew_limit  0
    report_slews clock $clock_slew_limit 1
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

proc inside {node box} {
    lassign $node x y
    expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

proc along {x y first second} {
    set a [expr {abs([lindex $first 0] - $x) + abs([lindex $first 1] - $y)}]
    set b [expr {abs([lindex $second 0] - $x) + abs([lindex $second 1] - $y)}]
    expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}
}
