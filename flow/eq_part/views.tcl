# ===========================================================================
# views.tcl : eq_part abstract and timing view of one corner
# ===========================================================================

set corner   $::env(EQ_VIEW_CORNER)
set out_dir  $::env(EQ_VIEW_DIR)
set odb_file $::env(EQ_VIEW_ODB)

if {$corner ni {SS TT FF}} {
    utl::error FLW 990 "views: unknown corner '$corner'"
}

# ---------------------------------------------------------------------------
# Libraries of this corner alone
# ---------------------------------------------------------------------------

# With a second corner loaded, write_timing_model gives every view the slow
# clock-to-output.
source [file join [file dirname [info script]] .. common corner_libraries.tcl]
read_corner_libraries $corner views [macro_libraries]

# ---------------------------------------------------------------------------
# Routed partition
# ---------------------------------------------------------------------------

if {![file exists $odb_file]} {
    utl::error FLW 992 "views: no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]

# No driving cell on the ports: write_timing_model would count the clock
# port's driver into every arc, and the top times its own drivers.
set ::env(EQ_PART_DRIVER) none
set ::clock_tree_built 1
read_sdc constraints/eq_part.func.sdc

set spef_file [file rootname $odb_file].spef
if {![file exists $spef_file]} {
    utl::error FLW 993 "views: no parasitics $spef_file"
}
read_spef $spef_file

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set lib_file $out_dir/eq_part_$corner.lib
write_timing_model -library_name eq_part_$corner -cell_name eq_part $lib_file

set lef_file $out_dir/eq_part.lef
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $lef_file
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set ports {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend ports [$term getName]
    }
}

set handle  [open $lib_file]
set liberty [read $handle]
close $handle
set missing {}
foreach port $ports {
    set bus [regsub {\[\d+\]$} $port {}]
    if {![regexp "pin\\s*\\(\\s*\"?[string map {[ \\[ ] \\]} $port]\"?\\s*\\)" $liberty] &&
        ![regexp "bus\\s*\\(\\s*\"?$bus\"?\\s*\\)" $liberty]} {
        lappend missing $port
    }
}
if {[llength $missing]} {
    utl::error FLW 994 "views: [llength $missing] ports missing from $lib_file: [lrange $missing 0 9]"
}
foreach arc {setup_rising hold_rising rising_edge} {
    if {![regexp "timing_type\\s*:\\s*\"?$arc" $liberty]} {
        utl::error FLW 995 "views: $lib_file has no $arc arc"
    }
}

if {$corner eq "SS"} {
    set handle [open $lef_file]
    set lef    [read $handle]
    close $handle
    set lef_pins [expr {[llength [regexp -all -inline {\n\s*PIN \S+} $lef]]}]
    if {$lef_pins != [llength $ports] + 2} {
        utl::error FLW 996 "views: $lef_file has $lef_pins pins, [expr {[llength $ports] + 2}] expected"
    }
    if {[regexp {LAYER M[789]\s} $lef]} {
        utl::error FLW 997 "views: $lef_file uses a layer above M6"
    }
}

utl::info FLW 998 "views: $corner view of [file tail $odb_file] written, [llength $ports] signal ports"
