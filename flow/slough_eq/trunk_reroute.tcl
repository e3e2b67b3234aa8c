# ===========================================================================
# trunk_reroute.tcl : clock trunk nets kept straight on the trunk layers
# ===========================================================================

# The strip trunk's nets carry the double-spacing rule (grt_before.tcl) and
# run side by side along the north strip, in one row of global cells. Two
# outcomes of the detailed router broke the clock pin slew limit in run
# r23, neither of them seen in release 1.1:
# * In the route stage, clock_trunk_mid_2_net zigzagged between two M6
#   tracks on either side of clock_trunk_spine_2_net, with an M5 jog at
#   every boundary of the router's work units (7 global cells, 3.99 um): 48
#   M5-M6 vias on a net of 3 pins. Extracted at SS it read 2,175 ohm against
#   1,507 ohm for the straight net of release 1.1, and its far pin 64.0 ps
#   against the limit of 60 ps.
# * In the ECO stage, the router's "guides tiles" iteration moved all eleven
#   nets from M6 to M4. From its fourth iteration on, with fewer than 100
#   violations left, the router routes every net of a violation again
#   inside the boxes of its global-route guides, merged where they touch.
#   The strip nets' M6 guides touch end to end along the strip, so one
#   violation on any of them opens the whole strip, and the nets came back
#   on M4.
# The router's guides-tiles worker is the box of a guide as global routing
# wrote it, so the strip nets' guides on the trunk layers are cut into
# pieces of eight global cells that overlap by one (split_trunk_guides):
# a violation then opens 4.6 um of the strip, not the strip, and the
# pieces' union, which the router routes in, stays the same. Routing in
# calls of the router's first three iterations, which avoid the
# guides-tiles iterations altogether, did not converge in a scratch session
# (35 violations left after the first call, 70 after the second).
#
# A net of the rule is bent when it has more than two M5-M6 vias a pin, or
# less than trunk_min_share percent of its wire on the trunk layers.
# Straight, the nets read 99.1% to 99.8% (pin access alone); after the ECO
# stage's guides-tiles iteration, with the guides cut, eight of them read
# 94.1% to 97.8%, with up to 4.5 um of M4 at their ends, and the top's share
# fell from 95.4% to 94.9% against the specification's 95% (run r24's first
# ECO stage), so the bar is 98%. Its
# wire is destroyed, the global router routes it again on the trunk layers
# (the clock layer range of clock_routing.tcl), its guides are cut, and the
# detailed router routes it among the routed nets, in up to three rounds.
# A net still bent afterwards, or a violation that the router leaves,
# fails the stage.
#
# Sourced at global level: as POST_DETAIL_ROUTE_TCL of the route stage,
# where it runs on its own, and by eco_route.tcl, which sets
# ::trunk_reroute_procs_only and calls the procedures itself.

#
# The other nets above the leaf level (branches, columns, taps and the
# trunk's last nodes) have guides on the trunk layers too, and the router
# bent three of them off in run r27's route stage: clock_column_1_net ran
# 110 um on M5 beside its M7 guide in an empty gap between straps,
# clock_branch_3_head_net 78 um on M4 in pieces of one work unit under its
# M6 guide, and clock_branch_4_fork_net 62 um on M5 and M3. With them the
# top's share read 94.4% and the branch's far pin 72.6 ps. Straight, such
# a net has at most 1.5 um a pin off the trunk layers (run r27, 112 nets),
# so one with more than 3 um a pin is bent and is routed again with the
# strip nets. A net of this kind still bent afterwards is reported, and
# the clock check of the routed database judges it.
source $::env(EQ_COMMON_DIR)/clock_nets.tcl

set ::trunk_min_share      98.0
set ::trunk_cuts_per_pin   2
set ::trunk_off_per_pin    3.0
set ::trunk_guide_cells    8
set ::trunk_reroute_rounds 3

