# ===========================================================================
# clock_trim.tcl : branch stages sized to the partitions' registers
# ===========================================================================

# Each branch is built with one stage cell, and lands within about 30 ps of
# the partitions' registers at SS. The stages of each branch then take the
# cell of EQ_TRIM_CELLS that brings their registers' mean arrival nearest
# to the target, with every clock pin they drive under the slew target.
# The free registers of the west column are first matched to its gated
# ones, then the column's chain to the target. This runs in a session of
# its own at SS, as sign-off times the hierarchy skew, and writes the
# chosen cells to EQ_TRIM_OUT for the clock tree stage.

source [file join [file dirname [info script]] .. common corner_libraries.tcl]
read_corner_libraries SS clock_trim [list $::env(EQ_TIMING_VIEWS)/eq_part_SS.lib]
read_db $::env(EQ_TRIM_DB)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer $::env(EQ_CLOCK_RC_LAYER)
estimate_parasitics -placement
set ::clock_tree_built 1
source [file join [file dirname [info script]] sdc_modes.tcl]
read_func

set block [ord::get_db_block]
set slew_target $::env(EQ_CLOCK_SLEW_TARGET)

# ---------------------------------------------------------------------------
# Target
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_groups.tcl]
set tree_paths [view_tree_paths $::env(EQ_TIMING_VIEWS)/eq_part_SS.lib]
if {[llength $tree_paths] != 2} {
    utl::error FLW 1150 "clock_trim: no clock tree paths in the partition's SS view"
}
set inside [expr {([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2.0}]

# Arrivals are taken midway between their early and late derated values,
# as sign-off takes them for the hierarchy skew. The path search behind
# them needs the timing brought up to date first.
proc slow_arrival {pin} {
    set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core]
    return [expr {[lindex [dict values $times] 0] * 1e12}]
}

sta::worst_slack_cmd max
set part_times {}
foreach inst [get_cells -filter "ref_name == eq_part"] {
    lappend part_times [expr {[slow_arrival [get_pins [get_full_name $inst]/clk_core]] + $inside}]
}
if {[llength $part_times] != 8} {
    utl::error FLW 1151 "clock_trim: [llength $part_times] partition clock pins, 8 expected"
}
set target [expr {[tcl::mathop::+ {*}$part_times] / 8.0}]
utl::info FLW 1152 [format "clock_trim: partition registers at %.1f ps, insertion %.1f ps from the view" $target $inside]

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

proc mean_arrival {pins} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [slow_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc worst_load_slew {cells} {
    set worst 0.0
    foreach inst $cells {
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            foreach property {slew_max_rise slew_max_fall} {
                set worst [expr {max($worst, [get_property $pin $property])}]
            }
        }
    }
    return $worst
}

# Gives every cell of a branch the candidate master whose registers land
# nearest the target, among those that keep the slew under the target. A
# swapped cell drops the estimate of its nets, which is then made again.
proc trim {name cells pins target} {
    set db [ord::get_db]
    set best     ""
    set best_gap 1e9
    set start    [mean_arrival $pins]
    set tried    {}
    foreach cell $::env(EQ_TRIM_CELLS) {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            utl::error FLW 1153 "clock_trim: no $cell in the libraries"
        }
        foreach inst $cells {
            $inst swapMaster $master
        }
        estimate_parasitics -placement
        set mean [mean_arrival $pins]
        set slew [worst_load_slew $cells]
        lappend tried [format "%s %.1f/%.1f" [regsub {_ASAP7.*} $cell ""] $mean $slew]
        if {$slew <= $::slew_target && abs($mean - $target) < $best_gap} {
            set best     $master
            set best_gap [expr {abs($mean - $target)}]
        }
    }
    utl::info FLW 1158 "clock_trim: $name mean/slew [join $tried {, }]"
    if {$best eq ""} {
        utl::error FLW 1154 "clock_trim: no cell keeps $name under $::slew_target ps of slew"
    }
    foreach inst $cells {
        $inst swapMaster $best
    }
    estimate_parasitics -placement
    utl::info FLW 1155 [format "clock_trim: %-12s %d stages of %s, %d registers from %.1f to %.1f ps" \
        $name [llength $cells] [$best getName] [llength $pins] $start [mean_arrival $pins]]
}

proc stage_cells {pattern} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend cells $inst
        }
    }
    if {[llength $cells] == 0} {
        utl::error FLW 1156 "clock_trim: no cell matches $pattern"
    }
    return $cells
}

# ---------------------------------------------------------------------------
# West column
# ---------------------------------------------------------------------------

set free_stage [$block findInst clock_column_free]
set hub        [$block findInst clock_column_hub]
if {$free_stage eq "NULL" || $hub eq "NULL"} {
    utl::error FLW 1157 "clock_trim: no column hub or free-register stage"
}
set free_pins [registers_below [[$free_stage findITerm Y] getNet]]
set all_pins  [registers_below [[$hub findITerm Y] getNet]]
set gated {}
foreach pin $all_pins {
    if {$pin ni $free_pins} {
        lappend gated $pin
    }
}
trim column_free [list $free_stage] $free_pins [mean_arrival $gated]
trim column [stage_cells {^clock_column_([0-9]+|head|hub)$}] $all_pins $target

# ---------------------------------------------------------------------------
# Span branches
# ---------------------------------------------------------------------------

foreach inst [stage_cells {^clock_branch_[0-9]+_(north|south)_1$}] {
    regexp {^clock_branch_([0-9]+)_(north|south)_1$} [$inst getName] -> channel side
    set cells [stage_cells "^clock_branch_${channel}_${side}_\[0-9\]+\$"]
    set last  [lindex [lsort -dictionary [lmap cell $cells {$cell getName}]] end]
    set pins  [registers_below [[[$block findInst $last] findITerm Y] getNet]]
    trim ${side}_$channel $cells $pins $target
}

# ---------------------------------------------------------------------------
# Choices
# ---------------------------------------------------------------------------

set handle [open $::env(EQ_TRIM_OUT) w]
foreach inst [$block getInsts] {
    if {[regexp {^clock_(branch|column)_} [$inst getName]]} {
        puts $handle "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $handle
