# ===========================================================================
# corner.tcl : session inputs and routed level at one corner
# ===========================================================================

# Sourced by views.tcl and timing.tcl, which first set session to their own
# name and session_env to the variables that only they read.

foreach name [list EQ_HANDOFF_LEVEL EQ_HANDOFF_CORNER EQ_HANDOFF_ODB EQ_HANDOFF_SPEF \
                  EQ_HANDOFF_SDC LIB_DIR {*}$session_env] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 1400 "$session: $name is not set"
    }
}
set level    $::env(EQ_HANDOFF_LEVEL)
set corner   $::env(EQ_HANDOFF_CORNER)
set odb_file $::env(EQ_HANDOFF_ODB)

if {$corner ni {SS TT FF}} {
    utl::error FLW 1401 "$session: unknown corner '$corner'"
}

set inputs [list $odb_file $::env(EQ_HANDOFF_SPEF) $::env(EQ_HANDOFF_SDC)]
if {$level eq "slough_eq"} {
    if {![info exists ::env(EQ_HANDOFF_PART_LIB)]} {
        utl::error FLW 1402 "$session: the top needs EQ_HANDOFF_PART_LIB"
    }
    lappend inputs $::env(EQ_HANDOFF_PART_LIB)
}
foreach path $inputs {
    if {![file isfile $path] || [file size $path] == 0} {
        utl::error FLW 1403 "$session: no file $path"
    }
}

# ---------------------------------------------------------------------------
# Libraries of this corner alone
# ---------------------------------------------------------------------------

# With a second corner loaded, write_timing_model gives every view the slow
# clock-to-output.
source [file join [file dirname [info script]] .. .. flow common corner_libraries.tcl]
set libraries [macro_libraries]
if {$level eq "slough_eq"} {
    lappend libraries $::env(EQ_HANDOFF_PART_LIB)
}
read_corner_libraries $corner $session $libraries

# ---------------------------------------------------------------------------
# Routed level
# ---------------------------------------------------------------------------

read_db $odb_file
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    utl::error FLW 1405 "$session: $odb_file holds [$block getName], not $level"
}
