# ===========================================================================
# delay_chains.tcl : balancing chains cut back to the unchained registers
# ===========================================================================

# The tree builder balances the subtrees of a clock with chains of delay
# buffers (delaybuf_*), sized from its own buffer characterization rather
# than from the timed tree, and a chain can overshoot by a buffer. A chained
# group then lands after the subtree that it was balanced to. In run r27 at
# SS the ungated registers arrived at 293.0 ps mean and seven of the eight
# pair groups at 300 to 304 ps, against 275.9 ps for the clk_pipe registers
# that no chain delays, and the macros, which hang on the ungated tree, at
# up to 312.5 ps. Each chain, the latest first, therefore loses its last
# buffer while the registers below it still arrive, on average, after the
# unchained registers.

# Register clock pins by the chains above them, and the buffers of each
# chain from the top. A chain is a run of delay buffers in which each one
# drives the next alone, and it is named by its first buffer.
proc chained_registers {} {
    set block     [ord::get_db_block]
    set registers [dict create]
    set chains    [dict create]
    set pending   {}
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            lappend pending [list [[$block findBTerm [get_full_name $port]] getNet] {} ""]
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net above chain
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [regexp {^(SDF|DFF)} $master]} {
                dict lappend registers $above [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                continue
            }
            if {[regexp {^BUF} $master]} {
                set output [[$inst findITerm Y] getNet]
            } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            } else {
                continue
            }
            if {$output eq "NULL"} {
                continue
            }
            if {![regexp {(^|/)delaybuf_} [$inst getName]]} {
                lappend pending [list $output $above ""]
            } elseif {$chain ne "" && [llength $loads] == 1} {
                dict lappend chains $chain $inst
                lappend pending [list $output $above $chain]
            } else {
                set name [$inst getName]
                dict set chains $name [list $inst]
                lappend pending [list $output [concat $above [list $name]] $name]
            }
        }
    }
    return [list $registers $chains]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# ---------------------------------------------------------------------------
# Latest chain first, one buffer at a time
# ---------------------------------------------------------------------------

set removed 0
while {1} {
    estimate_parasitics -placement
    lassign [chained_registers] registers chains
    if {![dict exists $registers {}]} {
        utl::info FLW 1145 "delay_chains: every register lies behind a delay chain, none is cut"
        break
    }
    set reference [mean_arrival [dict get $registers {}]]

    set latest ""
    set latest_excess 0.0
    dict for {name buffers} $chains {
        set pins {}
        dict for {above group} $registers {
            if {$name in $above} {
                lappend pins {*}$group
            }
        }
        if {![llength $pins]} {
            continue
        }
        set excess [expr {[mean_arrival $pins] - $reference}]
        if {$excess > $latest_excess} {
            set latest        $name
            set latest_excess $excess
        }
    }
    if {$latest eq ""} {
        break
    }

    set buffer [lindex [dict get $chains $latest] end]
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set moved  {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend moved $iterm
        }
    }
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $input
    }
    utl::info FLW 1146 [format "delay_chains: %s removed, its registers %.1f ps after the unchained mean of %.1f ps" \
        [$buffer getName] $latest_excess $reference]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
}
utl::info FLW 1147 "delay_chains: $removed delay buffers removed"