# Wire of one net by layer: {trunk-layer length, total length, M5-M6 vias}.
proc trunk_net_figures {net} {
    set layers [split $::env(EQ_TRUNK_LAYERS) -]
    # The routing layer under the lowest trunk layer (M5 under M6)
    set below [[[[ord::get_db_tech] findLayer [lindex $layers 0]] getLowerLayer] getLowerLayer]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {0 0 0}
    }
    set trunk 0
    set total 0
    set cuts  0
    set paths [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set item [$shape cget -shape]
            if {[$item isVia]} {
                set via [$item getTechVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq [$below getName]} {
                    incr cuts
                }
            } elseif {[$item isSegment]} {
                set length [$item getLength]
                incr total $length
                if {[[$item getTechLayer] getName] in $layers} {
                    incr trunk $length
                }
            }
        }
    }
    odb::delete_dbWirePathShape $shape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $paths
    return [list $trunk $total $cuts]
}

# The nets of the spacing rule, checked and reported. Returns the bent ones.
proc bent_trunk_nets {caller} {
    set block [ord::get_db_block]
    set rule  [$block findNonDefaultRule clock_trunk]
    if {$rule eq "NULL"} {
        utl::error FLW 1270 "$caller: no clock_trunk spacing rule in the database"
    }
    set checked 0
    set bent {}
    set dbu [$block getDbUnitsPerMicron]
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne $rule} {
            continue
        }
        incr checked
        lassign [trunk_net_figures $net] trunk total cuts
        set pins  [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        set share [expr {$total > 0 ? 100.0 * $trunk / $total : 0.0}]
        set state straight
        if {$total == 0 || $share < $::trunk_min_share || $cuts > $::trunk_cuts_per_pin * $pins} {
            set state bent
            lappend bent $net
        }
        utl::info FLW 1271 [format "%s: %-30s %d pins, %6.1f um, %5.1f%% on %s, %2d M5-M6 vias, %s" \
            $caller [$net getName] $pins [expr {$total / double($dbu)}] $share $::env(EQ_TRUNK_LAYERS) $cuts $state]
    }
    if {$checked == 0} {
        utl::error FLW 1272 "$caller: no net carries the clock_trunk spacing rule"
    }

    # Nets above the leaf level on the default rule
    set plain 0
    foreach net [dict get [clock_net_levels $caller] trunk] {
        if {[$net getNonDefaultRule] eq $rule} {
            continue
        }
        incr plain
        lassign [trunk_net_figures $net] trunk total cuts
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        set off  [expr {($total - $trunk) / double($dbu)}]
        if {$total > 0 && $off > $::trunk_off_per_pin * $pins} {
            lappend bent $net
            utl::info FLW 1280 [format "%s: %-30s %d pins, %6.1f um, %5.1f um off %s, bent" \
                $caller [$net getName] $pins [expr {$total / double($dbu)}] $off $::env(EQ_TRUNK_LAYERS)]
        }
    }
    utl::info FLW 1281 "$caller: $plain other nets above the leaf level checked"
    return $bent
}

# Nets above the leaf level, those of the spacing rule first.
proc trunk_nets {caller} {
    set rule  [[ord::get_db_block] findNonDefaultRule clock_trunk]
    set ruled {}
    set plain {}
    foreach net [dict get [clock_net_levels $caller] trunk] {
        if {[$net getNonDefaultRule] eq $rule} {
            lappend ruled $net
        } else {
            lappend plain $net
        }
    }
    return [concat $ruled $plain]
}

# Violations in a router report; a missing report fails.
proc trunk_route_violations {caller drc_report} {
    if {![file exists $drc_report]} {
        utl::error FLW 1273 "$caller: no router report $drc_report"
    }
    set handle [open $drc_report]
    set count [regexp -all {violation type} [read $handle]]
    close $handle
    return $count
}

