# ===========================================================================
# eco_skew.tcl : slack and skew procedures of the timing passes
# ===========================================================================

# Not sourced by the build. The ECO stage (eco.tcl) sourced this file up to
# commit 4801205, release 1.4, for its timing passes (eco_timing.tcl), which
# ran only with EQ_ECO_TIMING=1 and were left out from run r16 on. The
# procedures user_time and corner_arrivals, which the clock trim uses too,
# are in eco_trim.tcl.

# Sourced by eco.tcl in its order, at global level, so that the passes
# share the session's variables and procedures.

# Worst slack at a pin for each corner, in ps.
proc corner_slacks {pin side} {
    set slacks [dict create]
    foreach corner $::env(CORNERS) {
        set ends [find_timing_paths -to $pin -path_delay $side -scenes $corner]
        dict set slacks $corner [expr {[llength $ends] ? [user_time [[lindex $ends 0] slack]] : 1e6}]
    }
    return $slacks
}

# The smaller of hold and setup slack over all corners once the clock pin
# arrives earlier by the given time at each corner.
proc skew_score {hold setup earlier} {
    set score 1e6
    dict for {corner shift} $earlier {
        set score [expr {min($score, [dict get $hold $corner] + $shift, [dict get $setup $corner] - $shift)}]
    }
    return $score
}

# A register whose hold miss no delay cell can mend without a setup miss
# takes its clock from higher up its own buffer chain, through a new tree
# buffer beside that net's driver, so that the longer wire hangs on the new
# buffer. The choice leaves the most slack on both sides, counting the new
# buffer as one more stage like the register's own last one. No clock gate
# is passed.
proc skew_register {data_pin ratio reach_um master} {
    global dbu
    set inst  [sta::sta_to_db_inst [$data_pin instance]]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return 0
    }
    set hold  [corner_slacks $data_pin min]
    set setup [corner_slacks $data_pin max]
    set worst_hold  [tcl::mathfunc::min {*}[dict values $hold]]
    set worst_setup [tcl::mathfunc::min {*}[dict values $setup]]
    if {$worst_hold >= 0 || $worst_setup >= -$ratio * $worst_hold} {
        return 0
    }

    set at_clock [corner_arrivals [iterm_pin $clock]]
    lassign [$inst getLocation] x y
    set stage      ""
    set best       ""
    set best_score $worst_hold
    set net [$clock getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
        lassign [[$driver getInst] getLocation] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > $reach_um * $dbu} {
            break
        }
        set at_input [corner_arrivals [iterm_pin $input]]
        if {$stage eq ""} {
            set stage [dict map {corner time} $at_input {expr {[dict get $at_clock $corner] - $time}}]
        }
        set earlier [dict map {corner time} $at_input {
            expr {[dict get $at_clock $corner] - $time - [dict get $stage $corner]}
        }]
        set net   [$input getNet]
        set score [skew_score $hold $setup $earlier]
        if {$score > $best_score} {
            set best       $net
            set best_at    [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]]
            set best_score $score
        }
    }
    if {$best eq ""} {
        return 0
    }
    utl::info FLW 1210 [format "eco: %s/CLK moves to %s, worst slack %.1f ps to %.1f ps" \
        [$inst getName] [$best getName] $worst_hold $best_score]
    $clock disconnect
    $clock connect $best
    insert_buffer -buffer_cell $master -load_pins [list [iterm_pin $clock]] -location $best_at \
        -buffer_name eco_skew -net_name eco_skew_net
    return 1
}

# Nets on functional paths within the given setup slack, kept unchanged
# or released.
proc hold_critical_nets {slack_ps keep} {
    global critical_nets
    if {$keep} {
        set clocked [dict create]
        foreach net [clock_nets] {
            dict set clocked $net 1
        }
        set critical_nets [dict create]
        foreach end [find_timing_paths -path_delay max -slack_max $slack_ps -group_path_count 100000 -endpoint_path_count 1] {
            foreach pin [[$end path] pins] {
                if {[$pin is_top_level_port]} {
                    continue
                }
                set net [[sta::sta_to_db_pin $pin] getNet]
                if {$net ne "NULL" && ![dict exists $clocked $net]} {
                    dict set critical_nets $net 1
                }
            }
        }
    }
    dict for {net -} $critical_nets {
        $net setDoNotTouch $keep
    }
    return [dict size $critical_nets]
}
