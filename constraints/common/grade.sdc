# ===========================================================================
# grade.sdc : grade derates and transition limits
# ===========================================================================

# ---------------------------------------------------------------------------
# Corner role
# ---------------------------------------------------------------------------

# The sign-off tool sets SIGNOFF_ROLE, as a Tcl variable or in the
# environment. A session without it is timed as the slow corner.
if {[info exists ::SIGNOFF_ROLE]} {
    set grade_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    set grade_role $::env(SIGNOFF_ROLE)
} else {
    set grade_role slow
}
if {$grade_role ni {slow typical fast}} {
    error "grade.sdc: unknown corner role '$grade_role'"
}

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

# OCV 5% on cells and nets, 10% on views that exist only at typical. The
# long-life grade adds 6% to every late cell delay at the slow corner.
if {$grade_role eq "slow"} {
    set cell_late  1.113
    set macro_late 1.166
} else {
    set cell_late  1.05
    set macro_late 1.10
}
set cell_early  0.95
set macro_early 0.90
set net_late    1.05
set net_early   0.95

set_timing_derate -cell_delay -late  $cell_late
set_timing_derate -cell_delay -early $cell_early
set_timing_derate -net_delay  -late  $net_late
set_timing_derate -net_delay  -early $net_early

# Typical-only views: the SRAM macros, and at the top a hardened eq_part
# when it is read from its typical Liberty alone (EQ_PART_VIEWS=typical).
# A lib cell that is not loaded in this session, such as the partition read
# as a netlist, is skipped, so that the derate never names an empty list.
set typical_only {fakeram7_128x64 fakeregfile_128x64 fakeregfile_32x46}
if {[info exists ::env(EQ_PART_VIEWS)] && $::env(EQ_PART_VIEWS) eq "typical"} {
    lappend typical_only eq_part
}
foreach name $typical_only {
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells] == 0} {
        continue
    }
    set_timing_derate -cell_delay -late  $macro_late  $cells
    set_timing_derate -cell_delay -early $macro_early $cells
}

# ---------------------------------------------------------------------------
# Transition limits
# ---------------------------------------------------------------------------

set_max_transition 90 [current_design]
set_max_transition -clock_path 60 [all_clocks]
