# ===========================================================================
# corner_session.tcl : libraries of one corner for a session of its own
# ===========================================================================

# Sign-off times one corner a session, and so do the top's own reports,
# its clock trim and its scan-link check. This reads the standard cells of
# both Vt flavours and the partition's view at the given corner, and
# returns the view's path. A missing library or view fails the session.

proc read_corner_libraries {corner caller} {
    switch -- $corner {
        SS      { set ::env(SIGNOFF_ROLE) slow }
        FF      { set ::env(SIGNOFF_ROLE) fast }
        default { utl::error FLW 1120 "$caller: unknown corner '$corner'" }
    }
    set lib_dir $::env(LIB_DIR)
    foreach vt {LVT SLVT} {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]
            if {[llength $found] != 1} {
                utl::error FLW 1121 "$caller: [llength $found] $family $vt $corner libraries in $lib_dir"
            }
            read_liberty [lindex $found 0]
        }
    }
    set view_file $::env(EQ_TIMING_VIEWS)/eq_part_$corner.lib
    if {![file exists $view_file]} {
        utl::error FLW 1122 "$caller: no partition view $view_file"
    }
    read_liberty $view_file
    return $view_file
}
