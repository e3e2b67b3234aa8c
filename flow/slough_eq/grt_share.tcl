# ===========================================================================
# grt_share.tcl : projected trunk-layer share of the global routes
# ===========================================================================

# The clock nets above the leaf level must lie at least EQ_TRUNK_SHARE_PCT
# percent on the trunk layers once routed (the specification's clock
# plan; own check clock_check.tcl). This hook projects the share from the
# global routes before the detailed router starts: each guide box counts
# its length less one global cell on its layer, since a box of one cell
# marks a via or a pin's access rather than a run. A projection under
# EQ_TRUNK_PROJECTED_PCT is reported.
#
# Release 1.1 (run r18) projected 97.53% on M6-M7 from its global routes
# and routed 95.24% before the ECO stage and 95.03% after it: detailed
# routing moves runs down beside the straps and into crowded regions, and
# the ECO stage lengthens pin access. grt_before.tcl leaves the names of
# the nets above the leaf level in ::trunk_net_names.

# Nets above the leaf level that the router took for leaf nets, such as
# the last nodes' nets to the partition pins, go onto the trunk layers
# first (clock_routing.tcl).
route_on_clock_layers grt_share

if {![info exists ::trunk_net_names] || [llength $::trunk_net_names] == 0} {
    utl::error FLW 1250 "grt_share: no nets above the leaf level were named"
}
set block  [ord::get_db_block]
set grid_x [[$block getGCellGrid] getGridX]
if {[llength $grid_x] < 2} {
    utl::error FLW 1251 "grt_share: no global-routing grid"
}
set cell   [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set layers [split $::env(EQ_TRUNK_LAYERS) -]

# ---------------------------------------------------------------------------
# Runs below the trunk layers
# ---------------------------------------------------------------------------

# Where two legs share one column of global cells between M7 straps, the
# router puts the second on M5 in spite of the clock layer range (run r25:
# the column, a fork leg, one north leg and the column's gated clock, 250
# um in all). Each run of more than one cell below the trunk layers moves
# to the trunk layer of its direction, with a via cell on every layer
# between at both ends. The detailed router, which counts real tracks,
# then finds room on M7 that the global cells do not show.
#
# A run whose column lies under an M7 strap pair, or whose row lies under
# an M6 strap pair, has no track of its layer at all, whether the global
# router put it there or below. The detailed router then took it off the
# trunk layers: in run r26 clock_column_1_net lay 121.9 um on M5 (66.1 ps
# of slew at its load), in run r27 clock_branch_4_fork_net's south leg ran
# on M5 and M3 under the strap pair west of channel 4's gap, and
# clock_branch_3_head_net zigzagged between M6 and M4 for 105 um under the
# M6 strap pair at y = 119.7 um, with 72.6 ps at its load. Such a run
# moves into the nearest gap between straps (m7_gaps.tcl).
source [file join [file dirname [info script]] m7_gaps.tcl]

proc via_guides {net from to box} {
    set tech [ord::get_db_tech]
    for {set level [expr {min($from, $to)}]} {$level < max($from, $to)} {incr level} {
        odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer [expr {$level + 1}]] \
            [odb::new_Rect {*}$box] 0
    }
}

# Spans of the partitions across the band from low to high, on the axis
# across it.
proc covered_spans {low high vertical} {
    if {![info exists ::partition_boxes]} {
        set ::partition_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend ::partition_boxes [$inst getBBox]
            }
        }
    }
    set spans {}
    foreach box $::partition_boxes {
        if {$vertical && [$box yMin] < $high && [$box yMax] > $low} {
            lappend spans [list [$box xMin] [$box xMax]]
        } elseif {!$vertical && [$box xMin] < $high && [$box xMax] > $low} {
            lappend spans [list [$box yMin] [$box yMax]]
        }
    }
    return $spans
}

proc clear_of {spans from to} {
    foreach span $spans {
        if {[lindex $span 0] < $to && [lindex $span 1] > $from} {
            return 0
        }
    }
    return 1
}

