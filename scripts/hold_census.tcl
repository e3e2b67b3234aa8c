# ===========================================================================
# hold_census.tcl : hold delay cells by end point, one corner and mode
# ===========================================================================

# Times a routed level at one corner and one mode with its extracted
# parasitics, as sign-off does, and writes one line for every timed hold
# end point: its kind, its clock, its hold slack, and the hold delay cells
# on its worst hold path with the delay that each adds. The corner role
# that grade.sdc reads (and so the derates) may differ from the corner, so
# that the fast corner can be timed with the slow corner's derates, as the
# flow's repair does. scripts/hold_census.py reads the files of all
# sessions. Times read in the libraries' unit, ps. The session fails on a missing input, on a level without hold
# cells and on a session that times no hold check.
#
# Environment: EQ_CENSUS_LEVEL (eq_part or slough_eq), EQ_CENSUS_DB,
# EQ_CENSUS_SPEF, EQ_CENSUS_CORNER (SS or FF), EQ_CENSUS_ROLE (slow or
# fast), EQ_CENSUS_MODE (func or shift), EQ_CENSUS_OUT, LIB_DIR, and for
# the top EQ_CENSUS_VIEWS (the partition's timing views). The hold cells
# and their masters go to the output's name with .cells in place of .tsv. Run from the
# repository's root, since the SDC names its files from there.

source [file join [file dirname [info script]] .. flow common corner_libraries.tcl]

set names {EQ_CENSUS_LEVEL EQ_CENSUS_DB EQ_CENSUS_SPEF EQ_CENSUS_CORNER EQ_CENSUS_ROLE
           EQ_CENSUS_MODE EQ_CENSUS_OUT LIB_DIR}
if {[info exists ::env(EQ_CENSUS_LEVEL)] && $::env(EQ_CENSUS_LEVEL) eq "slough_eq"} {
    lappend names EQ_CENSUS_VIEWS
}
foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 1500 "hold_census: $name is not set"
    }
}
set level  $::env(EQ_CENSUS_LEVEL)
set corner $::env(EQ_CENSUS_CORNER)
set role   $::env(EQ_CENSUS_ROLE)
set mode   $::env(EQ_CENSUS_MODE)
set sdc    constraints/$level.$mode.sdc
if {$role ni {slow fast}} {
    utl::error FLW 1501 "hold_census: unknown corner role '$role'"
}
# EQ_CENSUS_SPEF names a SPEF file, or global_route for the estimate
# that the flow's global-route stage repairs on (a database after global
# routing, the platform's layer values and the clock on
# EQ_CENSUS_CLOCK_LAYER).
set inputs [list $::env(EQ_CENSUS_DB) $sdc]
if {$::env(EQ_CENSUS_SPEF) ne "global_route"} {
    lappend inputs $::env(EQ_CENSUS_SPEF)
}
foreach path $inputs {
    if {![file isfile $path]} {
        utl::error FLW 1502 "hold_census: no file $path"
    }
}

set extra [macro_libraries]
if {$level eq "slough_eq"} {
    lappend extra $::env(EQ_CENSUS_VIEWS)/eq_part_$corner.lib
}
read_corner_libraries $corner hold_census $extra
set ::env(SIGNOFF_ROLE) $role

read_db $::env(EQ_CENSUS_DB)
if {[[ord::get_db_block] getName] ne $level} {
    utl::error FLW 1503 "hold_census: $::env(EQ_CENSUS_DB) holds [[ord::get_db_block] getName], not $level"
}
set ::clock_tree_built 1
read_sdc $sdc
if {$::env(EQ_CENSUS_SPEF) eq "global_route"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::env(EQ_CENSUS_CLOCK_LAYER)
    estimate_parasitics -global_routing
} else {
    read_spef $::env(EQ_CENSUS_SPEF)
}

# ---------------------------------------------------------------------------
# Hold delay cells
# ---------------------------------------------------------------------------

# The resizer names each hold buffer holdN, the partition's hold passes
# name the buffer after a delay cell on a heavy load hold_driveN, and the
# top's ECO stage names its scan-link cells eco_linkN.
set hold_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|/)(hold|hold_drive|eco_link)[0-9]+$} [$inst getName]]} {
        dict set hold_cells [$inst getName] [[$inst getMaster] getName]
    }
}
if {[dict size $hold_cells] == 0} {
    utl::error FLW 1504 "hold_census: no hold delay cell in $level"
}
set handle [open [file rootname $::env(EQ_CENSUS_OUT)].cells w]
dict for {name master} $hold_cells {
    puts $handle "$name $master"
}
close $handle

# ---------------------------------------------------------------------------
# End points
# ---------------------------------------------------------------------------

proc end_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    if {[regexp {^fake} $cell]} {
        return sram
    }
    if {$cell eq "eq_part"} {
        return partition
    }
    if {$name eq "SI"} {
        return scan
    }
    if {$name eq "SE"} {
        return scan_enable
    }
    return register
}

set ends [find_timing_paths -path_delay min -slack_max 1e30 -group_path_count 10000000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
    utl::error FLW 1505 "hold_census: no hold check timed in $mode at $corner"
}

set handle [open $::env(EQ_CENSUS_OUT) w]
puts $handle "# hold_census $level $corner role=$role $mode cells=[dict size $hold_cells]"
set on_paths [dict create]
foreach end $ends {
    set pin   [get_property $end endpoint]
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock eq "" ? "-" : [get_property $clock name]}]
    set slack [get_property $end slack]
    set cells {}
    set previous ""
    foreach point [get_property $end points] {
        set point_pin [get_property $point pin]
        set arrival   [get_property $point arrival]
        if {![$point_pin is_top_level_port]} {
            set inst [get_name [get_cells -of_objects $point_pin]]
            if {[dict exists $hold_cells $inst] && [get_property $point_pin direction] eq "output"
                    && $previous ne ""} {
                lappend cells "$inst:[format %.2f [expr {$arrival - $previous}]]"
                dict set on_paths $inst 1
            }
        }
        # The input of the next cell is reached from this output.
        if {[get_property $point_pin direction] eq "output" || [$point_pin is_top_level_port]} {
            set previous $arrival
        }
    }
    puts $handle [format "%s\t%s\t%s\t%.2f\t%s" [get_full_name $pin] [end_kind $pin] $clock $slack [join $cells ,]]
}
close $handle
utl::info FLW 1506 [format "hold_census: %s %s %s role %s: %d end points, %d of %d hold cells on a worst hold path" \
    $level $corner $mode $role [llength $ends] [dict size $on_paths] [dict size $hold_cells]]
