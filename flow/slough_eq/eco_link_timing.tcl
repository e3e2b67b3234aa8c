# ===========================================================================
# eco_link_timing.tcl : scan links timed at FF in a session of their own
# ===========================================================================

# Sourced by eco.tcl in its order, at global level, so that the passes
# share the session's variables and procedures.

# ---------------------------------------------------------------------------
# Scan links at FF
# ---------------------------------------------------------------------------

# link_hold.tcl, whose header gives the reason, times the trimmed layout at
# FF in a session of its own, since this session's fast corner carries the
# slow corner's late derate. Each scan input that it names gets a hold cell
# with the other edits below.
set link_db  $::env(RESULTS_DIR)/6_0_trimmed.odb
set link_out $::env(RESULTS_DIR)/6_0_links.txt
write_db $link_db
file delete $link_out
exec env EQ_LINK_DB=$link_db EQ_LINK_OUT=$link_out openroad -no_init -no_splash -exit -threads 1 \
    [file join [file dirname [info script]] link_hold.tcl] >@ stdout 2>@ stderr
if {![file exists $link_out]} {
    utl::error FLW 1233 "eco: the scan-link session wrote no $link_out"
}
set handle [open $link_out]
set short_links [split [string trim [read $handle]] \n]
close $handle
