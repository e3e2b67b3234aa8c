# ===========================================================================
# regions.tcl : own cells and utilization of the top's areas
# ===========================================================================

read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_ux  [expr {[$die xMax] / double($dbu)}]
set die_uy  [expr {[$die yMax] / double($dbu)}]
set part_x0 $::env(EQ_PART_X0)
set part_y  $::env(EQ_PART_Y)
set pitch   $::env(EQ_PART_PITCH)
set channel $::env(EQ_CHANNEL)

set part_master [[ord::get_db] findMaster eq_part]
set part_width  [expr {[$part_master getWidth] / double($dbu)}]
set part_top    [expr {$part_y + [$part_master getHeight] / double($dbu)}]
set row_end     [expr {$part_x0 + 7 * $pitch + $part_width}]

# ---------------------------------------------------------------------------
# Areas of the floorplan
# ---------------------------------------------------------------------------

# Each area as a list of boxes in um. The strips run over the column's
# width too, so the column is taken between them.
set areas [dict create]
dict set areas west_column [list [list 0 $part_y $part_x0 $part_top]]
dict set areas north_strip [list [list 0 $part_top $die_ux $die_uy]]
dict set areas south_strip [list [list 0 0 $die_ux $part_y]]
set channel_boxes {}
for {set k 0} {$k < 7} {incr k} {
    set lx [expr {$part_x0 + $k * $pitch + $part_width}]
    lappend channel_boxes [list $lx $part_y [expr {$lx + $channel}] $part_top]
}
dict set areas channels $channel_boxes
dict set areas east_margin [list [list $row_end $part_y $die_ux $part_top]]

proc area_of {x y} {
    global areas
    dict for {name boxes} $areas {
        foreach box $boxes {
            lassign $box lx ly ux uy
            if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
                return $name
            }
        }
    }
    return outside
}

# ---------------------------------------------------------------------------
# Own cells
# ---------------------------------------------------------------------------

set cell_area [dict create]
set cell_count [dict create]
set units [dict create]
set physical 0
set own 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr physical
        continue
    }
    incr own
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name [area_of $x $y]
    dict incr cell_count $name
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict set cell_area $name [expr {[dict exists $cell_area $name] ? [dict get $cell_area $name] + $area : $area}]
    set unit [lindex [split [$inst getName] /] 0]
    if {![string match u_* $unit] || [string first / [$inst getName]] < 0} {
        set unit (top)
    }
    dict incr units $unit
}

puts "== own cells"
puts [format "%-20s %8d" "standard cells" $own]
puts [format "%-20s %8d" "taps" $physical]
foreach unit [lsort [dict keys $units]] {
    puts [format "  %-18s %8d" $unit [dict get $units $unit]]
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

puts "== utilization"
puts [format "%-14s %8s %10s %10s %7s" area cells "cells um2" "area um2" util]
dict for {name boxes} $areas {
    set total 0.0
    foreach box $boxes {
        lassign $box lx ly ux uy
        set total [expr {$total + ($ux - $lx) * ($uy - $ly)}]
    }
    set count [expr {[dict exists $cell_count $name] ? [dict get $cell_count $name] : 0}]
    set used  [expr {[dict exists $cell_area $name] ? [dict get $cell_area $name] : 0.0}]
    puts [format "%-14s %8d %10.1f %10.1f %6.1f%%" $name $count $used $total [expr {100.0 * $used / $total}]]
}
if {[dict exists $cell_count outside]} {
    utl::error FLW 990 "regions: [dict get $cell_count outside] cells outside every area"
}
