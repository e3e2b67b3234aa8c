# ===========================================================================
# stage_report.tcl : timing, skew and clock slew of one corner
# ===========================================================================

# One corner a session, as sign-off times them. The session fails on a
# missing view, database or report section.

set corner  $::env(EQ_REPORT_CORNER)
set db_name $::env(EQ_REPORT_DB)
set views   $::env(EQ_TIMING_VIEWS)
set limit   60.0

# ---------------------------------------------------------------------------
# Libraries, database and parasitics
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common corner_libraries.tcl]
set view_file $::env(EQ_TIMING_VIEWS)/eq_part_$corner.lib
read_corner_libraries $corner stage_report [list $view_file]

set db_file $::env(RESULTS_DIR)/$db_name
if {![file exists $db_file]} {
    utl::error FLW 1123 "stage_report: no database $db_file"
}
read_db $db_file
set block [ord::get_db_block]

# The parasitics come first, because the SDC's port delays count from the
# mean clock arrival when it is read.
set spef_file [file rootname $db_file].spef
if {[file exists $spef_file]} {
    read_spef $spef_file
    set parasitics "extracted"
} else {
    source $::env(LAYER_PARASITICS_FILE)
    set_wire_rc -clock -layer $::env(EQ_CLOCK_RC_LAYER)
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set ::clock_tree_built 1
source [file join [file dirname [info script]] sdc_modes.tcl]
read_func
puts "== stage $db_name at $corner, $parasitics, views from $views"

# ---------------------------------------------------------------------------
# Timing by mode
# ---------------------------------------------------------------------------

proc report_mode {mode} {
    puts "== timing $mode"
    foreach {check side} {setup max hold min} {
        puts [format "%-5s wns %8.1f ps  tns %10.1f ps  failing %5d" $check \
            [expr {[sta::worst_slack_cmd $side] * 1e12}] \
            [expr {[sta::total_negative_slack_cmd $side] * 1e12}] \
            [sta::endpoint_violation_count $side]]
    }
    report_checks -path_delay max -format end -group_path_count 3 -digits 1
    report_checks -path_delay min -format end -group_path_count 3 -digits 1
}

report_mode func

# ---------------------------------------------------------------------------
# Partition pins against the top's registers
# ---------------------------------------------------------------------------

# The partition's own insertion is the mean of the clock tree paths in its
# view. A partition register then sees the pin arrival plus that figure.
# A view of the placed partition has an ideal clock and no such paths, so
# only the pin arrivals are given.
source [file join [file dirname [info script]] clock_groups.tcl]
set tree_paths [view_tree_paths $view_file]
switch -- [llength $tree_paths] {
    0       { set inside {} }
    2       { set inside [expr {([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2.0}] }
    default { utl::error FLW 1124 "stage_report: $view_file has one clock tree path of two" }
}

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk_core]} {
    utl::error FLW 1125 "stage_report: no clk_core register latency"
}
set top_times {}
dict for {pin corners} [dict get $latencies clk_core] {
    dict for {scene seconds} $corners {
        lappend top_times [expr {$seconds * 1e12}]
    }
}
set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
puts "== clock skew clk_core"
puts [format "top registers %d, arrival min %.1f mean %.1f max %.1f ps" [llength $top_times] \
    [tcl::mathfunc::min {*}$top_times] $top_mean [tcl::mathfunc::max {*}$top_times]]
if {$inside eq ""} {
    puts "partition insertion unknown, the view has an ideal clock"
} else {
    puts [format "partition insertion from view %.1f ps (tree paths %.1f to %.1f)" $inside {*}$tree_paths]
}

set worst_offset 0.0
foreach inst [lsort [get_cells -filter "ref_name == eq_part"]] {
    set name   [get_full_name $inst]
    set vertex [lindex [[get_pins $name/clk_core] vertices] 0]
    set pin_times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $pin_times clk_core]} {
        utl::error FLW 1126 "stage_report: no clock at $name/clk_core"
    }
    set pin_time [expr {[lindex [dict values [dict get $pin_times clk_core]] 0] * 1e12}]
    if {$inside eq ""} {
        puts [format "%-8s pin %6.1f ps" $name $pin_time]
        continue
    }
    set offset [expr {$pin_time + $inside - $top_mean}]
    if {abs($offset) > abs($worst_offset)} {
        set worst_offset $offset
    }
    puts [format "%-8s pin %6.1f ps, registers %6.1f ps, against top mean %+6.1f ps" \
        $name $pin_time [expr {$pin_time + $inside}] $offset]
}
if {$inside ne ""} {
    puts [format "worst partition offset %+.1f ps" $worst_offset]
}

