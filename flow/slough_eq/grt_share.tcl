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
# A vertical run whose column lies under an M7 strap pair has no M7 track
# at all, and the detailed router then routed the whole net on M5 (run
# r26: clock_column_1_net at x = 40.47 um, 121.9 um of M5, 66.1 ps of slew
# at its load). Such a run moves to the column at the centre of the
# nearest gap between straps (m7_gaps.tcl), with an M6 jog at each end.
source [file join [file dirname [info script]] m7_gaps.tcl]

proc via_guides {net from to box} {
    set tech [ord::get_db_tech]
    for {set level $from} {$level < $to} {incr level} {
        odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer [expr {$level + 1}]] \
            [odb::new_Rect {*}$box] 0
    }
}

# Free M7 width of the column from x0 to x1, and the left edge of the
# column at the centre of the nearest gap that no partition or macro
# covers between y0 and y1. In run r27 clock_column_1_net's run went into
# the gap over u_part0's west edge, where its M6 jogs had no room, and the
# detailed router laid it on M5 beside the gap.
proc gap_column {x0 y0 x1 y1 origin cell gaps} {
    set covered {}
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend covered [list [$box xMin] [$box xMax]]
        }
    }
    set free 0
    set best ""
    set centre [expr {($x0 + $x1) / 2}]
    foreach gap $gaps {
        lassign $gap left right
        incr free [expr {max(0, min($x1, $right) - max($x0, $left))}]
        set middle [expr {($left + $right) / 2}]
        set column [expr {$origin + (($middle - $origin) / $cell) * $cell}]
        set clear 1
        foreach span $covered {
            if {[lindex $span 0] < $column + $cell && [lindex $span 1] > $column} {
                set clear 0
            }
        }
        if {$clear && ($best eq "" || abs($middle - $centre) < abs($best - $centre))} {
            set best $middle
        }
    }
    if {$best eq ""} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        utl::error FLW 1261 [format "grt_share: no gap between M7 straps clear of the partitions near x = %.2f um" [expr {double($x0) / $dbu}]]
    }
    return [list $free [expr {$origin + (($best - $origin) / $cell) * $cell}]]
}

proc lift_trunk_runs {names origin cell layers gaps} {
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
    set jog_level [$trunk_of(0) getRoutingLevel]
    set runs   0
    set moved  0
    set length 0
    foreach name $names {
        set net [$block findNet $name]
        foreach guide [$net getGuides] {
            set box   [$guide getBox]
            set layer [$guide getLayer]
            set level [$layer getRoutingLevel]
            if {$level >= $bottom || $level < 2 || max([$box dx], [$box dy]) <= $cell} {
                continue
            }
            set vertical [expr {[$box dy] > [$box dx]}]
            set target   $trunk_of($vertical)
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            odb::dbGuide_destroy $guide
            if {$vertical} {
                set ends [list [list $x0 $y0 $x1 [expr {$y0 + $cell}]] [list $x0 [expr {$y1 - $cell}] $x1 $y1]]
                lassign [gap_column $x0 $y0 $x1 $y1 $origin $cell $gaps] free gap_x0
            } else {
                set ends [list [list $x0 $y0 [expr {$x0 + $cell}] $y1] [list [expr {$x1 - $cell}] $y0 $x1 $y1]]
                set free $cell
            }
            if {$free >= $cell / 2} {
                odb::dbGuide_create $net $target $target [odb::new_Rect $x0 $y0 $x1 $y1] 0
                foreach end $ends {
                    via_guides $net $level [$target getRoutingLevel] $end
                }
            } else {
                set gap_x1 [expr {$gap_x0 + $cell}]
                odb::dbGuide_create $net $target $target [odb::new_Rect $gap_x0 $y0 $gap_x1 $y1] 0
                foreach end $ends {
                    lassign $end ex0 ey0 ex1 ey1
                    via_guides $net $level $jog_level $end
                    odb::dbGuide_create $net $trunk_of(0) $trunk_of(0) \
                        [odb::new_Rect [expr {min($ex0, $gap_x0)}] $ey0 [expr {max($ex1, $gap_x1)}] $ey1] 0
                    via_guides $net $jog_level [$target getRoutingLevel] [list $gap_x0 $ey0 $gap_x1 $ey1]
                }
                incr moved
            }
            incr runs
            incr length [expr {max([$box dx], [$box dy]) - $cell}]
        }
    }
    utl::info FLW 1259 [format "grt_share: %d runs below %s moved up, %.1f um, %d of them into a gap between M7 straps" \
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
lift_trunk_runs $::trunk_net_names [lindex $grid_x 0] $cell $layers $gaps
