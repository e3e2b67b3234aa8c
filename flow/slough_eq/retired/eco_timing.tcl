# ===========================================================================
# eco_timing.tcl : setup and hold passes
# ===========================================================================

# Not sourced by the build. The ECO stage (eco.tcl) sourced this file up to
# commit 4801205, release 1.4, after the slew repair; its passes ran only
# with EQ_ECO_TIMING=1 and were left out from run r16 on. It needs the
# procedures of eco_skew.tcl beside it. Its first report now ends
# eco_slew.tcl.

# Sourced by eco.tcl in its order, at global level, so that the passes
# share the session's variables and procedures.

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

# The timing passes judge the edited nets from the global route, whose
# estimate read setup 46 to 75 ps worse than the routed result in runs r10
# and r11 and FF hold 30 ps worse after the slew buffers. On r11, whose
# base met timing, they added 327 cells to the west column for misses
# that routing did not show, and detailed routing stopped at 353
# violations. They run only where EQ_ECO_TIMING is 1.
proc timing_passes {} {
    # Nets that the edits touch are timed from the global route, which read
    # setup at SS up to 20 ps better than the extracted layout in the first
    # runs of this stage. Setup is repaired to 20 ps, and the hold passes leave
    # 30 ps. With 30 ps for both, the setup passes sped up the port paths and
    # the strobe registers lost 30 ps more of hold.
    set setup_margin      20
    set hold_setup_margin 30

    # A hold cell adds about 1.6 times its early delay to the late path at SS.
    # Registers on port paths whose window is narrower than that get useful
    # skew first, from buffers within 40 um.
    set hold_misses {}
    foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        set pin [[$end vertex] pin]
        if {![$pin is_top_level_port]} {
            lappend hold_misses [get_full_name $pin]
        }
    }
    set skewed 0
    foreach name $hold_misses {
        incr skewed [skew_register [get_pins $name] 1.6 40.0 $::env(EQ_CLOCK_ROOT_CELL)]
    }
    utl::info FLW 1211 "eco: $skewed registers moved up their clock branch"

    unset_dont_use $::env(EQ_HOLD_CELLS)
    repair_timing_helper -hold -setup_margin $hold_setup_margin -max_buffer_percent 60
    set_dont_use $::env(EQ_HOLD_CELLS)
    repair_timing_helper -setup -setup_margin $setup_margin -skip_buffer_removal
    report_figures "func after repair, estimated"

    # Hold in shift
    # Signoff times shift hold on the data inputs too, where a hold cell costs
    # the functional path its setup. A hold cell adds up to about 85 ps at SS,
    # so nets on functional paths within 100 ps of failing setup stay as they
    # are in this pass.
    set kept [hold_critical_nets 100.0 1]
    utl::info FLW 1212 "eco: $kept nets on functional paths kept for the shift pass"

    # The session's fast corner carries the slow corner's late derate, which
    # overstates hold at FF by about 40 ps at this insertion, so the shift pass
    # takes no further margin. With 10 ps it hung about 700 delay cells on the
    # register file's chains.
    enter_shift
    report_figures "shift before repair, estimated"
    unset_dont_use $::env(EQ_HOLD_CELLS)
    repair_timing_helper -hold -hold_margin 0 -setup_margin $hold_setup_margin -max_buffer_percent 60
    set_dont_use $::env(EQ_HOLD_CELLS)
    repair_timing_helper -setup -setup_margin $setup_margin -skip_buffer_removal
    report_figures "shift after repair, estimated"
    enter_func
    hold_critical_nets 100.0 0

    # Func again
    # Setup comes last, because the session's fast corner carries the slow
    # corner's late derate, so that its hold repair overshoots at FF and takes
    # setup from the port paths at SS.
    unset_dont_use $::env(EQ_HOLD_CELLS)
    repair_timing_helper -hold -setup_margin $hold_setup_margin -max_buffer_percent 60
    set_dont_use $::env(EQ_HOLD_CELLS)
    repair_timing_helper -setup -setup_margin $setup_margin -skip_buffer_removal

    # The shift pass hangs hold cells on the scan outputs of the register
    # file's SDFHx1 flops, whose QN also drives logic, and routed slews there
    # reached 130 ps at SS against an estimate under 90. A last repair_design
    # pass, free to resize the hold cells, mends what the estimate shows.
    unset_dont_use $::env(EQ_HOLD_CELLS)
    repair_design -slew_margin $::slew_margin -verbose
    set_dont_use $::env(EQ_HOLD_CELLS)
    report_figures "func after the second pass, estimated"
}

timing_passes
