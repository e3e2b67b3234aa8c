# ===========================================================================
# eco_trim.tcl : clock branches trimmed on the extracted layout
# ===========================================================================

# Sourced by eco.tcl in its order, at global level, so that the passes
# share the session's variables and procedures.

proc user_time {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Clock arrival at a pin for each corner, midway between early and late.
proc corner_arrivals {pin} {
    set arrivals [dict create]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {corner seconds} [lindex [dict values $times] 0] {
        dict set arrivals $corner [user_time $seconds]
    }
    return $arrivals
}

# ---------------------------------------------------------------------------
# Clock branches on the extracted layout
# ---------------------------------------------------------------------------

# The branches are trimmed on the placement estimate, and routed their
# register groups spread over 63 ps at SS (run r13), because the legs of a
# branch couple to each other unevenly. Stages of a branch whose registers
# arrive before the partitions' take the LVT cell of the same footprint one
# at a time, from the tap back, while that brings their mean arrival at SS
# nearer the partitions'. The cells keep their pins, so the routed wires
# and their parasitics stay, and this comes before the edits are counted.
source [file join [file dirname [info script]] clock_groups.tcl]

proc slow_mean {pins} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [dict get [corner_arrivals $pin] [lindex $::env(CORNERS) 0]]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc lvt_trim {name cells pins target} {
    set db    [ord::get_db]
    set start [slow_mean $pins]
    set mean  $start
    set swapped 0
    foreach inst [lreverse $cells] {
        set slow [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
        if {$slow eq "NULL" || $slow eq [$inst getMaster]} {
            continue
        }
        set fast [$inst getMaster]
        $inst swapMaster $slow
        set trial [slow_mean $pins]
        if {abs($trial - $target) >= abs($mean - $target)} {
            $inst swapMaster $fast
            break
        }
        set mean $trial
        incr swapped
    }
    utl::info FLW 1218 [format "eco: %-12s %d of %d stages LVT, %d registers from %.1f to %.1f ps" \
        $name $swapped [llength $cells] [llength $pins] $start [slow_mean $pins]]
}

proc named_cells {pattern} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend cells $inst
        }
    }
    return [lsort -dictionary -index 0 [lmap inst $cells {list [$inst getName] $inst}]]
}

set tree_paths [view_tree_paths $::env(EQ_TIMING_VIEWS)/eq_part_SS.lib]
if {[llength $tree_paths] != 2} {
    utl::error FLW 1219 "eco: no clock tree paths in the partition's SS view"
}
set part_pins [get_pins -of_objects [get_cells -filter "ref_name == eq_part"] -filter "lib_pin_name == clk_core"]
set clock_target [expr {[slow_mean $part_pins] + ([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2.0}]
utl::info FLW 1220 [format "eco: partition registers at %.1f ps at SS" $clock_target]

set hub [$block findInst clock_column_hub]
set free_stage [$block findInst clock_column_free]
if {$hub eq "NULL" || $free_stage eq "NULL"} {
    utl::error FLW 1221 "eco: no column hub or free-register stage"
}
set trims [list column [lmap item [named_cells {^clock_column_([0-9]+|head|hub)$}] {lindex $item 1}] \
                [registers_below [[$hub findITerm Y] getNet]] \
                column_free [list $free_stage] [registers_below [[$free_stage findITerm Y] getNet]]]
foreach item [named_cells {^clock_branch_[0-9]+_(north|south)_1$}] {
    regexp {^clock_branch_([0-9]+)_(north|south)_1$} [lindex $item 0] -> channel side
    set stages [lmap entry [named_cells "^clock_branch_${channel}_${side}_\[0-9\]+\$"] {lindex $entry 1}]
    lappend trims ${side}_$channel $stages [registers_below [[[lindex $stages end] findITerm Y] getNet]]
}

# Sign-off holds the port registers within 50 ps of their mean, so no group
# is left more than EQ_ECO_CLOCK_SPREAD before the latest one, which only
# a faster cell could bring earlier.
set latest 0.0
foreach {name cells pins} $trims {
    set latest [expr {max($latest, [slow_mean $pins])}]
}
set clock_target [expr {max($clock_target, $latest - $::env(EQ_ECO_CLOCK_SPREAD))}]
utl::info FLW 1222 [format "eco: latest register group at %.1f ps, target %.1f ps" $latest $clock_target]
foreach {name cells pins} $trims {
    lvt_trim $name $cells $pins $clock_target
}
read_func
report_figures "func after the clock trim, extracted"