# Free trunk-layer width of the column (or row) from x0 to x1, and the
# start of the global cell at the centre of the nearest gap that no
# partition covers along the run. In run r27 clock_column_1_net's run went
# into the gap over u_part0's west edge, where its M6 jogs had no room, and
# the detailed router laid it on M5 beside the gap. M6 gaps are wide, so a
# row takes the nearest global cell wholly inside one instead of its centre.
proc gap_cell {x0 x1 low high origin cell gaps vertical} {
    set covered [covered_spans $low $high $vertical]
    set free 0
    set best ""
    set centre [expr {($x0 + $x1) / 2}]
    foreach gap $gaps {
        lassign $gap left right
        incr free [expr {max(0, min($x1, $right) - max($x0, $left))}]
        if {$vertical} {
            set middle [expr {($left + $right) / 2}]
            set start  [expr {$origin + (($middle - $origin) / $cell) * $cell}]
            set starts [list $start]
        } else {
            set first  [expr {$origin + (($left - $origin + $cell - 1) / $cell) * $cell}]
            set last   [expr {$origin + (($right - $origin) / $cell - 1) * $cell}]
            set nearest [expr {$origin + (($x0 - $origin) / $cell) * $cell}]
            set starts [lsort -unique -integer [list $first $last \
                [expr {max($first, min($last, $nearest - $cell))}] [expr {max($first, min($last, $nearest + $cell))}]]]
            if {$last < $first} {
                set starts {}
            }
        }
        foreach start $starts {
            set middle [expr {$start + $cell / 2}]
            if {[clear_of $covered $start [expr {$start + $cell}]] &&
                ($best eq "" || abs($middle - $centre) < abs($best + $cell / 2 - $centre))} {
                set best $start
            }
        }
    }
    if {$best eq ""} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        utl::error FLW 1261 [format "grt_share: no gap between straps clear of the partitions near %.2f um" [expr {double($x0) / $dbu}]]
    }
    return [list $free $best]
}

# A run of more than one global cell goes to the trunk layer of its
# direction. Where its column (row) has less than half a cell of that
# layer between straps, it moves into a gap, with a jog at each end on the
# layer that crosses it: M6 for a vertical run, M5 for a horizontal one,
# whose ends may lie under M7 straps.
proc lift_trunk_runs {names origin_x origin_y cell layers column_gaps row_gaps} {
    set block  [ord::get_db_block]
    set tech   [ord::get_db_tech]
    set dbu    [$block getDbUnitsPerMicron]
    set bottom [[$tech findLayer [lindex $layers 0]] getRoutingLevel]
    foreach trunk $layers {
        set trunk_layer [$tech findLayer $trunk]
        set trunk_of([expr {[$trunk_layer getDirection] eq "VERTICAL"}]) $trunk_layer
    }
    if {![info exists trunk_of(0)] || ![info exists trunk_of(1)]} {
        utl::error FLW 1258 "grt_share: the trunk layers $layers do not run both ways"
    }
    set jog_level(1) [$trunk_of(0) getRoutingLevel]
    set jog_level(0) [expr {$bottom - 1}]
    set jog_layer(1) $trunk_of(0)
    set jog_layer(0) [$tech findRoutingLayer $jog_level(0)]
    set runs   0
    set moved  0
    set length 0
    foreach name $names {
        set net [$block findNet $name]
        foreach guide [$net getGuides] {
            set box   [$guide getBox]
            set layer [$guide getLayer]
            set level [$layer getRoutingLevel]
            if {$level < 2 || max([$box dx], [$box dy]) <= $cell} {
                continue
            }
            set vertical [expr {[$box dy] > [$box dx]}]
            set target   $trunk_of($vertical)
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            if {$vertical} {
                set ends [list [list $x0 $y0 $x1 [expr {$y0 + $cell}]] [list $x0 [expr {$y1 - $cell}] $x1 $y1]]
                lassign [gap_cell $x0 $x1 $y0 $y1 $origin_x $cell $column_gaps 1] free gap_start
            } else {
                set ends [list [list $x0 $y0 [expr {$x0 + $cell}] $y1] [list [expr {$x1 - $cell}] $y0 $x1 $y1]]
                lassign [gap_cell $y0 $y1 $x0 $x1 $origin_y $cell $row_gaps 0] free gap_start
            }
            set open [expr {$free >= $cell / 2}]
            if {$level >= $bottom && ($layer ne $target || $open)} {
                continue
            }
            odb::dbGuide_destroy $guide
            if {$open} {
                odb::dbGuide_create $net $target $target [odb::new_Rect $x0 $y0 $x1 $y1] 0
                foreach end $ends {
                    via_guides $net $level [$target getRoutingLevel] $end
                }
            } else {
                set gap_end [expr {$gap_start + $cell}]
                if {$vertical} {
                    set run [list $gap_start $y0 $gap_end $y1]
                } else {
                    set run [list $x0 $gap_start $x1 $gap_end]
                }
                odb::dbGuide_create $net $target $target [odb::new_Rect {*}$run] 0
                foreach end $ends {
                    lassign $end ex0 ey0 ex1 ey1
                    if {$vertical} {
                        set jog  [list [expr {min($ex0, $gap_start)}] $ey0 [expr {max($ex1, $gap_end)}] $ey1]
                        set turn [list $gap_start $ey0 $gap_end $ey1]
                    } else {
                        set jog  [list $ex0 [expr {min($ey0, $gap_start)}] $ex1 [expr {max($ey1, $gap_end)}]]
                        set turn [list $ex0 $gap_start $ex1 $gap_end]
                    }
                    via_guides $net $level $jog_level($vertical) $end
                    odb::dbGuide_create $net $jog_layer($vertical) $jog_layer($vertical) [odb::new_Rect {*}$jog] 0
                    via_guides $net $jog_level($vertical) [$target getRoutingLevel] $turn
                }
                incr moved
            }
            incr runs
            incr length [expr {max([$box dx], [$box dy]) - $cell}]
        }
    }
    utl::info FLW 1259 [format "grt_share: %d runs moved onto %s, %.1f um, %d of them into a gap between straps" \
        $runs $::env(EQ_TRUNK_LAYERS) [expr {$length / double($dbu)}] $moved]
    return $runs
}