# Guides of the nets above the leaf level on the trunk layers longer than
# ::trunk_guide_cells global cells, cut into pieces of that many cells, each
# starting one cell before the last one ends.
proc split_trunk_guides {caller} {
    set block  [ord::get_db_block]
    set rule   [$block findNonDefaultRule clock_trunk]
    set grid_x [[$block getGCellGrid] getGridX]
    if {$rule eq "NULL" || [llength $grid_x] < 2} {
        utl::error FLW 1278 "$caller: no clock_trunk rule or no global-routing grid to cut guides by"
    }
    set cell   [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set length [expr {$::trunk_guide_cells * $cell}]
    set step   [expr {$length - $cell}]
    set layers [split $::env(EQ_TRUNK_LAYERS) -]
    set cut    0
    set pieces 0
    foreach net [trunk_nets $caller] {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set along_x [expr {[$box dx] >= [$box dy]}]
            set start [expr {$along_x ? [$box xMin] : [$box yMin]}]
            set end   [expr {$along_x ? [$box xMax] : [$box yMax]}]
            if {[[$guide getLayer] getName] ni $layers || $end - $start <= $length} {
                continue
            }
            set layer     [$guide getLayer]
            set via_layer [$guide getViaLayer]
            set congested [$guide isCongested]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            odb::dbGuide_destroy $guide
            incr cut
            for {set from $start} {1} {incr from $step} {
                set to [expr {min($from + $length, $end)}]
                if {$along_x} {
                    set rect [odb::new_Rect $from $y0 $to $y1]
                } else {
                    set rect [odb::new_Rect $x0 $from $x1 $to]
                }
                odb::dbGuide_create $net $layer $via_layer $rect $congested
                incr pieces
                if {$to == $end} {
                    break
                }
            }
        }
    }
    utl::info FLW 1279 "$caller: $cut clock trunk guides cut into $pieces pieces of at most $::trunk_guide_cells global cells"
    return $cut
}

# Bent nets routed again, in up to ::trunk_reroute_rounds rounds, since the
# router's own iterations in one round can bend another trunk net. The
# router's report goes to drc_report. Returns the nets routed again.
proc reroute_trunk_nets {caller drc_report} {
    set routed 0
    for {set round 1} {$round <= $::trunk_reroute_rounds} {incr round} {
        set bent [bent_trunk_nets $caller]
        if {[llength $bent] == 0} {
            utl::info FLW 1274 "$caller: no clock trunk net bent after $routed nets routed again"
            return $routed
        }
        set names [lmap net $bent {$net getName}]
        utl::info FLW 1275 "$caller: round $round, [llength $bent] clock trunk nets routed again: $names"

        # The clock layer range is a setting of the session, not of the
        # database: grt_before.tcl sets it again (and the spacing rule, as
        # it stands).
        source [file join [file dirname $::trunk_reroute_script] grt_before.tcl]
        global_route -start_incremental
        foreach net $bent {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
        split_trunk_guides $caller
        detailed_route -output_drc $drc_report -verbose 1
        set violations [trunk_route_violations $caller $drc_report]
        if {$violations > 0} {
            write_db $::env(RESULTS_DIR)/${caller}_violations.odb
            utl::error FLW 1276 "$caller: detailed routing of the clock trunk left $violations violations ($drc_report)"
        }
        incr routed [llength $bent]
    }
    set rule  [[ord::get_db_block] findNonDefaultRule clock_trunk]
    set still [bent_trunk_nets $caller]
    set ruled [lmap net $still {expr {[$net getNonDefaultRule] eq $rule ? [$net getName] : [continue]}}]
    if {[llength $ruled] > 0} {
        utl::error FLW 1277 "$caller: still bent after $::trunk_reroute_rounds rounds: $ruled"
    }
    if {[llength $still] > 0} {
        utl::warn FLW 1282 "$caller: still bent after $::trunk_reroute_rounds rounds: [lmap net $still {$net getName}]"
    }
    return $routed
}

set ::trunk_reroute_script [info script]

# From POST_DETAIL_ROUTE_TCL the file does its own work.
if {![info exists ::trunk_reroute_procs_only]} {
    reroute_trunk_nets trunk_reroute $::env(REPORTS_DIR)/5_route_trunk_drc.rpt
}
