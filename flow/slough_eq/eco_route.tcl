# ===========================================================================
# eco_route.tcl : placement, wires, routing, fill and results
# ===========================================================================

# Sourced by eco.tcl in its order, at global level, so that the passes
# share the session's variables and procedures.

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Only new and resized cells move. Every other cell is locked while the
# placer legalizes them, and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Wires of changed nets
# ---------------------------------------------------------------------------

set added   0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_masters $name]} {
        incr added
    } elseif {[dict get $old_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set changed [edited_nets]
set removed [expr {$cells_before - $fillers + $added - [llength [$block getInsts]]}]

set unrouted 0
dict for {net -} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
set open_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open_nets
    }
}
utl::info FLW 1207 "eco: $added cells added, $resized resized, $removed removed, [dict size $changed] nets changed, $open_nets nets to route"

# The new hold cells crowd the west column, where the flow's own global
# route needed 17 extra rounds. What overflow is left goes to the detailed
# router, whose violations are the measure.
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

report_figures "func after the edits, estimated"
report_slew_figures
enter_shift
report_figures "shift after the edits, estimated"
enter_func

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

# The clock trunk's guides are cut into short pieces (split_trunk_guides,
# trunk_reroute.tcl), so that the router's guides-tiles iterations, which
# moved the strip trunk from M6 to M4 in run r23, open only a short stretch.
set ::trunk_reroute_procs_only 1
source [file join [file dirname [info script]] trunk_reroute.tcl]
split_trunk_guides eco

# The router can stop at a pin without an access point (DRT-1231) on a net
# next to a moved cell that the edits did not touch. That net's wire goes
# too, and the router runs again from the state before the first run, with
# the changed nets' wires of the stopped run cleared as well. Violations
# left by a run that ends come from the cells' placement: in run r27 a run
# from every wire destroyed ended on the same 96 as the rerun before it.
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set attempts 3
for {set attempt 1} {1} {incr attempt} {
    set route_command [list detailed_route -output_drc $drc_report -verbose 1]
    if {![catch {tee -variable route_log $route_command} message]} {
        break
    }
    set nets [dict create]
    foreach line [split $route_log \n] {
        if {![string match *DRT-1231* $line]} {
            continue
        }
        foreach word [regexp -all -inline {\S+} $line] {
            set pin [get_pins -quiet $word]
            if {[llength $pin] == 1} {
                dict set nets [[sta::sta_to_db_pin $pin] getNet] 1
                break
            }
        }
    }
    if {[dict size $nets] == 0 || $attempt == $attempts} {
        utl::error FLW 1208 "eco: detailed routing stopped: $message"
    }
    dict for {net -} [dict merge $changed $nets] {
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::warn FLW 1209 "eco: [dict size $nets] nets with a pin without access, routing again"
}

# The router ends after its last iteration whether or not it converged.
# A database that it leaves with violations is kept for their study.
set drc_count [trunk_route_violations eco $drc_report]
if {$drc_count > 0} {
    write_db $::env(RESULTS_DIR)/6_0_eco_violations.odb
    utl::error FLW 1216 "eco: detailed routing left $drc_count violations ($drc_report)"
}

# Bent clock trunk nets are routed again.
reroute_trunk_nets eco $::env(REPORTS_DIR)/6_0_eco_trunk_drc.rpt

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