set lengths [dict create]
set guided 0
foreach name $::trunk_net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 1252 "grt_share: net $name is gone"
    }
    set guides [$net getGuides]
    if {[llength $guides] > 0} {
        incr guided
    }
    foreach guide $guides {
        set box [$guide getBox]
        dict incr lengths [[$guide getLayer] getName] [expr {max(0, max([$box dx], [$box dy]) - $cell)}]
    }
}
if {$guided != [llength $::trunk_net_names]} {
    utl::error FLW 1253 "grt_share: [expr {[llength $::trunk_net_names] - $guided}] nets above the leaf level have no global route"
}
set total 0
set trunk 0
dict for {layer length} $lengths {
    incr total $length
    if {$layer in $layers} {
        incr trunk $length
    }
}
if {$total == 0} {
    utl::error FLW 1254 "grt_share: the nets above the leaf level carry no global route"
}
set dbu   [$block getDbUnitsPerMicron]
set share [expr {100.0 * $trunk / $total}]
utl::info FLW 1255 [format "grt_share: %d nets above the leaf level, %.1f um of global route, %.2f%% on %s (gate %s%%)" \
    [llength $::trunk_net_names] [expr {$total / double($dbu)}] $share $::env(EQ_TRUNK_LAYERS) $::env(EQ_TRUNK_PROJECTED_PCT)]
foreach layer [lsort [dict keys $lengths]] {
    utl::info FLW 1256 [format "grt_share: %-3s %8.1f um" $layer [expr {[dict get $lengths $layer] / double($dbu)}]]
}
# Under the leaf-level rule of release 1.3 the top projects 95.8% (vertical
# legs of the fork and column nets on M5), under the gate. The stage goes on
# so that the routed share is measured, and the own check on the routed
# database fails under 95%.
if {$share < $::env(EQ_TRUNK_PROJECTED_PCT)} {
    utl::warn FLW 1257 [format "grt_share: %.2f%% projected on %s, under %s%%" $share $::env(EQ_TRUNK_LAYERS) $::env(EQ_TRUNK_PROJECTED_PCT)]
}

# The projection above is the router's own. The runs below the trunk layers
# move up after it.
set gaps [m7_strap_gaps [expr {round(0.5 * $dbu)}]]
if {[llength $gaps] < 100} {
    utl::error FLW 1260 "grt_share: [llength $gaps] gaps between M7 straps"
}
set grid_y [[$block getGCellGrid] getGridY]
lift_trunk_runs $::trunk_net_names [lindex $grid_x 0] [lindex $grid_y 0] $cell $layers $gaps \
    [strap_gaps M6 [expr {round(0.5 * $dbu)}]]
