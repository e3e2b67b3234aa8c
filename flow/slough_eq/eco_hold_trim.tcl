# ===========================================================================
# eco_hold_trim.tcl : faster hold cells on shift setup misses
# ===========================================================================

# Sourced by eco.tcl in its order, at global level, so that the passes
# share the session's variables and procedures.

# ---------------------------------------------------------------------------
# Hold cells on shift setup misses
# ---------------------------------------------------------------------------

# The 300 ps APB hold uncertainty of func leaves delay cells on the address
# decode that shift setup at SS cannot afford (run r25, -97.7 ps), while
# most have over 300 ps of hold slack. A delay cell on a shift setup miss
# takes the BUFx2 of its flavor where the fast-corner hold through it, in
# both modes, keeps the margin after every swap of the round. Sign-off read
# shift setup 32 ps worse than this session in r25, hence the 70 ps target.
#
# remove_buffers refuses these cells (they drive module ports). Swaps made
# after the incremental routing opens stop the next insert_buffer
# (EST-0104), so the pass runs here and leaves the old masters in
# ::hold_trim_masters, which eco_open.tcl counts as resized.
set trim_setup_target 70.0
set trim_hold_margin  20.0
set trim_rounds       6

# Early delay lost at FF, at most, and late delay gained at SS, at least,
# when a delay cell becomes a BUFx2.
proc hold_cell_delays {master} {
    switch -glob -- $master {
        HB4xp67* { return {30.0 50.0} }
        HB3xp67* { return {25.0 40.0} }
        HB2xp67* { return {15.0 25.0} }
        HB1xp67* { return {10.0 15.0} }
    }
    return {}
}

proc shift_setup_misses {target} {
    return [find_timing_paths -path_delay max -slack_max $target -scenes slow \
                -group_path_count 100 -endpoint_path_count 1]
}

proc cell_output {cell} {
    return [get_pins -of_objects $cell -filter "direction == output"]
}

proc worst_hold_through {pin} {
    set ends [find_timing_paths -path_delay min -through $pin -scenes fast -group_path_count 1]
    if {[llength $ends] == 0} {
        return 1e30
    }
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}

set ::hold_trim_masters [dict create]
set trimmed 0
for {set round 1} {$round <= $trim_rounds} {incr round} {
    enter_shift
    set misses [shift_setup_misses $trim_setup_target]
    if {[llength $misses] == 0} {
        break
    }

    # Delay cells on each miss, from its endpoint back
    set paths {}
    set candidates [dict create]
    foreach end $misses {
        set cells {}
        foreach pin [lreverse [[$end path] pins]] {
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[llength [hold_cell_delays [get_property $cell ref_name]]] == 0} {
                continue
            }
            lappend cells [get_full_name $cell]
            dict set candidates [get_full_name $cell] $cell
        }
        lappend paths [expr {$trim_setup_target - [$end slack] * 1e12}] $cells
    }
    set shift_slack [dict create]
    dict for {name cell} $candidates {
        dict set shift_slack $name [worst_hold_through [cell_output $cell]]
    }
    enter_func

    # Every path through a cell loses at most the early delay of all swaps
    # chosen before it in this round. A miss takes swaps until their late
    # delay covers what it needs.
    set swapped {}
    set taken   [dict create]
    set lost    0.0
    foreach {need cells} $paths {
        set gained 0.0
        foreach name $cells {
            set cell [dict get $candidates $name]
            lassign [hold_cell_delays [get_property $cell ref_name]] early late
            if {[dict exists $taken $name]} {
                set gained [expr {$gained + $late}]
            }
            if {$gained >= $need} {
                break
            }
            if {[dict exists $taken $name]} {
                continue
            }
            set slack [expr {min([dict get $shift_slack $name], [worst_hold_through [cell_output $cell]])}]
            if {$slack - $lost - $early < $trim_hold_margin} {
                continue
            }
            dict set taken $name 1
            lappend swapped $cell
            set lost   [expr {$lost + $early}]
            set gained [expr {$gained + $late}]
        }
    }
    if {[llength $swapped] == 0} {
        utl::warn FLW 1290 "eco: [llength $misses] shift setup misses, no delay cell on them to spare"
        break
    }
    set db [ord::get_db]
    foreach cell $swapped {
        set inst   [sta::sta_to_db_inst $cell]
        set buffer [$db findMaster [regsub {^HB[1-4]xp67} [[$inst getMaster] getName] BUFx2]]
        if {$buffer eq "NULL"} {
            utl::error FLW 1293 "eco: no BUFx2 for [[$inst getMaster] getName]"
        }
        if {![dict exists $::hold_trim_masters [$inst getName]]} {
            dict set ::hold_trim_masters [$inst getName] [[$inst getMaster] getName]
        }
        $inst swapMaster $buffer
    }
    incr trimmed [llength $swapped]
    utl::info FLW 1291 "eco: round $round, [llength $misses] shift setup paths under $trim_setup_target ps, [llength $swapped] delay cells made BUFx2"
}
enter_func
utl::info FLW 1292 "eco: $trimmed delay cells on shift setup misses made BUFx2"
report_figures "func after the hold cell trim"
enter_shift
report_figures "shift after the hold cell trim"
enter_func
