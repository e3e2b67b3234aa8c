# ===========================================================================
# hold_repair.tcl : hold passes with delay cells, and the joint stage check
# ===========================================================================

# Sourced by the partition's clock tree and global-route stages, in a
# session with both corners loaded and the flow's SDC read (the slow
# corner's derates, which grade.sdc sets for a whole session).
#
# Hold at FF depends on the late derate of the capture clock alone: the
# launch clock and the data path are early. The hold pass therefore sets
# the clock network's late cell derate to the fast corner's value, so that
# FF hold is timed as sign-off times it, and sets the slow corner's value
# back afterwards for setup at SS. During the pass setup at SS reads the
# launch clock about 6% of its non-common delay short; the joint check at
# the end of each stage times setup with the slow corner's derates again.
#
# The delay cells HB1xp67 to HB4xp67 are freed for the pass alone. They are
# weak drivers: HB4xp67 into one 5 fF SRAM pin reads about 99 ps of slew at
# SS against the 90 ps limit. Each hold cell whose net carries a macro pin
# or more than EQ_HOLD_HEAVY_FF fF, or whose output slew exceeds the limit
# EQ_HOLD_SLEW_LIMIT less the flow's SLEW_MARGIN percent, therefore gets a
# buffer (EQ_HOLD_DRIVER_CELL) that drives those loads, so that the delay
# cells stand only ahead of it.

proc grade_late_derate {role} {
    # grade.sdc is read in an interpreter of its own, with the role set and
    # set_timing_derate recorded, so that its values are not copied here.
    set child [interp create]
    $child eval {
        set late ""
        proc set_timing_derate {args} {
            global late
            if {[llength $args] == 3 && [lindex $args 0] eq "-cell_delay" && [lindex $args 1] eq "-late"} {
                set late [lindex $args 2]
            }
        }
        proc get_lib_cells {args} {
            return {}
        }
        # Every other SDC command is read and ignored.
        proc unknown {args} {
            return {}
        }
    }
    $child eval [list set ::SIGNOFF_ROLE $role]
    $child eval [list source $::env(EQ_GRADE_SDC)]
    set value [$child eval {set late}]
    interp delete $child
    if {![string is double -strict $value]} {
        utl::error FLW 1600 "hold_repair: no late cell derate for role $role in $::env(EQ_GRADE_SDC)"
    }
    return $value
}

set ::hold_clock_late  [grade_late_derate fast]
set ::setup_clock_late [grade_late_derate slow]

proc hold_clock_derate {role} {
    set value [expr {$role eq "fast" ? $::hold_clock_late : $::setup_clock_late}]
    set_timing_derate -cell_delay -late -clock $value
}

# ---------------------------------------------------------------------------
# Buffers after delay cells on heavy loads
# ---------------------------------------------------------------------------

proc drive_heavy_loads {} {
    set block  [ord::get_db_block]
    set dbu    [expr {double([$block getDbUnitsPerMicron])}]
    set scene  [sta::cmd_scene]
    set limit  [expr {$::env(EQ_HOLD_HEAVY_FF) * 1e-15}]
    set slew_target [expr {$::env(EQ_HOLD_SLEW_LIMIT) * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
    set delay_masters $::env(EQ_HOLD_CELLS)
    set driver $::env(EQ_HOLD_DRIVER_CELL)
    set added  0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $delay_masters} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set macro_x ""
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lassign [$iterm getAvgXY] found macro_x macro_y
            }
        }
        set cap  [[sta::find_net [$output getName]] capacitance $scene max]
        set slew [get_property [sta::find_pin [$inst getName]/Y] slew_max]
        if {$macro_x eq "" && $cap <= $limit && $slew <= $slew_target} {
            continue
        }
        set pins {}
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        # Beside the macro pin, or at the delay cell.
        if {$macro_x ne ""} {
            set location [list [expr {$macro_x / $dbu}] [expr {$macro_y / $dbu}]]
        } else {
            lassign [$inst getLocation] x y
            set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
        insert_buffer -buffer_cell $driver -load_pins $pins -location $location \
            -buffer_name hold_drive -net_name hold_drive_net
        incr added
    }
    utl::info FLW 1601 [format "hold_repair: %d buffers after delay cells on macro pins, loads over %s fF or output slew over %.1f ps" \
        $added $::env(EQ_HOLD_HEAVY_FF) $slew_target]
    return $added
}

