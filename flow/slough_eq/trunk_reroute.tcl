# ===========================================================================
# trunk_reroute.tcl : strip trunk nets kept straight on the trunk layers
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
# A net of the rule is bent when it has more than two M5-M6 vias a pin, or
# less than trunk_min_share percent of its wire on the trunk layers. Its
# wire is destroyed, the global router routes it again on the trunk layers
# (the clock layer range of clock_routing.tcl), and the detailed router
# routes it among the routed nets in calls of its first three iterations
# alone (route_in_calls), which never reach the guides-tiles iterations. A
# net still bent afterwards, or a violation left after the last call,
# fails the stage.
#
# Sourced at global level: as POST_DETAIL_ROUTE_TCL of the route stage,
# where it runs on its own, and by eco_route.tcl, which sets
# ::trunk_reroute_procs_only and calls the procedures itself.

set ::trunk_min_share    90.0
set ::trunk_cuts_per_pin 2
set ::trunk_route_calls  6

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
    return $bent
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

# Detailed routing in calls of the router's first three iterations, which
# are optimization iterations whatever the count of violations, until none
# is left. The last iteration that -droute_end_iter names is run too: a
# scratch call with 3 ran a fourth, guides-tiles iteration from 35
# violations, which moved the eleven strip nets to M4. Returns the number of calls; fails after ::trunk_route_calls.
# A call that fails is given to on_error with its message, which returns
# to try again or fails itself.
proc route_in_calls {caller drc_report {on_error {}}} {
    set violations "an unknown number of"
    for {set call 1} {$call <= $::trunk_route_calls} {incr call} {
        set command [list detailed_route -output_drc $drc_report -droute_end_iter 2 -verbose 1]
        if {[catch {tee -variable ::trunk_route_log $command} message]} {
            if {$on_error eq {}} {
                utl::error FLW 1278 "$caller: detailed routing stopped: $message"
            }
            {*}$on_error $message $::trunk_route_log
            continue
        }
        set violations [trunk_route_violations $caller $drc_report]
        utl::info FLW 1279 "$caller: routing call $call, $violations violations left"
        if {$violations == 0} {
            return $call
        }
    }
    utl::error FLW 1276 "$caller: $violations violations left after $::trunk_route_calls routing calls ($drc_report)"
}

# Bent nets routed again, once, with the router's report in drc_report.
proc reroute_trunk_nets {caller drc_report} {
    set bent [bent_trunk_nets $caller]
    if {[llength $bent] == 0} {
        utl::info FLW 1274 "$caller: no strip trunk net bent"
        return 0
    }
    set names [lmap net $bent {$net getName}]
    utl::info FLW 1275 "$caller: [llength $bent] strip trunk nets routed again: $names"

    # The clock layer range is a setting of the session, not of the
    # database: grt_before.tcl sets it again (and the spacing rule, as it
    # stands).
    source [file join [file dirname $::trunk_reroute_script] grt_before.tcl]
    global_route -start_incremental
    foreach net $bent {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    route_in_calls $caller $drc_report

    set still [bent_trunk_nets $caller]
    if {[llength $still] > 0} {
        utl::error FLW 1277 "$caller: still bent after routing again: [lmap net $still {$net getName}]"
    }
    return [llength $bent]
}

set ::trunk_reroute_script [info script]

# From POST_DETAIL_ROUTE_TCL the file does its own work.
if {![info exists ::trunk_reroute_procs_only]} {
    reroute_trunk_nets trunk_reroute $::env(REPORTS_DIR)/5_route_trunk_drc.rpt
}
