# ===========================================================================
# grt_check.tcl : joint setup and hold check at the end of global route
# ===========================================================================

# The flow has estimated the parasitics from the global routes just before
# this hook; hold_repair.tcl was read by the stage's first hook. The
# stage's last legalization and incremental routing move cells after its
# repairs: in the first runs of this stage they left -5.6 ps of setup at
# SS on a port register whose path carries hold cells. Up to three rounds
# repair what the joint check finds, setup with EQ_GRT_SETUP_MARGIN ps so
# that the next legalization does not undo it, and route the changes
# again. The stage then fails unless setup and hold both hold.

for {set round 1} {$round <= 3} {incr round} {
    lassign [joint_figures] setup hold
    if {$setup >= 0 && $hold >= 0} {
        break
    }
    utl::info FLW 1604 [format "grt_check: round %d, setup %.1f ps, hold %.1f ps" $round $setup $hold]
    global_route -start_incremental
    if {$setup < 0} {
        repair_timing_helper -setup -setup_margin $::env(EQ_GRT_SETUP_MARGIN)
    }
    if {$hold < 0} {
        hold_pass
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
joint_check "the global-route stage"
