# ===========================================================================
# grt_repair.tcl : clock layers, and the hold method through global route
# ===========================================================================

source $::env(EQ_COMMON_DIR)/clock_routing.tcl

# The flow's global-route stage sets the kit's dont-use list again and
# calls repair_timing_helper once for setup and hold together, with the
# delay cells barred. That procedure is wrapped here so that the stage repairs
# setup, then hold by the clock tree stage's method (hold_repair.tcl: the
# delay cells freed for the pass, the fast corner's clock derate, and a
# buffer after each delay cell on a heavy load), then setup again with the
# slow corner's derates, since the first run of this stage left -5.6 ps at
# SS after the hold pass. Calls with arguments go to the flow's procedure
# unchanged.
source $::env(EQ_COMMON_DIR)/hold_repair.tcl

if {[info procs flow_repair_timing_helper] eq ""} {
    rename repair_timing_helper flow_repair_timing_helper
}
proc repair_timing_helper {args} {
    if {[llength $args] > 0} {
        return [flow_repair_timing_helper {*}$args]
    }
    flow_repair_timing_helper -setup
    hold_pass
    flow_repair_timing_helper -setup
}
