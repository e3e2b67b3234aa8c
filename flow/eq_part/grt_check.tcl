# ===========================================================================
# grt_check.tcl : joint setup and hold check at the end of global route
# ===========================================================================

# The flow has estimated the parasitics from the global routes just before
# this hook; hold_repair.tcl was read by the stage's first hook.
#
# The stage's setup repair can take buffers out of a fan-out tree: in run
# r20 the write-mask tree of u_energy's register file kept a BUFx10 on 15
# SRAM pins, 73 fF, which read 105 ps of slew at SS once routed. The
# design is therefore repaired for slew and capacitance once more here.
#
# The stage's last legalization and incremental routing move cells after
# its repairs: in the first runs of this stage they left -5.6 ps of setup
# at SS on a port register whose path carries hold cells. Up to three
# rounds repair what the joint check finds, setup with EQ_GRT_SETUP_MARGIN
# ps so that the next legalization does not undo it, and route the changes
# again. The stage then fails unless setup and hold hold and no pin is
# over its slew limit.

global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

for {set round 1} {$round <= 3} {incr round} {
    lassign [joint_figures] setup hold
    set slews [sta::max_slew_violation_count]
    if {$setup >= 0 && $hold >= 0 && $slews == 0} {
        break
    }
    utl::info FLW 1604 [format "grt_check: round %d, setup %.1f ps, hold %.1f ps, %d pins over their slew limit" \
        $round $setup $hold $slews]
    global_route -start_incremental
    if {$slews > 0} {
        repair_design_helper
    }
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
joint_check "the global-route stage" 1
