# ===========================================================================
# clock_check.tcl : clock pin slew and trunk layers after routing
# ===========================================================================

# One corner and one mode a session, as sign-off times them. The session
# fails on a clock pin over the slew limit, on a trunk share under the
# target, and on any input it cannot read.

set corner     $::env(EQ_CHECK_CORNER)
set mode       $::env(EQ_CHECK_MODE)
set slew_limit $::env(EQ_CLOCK_SLEW_PS)
set min_share  $::env(EQ_TRUNK_SHARE_PCT)
set odb_file   $::env(EQ_CHECK_ODB)
set def_file   [file rootname $odb_file].def
set spef_file  [file rootname $odb_file].spef

if {$corner ni {SS TT FF}} {
    utl::error FLW 1000 "clock_check: unknown corner '$corner'"
}
set sdc_file  [expr {[info exists ::env(EQ_CHECK_SDC)] ? $::env(EQ_CHECK_SDC) : "constraints/eq_part.$mode.sdc"}]

foreach path [list $odb_file $def_file $spef_file $sdc_file] {
    if {![file exists $path]} {
        utl::error FLW 1001 "clock_check: no $path"
    }
}

# ---------------------------------------------------------------------------
# Design at this corner
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_libraries.tcl]
set libraries [macro_libraries]
if {[info exists ::env(EQ_CHECK_VIEWS)]} {
    lappend libraries $::env(EQ_CHECK_VIEWS)/eq_part_$corner.lib
}
read_corner_libraries $corner clock_check $libraries

read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so the
# gated branches would show no slew in shift. The scan enable is lifted for
# this check, since the slew of a pin does not depend on the mode.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Clock network from each clock port
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_nets.tcl]
set levels     [clock_net_levels clock_check]
set clock_pins [dict get $levels pins]
set trunk_nets [lmap net [dict get $levels trunk] {$net getName}]

# ---------------------------------------------------------------------------
# Clock pin slew
# ---------------------------------------------------------------------------

puts "== check clock_slew $corner $mode"
set over     0
set unknown  0
set worst    0.0
set worst_at ""
foreach name $clock_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        puts "no timing pin for $name"
        incr unknown
        continue
    }
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
            set slew [expr {max($slew, $value)}]
        }
    }
    if {$slew > $worst} {
        set worst    $slew
        set worst_at $name
    }
    if {$slew > $slew_limit} {
        puts [format "%-60s %6.1f ps" $name $slew]
        incr over
    }
}
puts [format "clock pins %d, worst %.1f ps at %s, limit %s ps" \
    [llength $clock_pins] $worst $worst_at $slew_limit]
puts "== result clock_slew [expr {$over + $unknown}]"

# ---------------------------------------------------------------------------
# Trunk layers
# ---------------------------------------------------------------------------

# Wire length by layer of the nets above the leaf level, from the routed
# DEF. A via changes the layer of the path that it stands in.
proc other_layer {tech block via_name layer} {
    set via [$tech findVia $via_name]
    if {$via eq "NULL"} {
        set via [$block findVia $via_name]
    }
    if {$via eq "NULL"} {
        utl::error FLW 1003 "clock_check: unknown via $via_name"
    }
    set bottom [[$via getBottomLayer] getName]
    set top    [[$via getTopLayer] getName]
    return [expr {$layer eq $bottom ? $top : $bottom}]
}

# DEF escapes the hierarchy divider and brackets, so names are compared
# without backslashes.
set wanted [dict create]
foreach net_name $trunk_nets {
    dict set wanted [string map {\\ {}} $net_name] 1
}

set lengths [dict create]
set found   [dict create]
set current ""
set in_nets 0
set handle  [open $def_file]
while {[gets $handle line] >= 0} {
    if {!$in_nets} {
        set in_nets [regexp {^NETS } $line]
        continue
    }
    if {[regexp {^END NETS} $line]} {
        break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
        set name    [string map {\\ {}} $name]
        set current [expr {[dict exists $wanted $name] ? $name : ""}]
        if {$current ne ""} {
            dict set found $current 1
        }
    }
    if {$current eq "" || ![regexp {(?:ROUTED|NEW) (\S+)(.*)$} $line -> layer rest]} {
        continue
    }
    set last {}
    set skip 0
    foreach word [regexp -all -inline {\([^)]*\)|\S+} $rest] {
        if {$skip} {
            set skip 0
            continue
        }
        if {$word in {RECT VIRTUAL}} {
            set skip 1
            continue
        }
        if {[string index $word 0] eq "("} {
            lassign [string trim $word "() "] x y
            if {$last ne {}} {
                lassign $last last_x last_y
                if {$x eq "*"} { set x $last_x }
                if {$y eq "*"} { set y $last_y }
                dict incr lengths $layer [expr {abs($x - $last_x) + abs($y - $last_y)}]
            }
            set last [list $x $y]
        } elseif {[$tech findLayer $word] eq "NULL" && ![string is integer -strict $word] &&
                  $word ni {; + TAPER TAPERRULE MASK STYLE N S E W FN FS FE FW}} {
            set layer [other_layer $tech $block $word $layer]
        }
    }
}
close $handle

if {!$in_nets} {
    utl::error FLW 1004 "clock_check: $def_file has no NETS section"
}
if {[dict size $found] != [dict size $wanted]} {
    utl::error FLW 1005 "clock_check: [expr {[dict size $wanted] - [dict size $found]}] nets above the leaf level are not in $def_file"
}

puts "== check trunk_share"
set total 0
set trunk 0
foreach layer [lsort [dict keys $lengths]] {
    set length [dict get $lengths $layer]
    puts [format "%-4s %10.1f um" $layer [expr {$length / double($dbu)}]]
    incr total $length
    if {$layer in [split $::env(EQ_TRUNK_LAYERS) -]} {
        incr trunk $length
    }
}
if {$total == 0} {
    utl::error FLW 1006 "clock_check: the nets above the leaf level carry no routed wire"
}
set share [expr {100.0 * $trunk / $total}]
puts [format "nets above the leaf level %d, on %s %.1f%%, target %s%%" \
    [llength $trunk_nets] $::env(EQ_TRUNK_LAYERS) $share $min_share]
puts "== result trunk_share [expr {$share < $min_share}]"

if {$over + $unknown > 0} {
    utl::error FLW 1007 "clock_check: $over clock pins over $slew_limit ps and $unknown not timed at $corner in $mode"
}
if {$share < $min_share} {
    utl::error FLW 1008 [format "clock_check: %.1f%% of the trunk wire on %s, %s%% required" $share $::env(EQ_TRUNK_LAYERS) $min_share]
}
puts "== done"
