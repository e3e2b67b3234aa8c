# ===========================================================================
# corner_libraries.tcl : libraries of one corner for a session of its own
# ===========================================================================

# Sign-off times one corner a session, and so do the project's own checks,
# reports and timing views: with a second corner loaded, a divided or
# generated clock mixes the corners' latencies, and write_timing_model gives
# the fast view the slow clock-to-output. read_corner_libraries reads the
# standard cells of both Vt flavours of LIB_DIR at the corner, then each
# further Liberty file it is given (macros, a partition's view), and sets
# the corner role that grade.sdc reads. A missing or doubled library fails
# the session with the caller's name.

proc read_corner_libraries {corner caller {extra {}}} {
    switch -- $corner {
        SS      { set ::env(SIGNOFF_ROLE) slow }
        TT      { set ::env(SIGNOFF_ROLE) typical }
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
    foreach lib_file $extra {
        if {![file isfile $lib_file]} {
            utl::error FLW 1122 "$caller: no library $lib_file"
        }
        read_liberty $lib_file
    }
}

# The SRAM macros' views, which exist at the typical corner only.
proc macro_libraries {} {
    set files {}
    foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeregfile_32x46} {
        lappend files $::env(LIB_DIR)/$macro.lib
    }
    return $files
}