# Arrival by register group: the tap or leaf net that drives the clock
# pin, without its index.
set group_times [dict create]
dict for {pin corners} [dict get $latencies clk_core] {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    regsub {^clock_tap_(.*)_[0-9]+_net$} $net {\1} group
    dict for {scene seconds} $corners {
        dict lappend group_times $group [expr {$seconds * 1e12}]
    }
}
puts "== register groups clk_core"
foreach group [lsort [dict keys $group_times]] {
    set times [dict get $group_times $group]
    puts [format "%-40s %4d  min %6.1f  mean %6.1f  max %6.1f ps" $group [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]]
}

# ---------------------------------------------------------------------------
# Clock pin slew
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common clock_nets.tcl]
set levels     [clock_net_levels stage_report]
set clock_pins [dict get $levels pins]
set trunk_nets [dict get $levels trunk]

set over 0
set worst 0.0
set worst_at ""
foreach name $clock_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
            set slew [expr {max($slew, $value)}]
        }
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_at $name
    }
    if {$slew > $limit} {
        incr over
    }
}
puts "== clock slew"
puts [format "clock pins %d, over %.0f ps %d, worst %.1f ps at %s" \
    [llength $clock_pins] $limit $over $worst $worst_at]

# ---------------------------------------------------------------------------
# Trunk layers
# ---------------------------------------------------------------------------

# Routed wire of the nets above the leaf level, by layer. Each segment
# counts its centre line, so the width is taken off its long side.
set lengths [dict create]
set routed 0
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net $trunk_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                continue
            }
            set layer [[$shape cget -layer] getName]
            dict incr lengths $layer [expr {max([$box getDX], [$box getDY]) - min([$box getDX], [$box getDY])}]
        }
    }
}

# Before detailed routing, the global router's guides give the same
# figure by layer. Detailed routing then adds about 1.4 um of pin access
# below M6 to each net (run r12), which the projection counts.
set guided  0
set guides  [dict create]
foreach net $trunk_nets {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr guides [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    }
    if {[llength [$net getGuides]]} {
        incr guided
    }
}

# Prints the length on each layer, and returns the total in um and the
# share on M6 and M7.
proc layer_share {lengths suffix} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set total 0
    set on_trunk 0
    dict for {layer length} $lengths {
        incr total $length
        if {$layer in {M6 M7}} {
            incr on_trunk $length
        }
        puts [format "%-4s %10.1f um%s" $layer [expr {$length / double($dbu)}] $suffix]
    }
    return [list [expr {$total / double($dbu)}] [expr {100.0 * $on_trunk / max(1, $total)}]]
}

puts "== clock trunk"
if {$routed == 0 && $guided == 0} {
    puts "trunk nets [llength $trunk_nets], none routed yet"
} elseif {$routed == 0} {
    if {$guided != [llength $trunk_nets]} {
        utl::error FLW 1179 "stage_report: $guided of [llength $trunk_nets] trunk nets have guides"
    }
    lassign [layer_share $guides " guide"] wire share
    puts [format "trunk nets %d, guide %.1f um, guide share on M6 and M7 %.1f%%, projected routed share %.1f%%" \
        $guided $wire $share [expr {$share * $wire / ($wire + 1.4 * $guided)}]]
} else {
    if {$routed != [llength $trunk_nets]} {
        utl::error FLW 1127 "stage_report: $routed of [llength $trunk_nets] trunk nets routed"
    }
    lassign [layer_share $lengths ""] wire share
    puts [format "trunk nets %d, share on M6 and M7 %.1f%%" $routed $share]
}

# ---------------------------------------------------------------------------
# Shift mode
# ---------------------------------------------------------------------------

enter_shift
report_mode shift