# ---------------------------------------------------------------------------
# Hold pass
# ---------------------------------------------------------------------------

# repair_timing_helper is the flow's own, which adds HOLD_SLACK_MARGIN.
# The resizer inserts no hold cell that would leave less setup slack than
# EQ_HOLD_SETUP_MARGIN ps, which covers the launch clock that the fast
# clock derate shortens during the pass.
proc hold_pass {} {
    hold_clock_derate fast
    unset_dont_use $::env(EQ_HOLD_CELLS)
    repair_timing_helper -hold -setup_margin $::env(EQ_HOLD_SETUP_MARGIN)
    set_dont_use $::env(EQ_HOLD_CELLS)
    hold_clock_derate slow
    drive_heavy_loads
}

# ---------------------------------------------------------------------------
# Joint check at the end of a stage
# ---------------------------------------------------------------------------

# Setup with the slow corner's derates and hold with the fast corner's
# clock derate, each the worst over both corners (setup binds at SS, hold
# at FF), in the flow's SDC, which leaves the scan controls free so that
# both modes' paths are timed. The stage fails on a setup miss or a hold
# miss.
proc joint_figures {} {
    hold_clock_derate slow
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set setup_fails [sta::endpoint_violation_count max]
    hold_clock_derate fast
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set hold_fails [sta::endpoint_violation_count min]
    hold_clock_derate slow
    return [list $setup $hold $setup_fails $hold_fails]
}

# Slew: every pin over its limit at either corner, and the delay cells'
# outputs over the data limit (DR-18 of the design review). The stage
# fails on a delay cell over the limit, and with all_slews on any pin.
proc joint_check {stage {all_slews 0}} {
    lassign [joint_figures] setup hold setup_fails hold_fails
    set slew_fails [sta::max_slew_violation_count]
    set limit [expr {$::env(EQ_HOLD_SLEW_LIMIT)}]
    set delay_fails 0
    set delay_worst 0.0
    set delay_at ""
    set hold_cells 0
    set drivers 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::env(EQ_HOLD_CELLS)} {
            set slew [get_property [sta::find_pin [$inst getName]/Y] slew_max]
            if {$slew > $delay_worst} {
                set delay_worst $slew
                set delay_at [$inst getName]
            }
            if {$slew > $limit} {
                incr delay_fails
            }
        }
        if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
            incr hold_cells
        } elseif {[regexp {(^|/)hold_drive[0-9]+$} [$inst getName]]} {
            incr drivers
        }
    }
    utl::info FLW 1602 [format "joint check at %s: setup %.1f ps (%d misses), hold %.1f ps with the fast clock derate (%d misses), %d hold cells and %d drivers" \
        $stage $setup $setup_fails $hold $hold_fails $hold_cells $drivers]
    utl::info FLW 1605 [format "joint check at %s: %d pins over their slew limit, delay cells' worst output slew %.1f ps at %s (%d over %s ps)" \
        $stage $slew_fails $delay_worst $delay_at $delay_fails $limit]
    if {$delay_at ne ""} {
        report_net -digits 1 [get_full_name [get_nets -of_objects [sta::find_pin $delay_at/Y]]]
    }
    foreach side {max min} role {slow fast} {
        hold_clock_derate $role
        report_checks -path_delay $side -format end -group_path_count 3 -digits 1
    }
    hold_clock_derate slow
    if {$setup < 0 || $hold < 0 || $delay_fails > 0 || ($all_slews && $slew_fails > 0)} {
        utl::error FLW 1603 "hold_repair: joint check at $stage failed"
    }
}
