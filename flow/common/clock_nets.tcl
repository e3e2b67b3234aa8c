# ===========================================================================
# clock_nets.tcl : clock nets above and at the leaf level
# ===========================================================================

# A leaf net drives a register or SRAM clock pin. Every other clock net
# lies above the leaf level, including a net that drives only clock gates
# or a partition's clock pin, because the registers below that pin hang on
# the partition's own tree.

# ---------------------------------------------------------------------------
# Load pins
# ---------------------------------------------------------------------------

# Register clock pin by Liberty, one answer a master pin.
proc register_clock_pin {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists ::register_clock_pins($key)]} {
        set found 0
        foreach lib_pin [get_lib_pins -quiet */$key] {
            if {[get_property $lib_pin is_register_clock]} {
                set found 1
            }
        }
        set ::register_clock_pins($key) $found
    }
    return $::register_clock_pins($key)
}

# A partition's timing view marks its clock pin as a register clock, so a
# block counts only when it is an SRAM.
proc sink_clock_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && ![regexp {^fake(ram|regfile)} [$master getName]]} {
        return 0
    }
    return [register_clock_pin $iterm]
}

# ---------------------------------------------------------------------------
# Clock network walk
# ---------------------------------------------------------------------------

# From each clock port through clock buffers and clock gates. Returns a
# dict of the nets above the leaf level (trunk), the leaf nets (leaf) and
# the names of every port and instance pin on them (pins).
proc clock_net_levels {caller} {
    set block [ord::get_db_block]
    set trunk {}
    set leaf  {}
    set pins  {}
    set seen  [dict create]
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            set term [$block findBTerm [get_full_name $port]]
            if {$term eq "NULL" || [$term getNet] eq "NULL"} {
                utl::error FLW 980 "$caller: clock [get_name $clock] has no port net"
            }
            lappend pins [get_full_name $port]
            set pending [list [$term getNet]]
            while {[llength $pending]} {
                set pending [lassign $pending net]
                if {[dict exists $seen $net]} {
                    continue
                }
                dict set seen $net 1
                set sink 0
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                    if {[$iterm isOutputSignal]} {
                        continue
                    }
                    if {[sink_clock_pin $iterm]} {
                        set sink 1
                        continue
                    }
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
                if {$sink} {
                    lappend leaf $net
                } else {
                    lappend trunk $net
                }
            }
        }
    }
    if {[llength $trunk] == 0} {
        utl::error FLW 981 "$caller: no clock net above the leaf level"
    }
    return [dict create trunk $trunk leaf $leaf pins [lsort -unique $pins]]
}
