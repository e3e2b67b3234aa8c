# ===========================================================================
# floorplan_figures.tcl : utilization and partition channels of one level
# ===========================================================================

foreach name {EQ_CHECK_ODB EQ_CHECK_LEVEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "floorplan_figures: $name is not set"
        exit 1
    }
}
set odb_file $::env(EQ_CHECK_ODB)
set level    $::env(EQ_CHECK_LEVEL)
if {![file isfile $odb_file]} {
    puts "floorplan_figures: no database $odb_file"
    exit 1
}

# The specification's channel limit, which the environment may only
# tighten.
set channel_limit 10.0
if {[info exists ::env(EQ_CHANNEL_LIMIT_UM)] && $::env(EQ_CHANNEL_LIMIT_UM) ne ""} {
    if {![string is double -strict $::env(EQ_CHANNEL_LIMIT_UM)] || $::env(EQ_CHANNEL_LIMIT_UM) > $channel_limit} {
        puts "floorplan_figures: EQ_CHANNEL_LIMIT_UM = $::env(EQ_CHANNEL_LIMIT_UM) would loosen the limit of $channel_limit um"
        exit 1
    }
    set channel_limit $::env(EQ_CHANNEL_LIMIT_UM)
}

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    puts "floorplan_figures: $odb_file does not hold $level"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc area {box} {
    return [expr {[um [$box dx]] * [um [$box dy]]}]
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

# Fill, decap and tap cells are left out of the standard-cell area. The
# free area is the core less the macros (at the top, the partitions).
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area  [area $core]
set cell_area  0.0
set macro_area 0.0
set left_out   0.0
set cells      0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        lappend macros $inst
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        set left_out [expr {$left_out + $size}]
    } else {
        set cell_area [expr {$cell_area + $size}]
        incr cells
    }
}
if {$cells == 0 || $core_area <= 0.0} {
    puts "floorplan_figures: no standard cells or no core in $odb_file"
    exit 1
}
set free_area [expr {$core_area - $macro_area}]

puts "== floorplan_figures $level"
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
puts "Fill, decap and tap cells are left out of the cell area."
puts [format "%-28s %12s" figure value]
puts [format "%-28s %9.1f um2" "core area"            $core_area]
puts [format "%-28s %9.1f um2" "macro area"           $macro_area]
puts [format "%-28s %9.1f um2" "standard-cell area"   $cell_area]
puts [format "%-28s %9.1f um2" "fill, decap and tap"  $left_out]
puts [format "%-28s %11.1f%%"  "cells and macros / core" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "%-28s %11.1f%%"  "cells / free area"    [expr {100.0 * $cell_area / $free_area}]]
puts "standard cells $cells, macros [llength $macros]"

# ---------------------------------------------------------------------------
# Channels between partitions
# ---------------------------------------------------------------------------

set failures {}
set partitions {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "eq_part"} {
        set box [$inst getBBox]
        lappend partitions [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}

if {$level eq "slough_eq"} {
    if {[llength $partitions] != 8} {
        puts "floorplan_figures: [llength $partitions] eq_part instances, 8 expected"
        exit 1
    }
    set partitions [lsort -real -index 1 $partitions]

    puts ""
    puts "Channels between adjacent partitions (um), limit $channel_limit um"
    puts [format "%-18s %8s" pair width]
    for {set index 1} {$index < [llength $partitions]} {incr index} {
        lassign [lindex $partitions [expr {$index - 1}]] west_name - - west_x2 -
        lassign [lindex $partitions $index] east_name east_x1 - - -
        set width [expr {$east_x1 - $west_x2}]
        puts [format "%-18s %8.3f" "$west_name - $east_name" $width]
        if {$width > $channel_limit + 1e-6} {
            lappend failures [format "channel %s - %s is %.3f um, over %s um" $west_name $east_name $width $channel_limit]
        }
        if {$width < 0.0} {
            lappend failures [format "%s and %s overlap by %.3f um" $west_name $east_name [expr {-$width}]]
        }
    }

    # Gaps from the row of partitions to the edges that face the strips
    # and the west column.
    set row_x1 [tcl::mathfunc::min {*}[lmap entry $partitions {lindex $entry 1}]]
    set row_y1 [tcl::mathfunc::min {*}[lmap entry $partitions {lindex $entry 2}]]
    set row_x2 [tcl::mathfunc::max {*}[lmap entry $partitions {lindex $entry 3}]]
    set row_y2 [tcl::mathfunc::max {*}[lmap entry $partitions {lindex $entry 4}]]
    puts ""
    puts "Partition row to the edges (um)"
    puts [format "%-8s %8s %8s" edge core die]
    puts [format "%-8s %8.3f %8.3f" west  [expr {$row_x1 - [um [$core xMin]]}] [expr {$row_x1 - [um [$die xMin]]}]]
    puts [format "%-8s %8.3f %8.3f" east  [expr {[um [$core xMax]] - $row_x2}] [expr {[um [$die xMax]] - $row_x2}]]
    puts [format "%-8s %8.3f %8.3f" north [expr {[um [$core yMax]] - $row_y2}] [expr {[um [$die yMax]] - $row_y2}]]
    puts [format "%-8s %8.3f %8.3f" south [expr {$row_y1 - [um [$core yMin]]}] [expr {$row_y1 - [um [$die yMin]]}]]
} elseif {[llength $partitions]} {
    puts "floorplan_figures: $level holds eq_part instances"
    exit 1
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

puts ""
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "floorplan_figures $level: FAIL ([llength $failures] findings)"
    exit 1
}
puts "floorplan_figures $level: PASS"
exit 0
