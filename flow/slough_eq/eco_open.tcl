# ===========================================================================
# eco_open.tcl : incremental routing opened, scan port nets, state before the edits
# ===========================================================================

# Sourced by eco.tcl in its order, at global level, so that the passes
# share the session's variables and procedures.

# ---------------------------------------------------------------------------
# Incremental routing
# ---------------------------------------------------------------------------

remove_fillers
set fillers [expr {$cells_before - [llength [$block getInsts]]}]

source [file join [file dirname [info script]] grt_before.tcl]
global_route -start_incremental

# Nets that the edits touch take their parasitics from the global route.
# Every other net keeps its extracted values, which are read again over
# the estimate.
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# ---------------------------------------------------------------------------
# Scan port nets
# ---------------------------------------------------------------------------

# A netlist writer names a port's net after the port. Where the port sits
# on another net while a core-side net carries the port's name, the two
# nets drive one name in the netlist. The names are swapped. This comes
# after the parasitics, which the SPEF gives by name.
set renamed 0
foreach term [$block getBTerms] {
    set name [$term getName]
    set net  [$term getNet]
    if {![string match scan_* $name] || $net eq "NULL" || [$net getName] eq $name} {
        continue
    }
    set other [$block findNet $name]
    if {$other eq "NULL"} {
        continue
    }
    set core_name [$net getName]
    if {![$net rename "${core_name}_eco"] || ![$other rename $core_name] || ![$net rename $name]} {
        utl::error FLW 1203 "eco: cannot swap the names of $name and $core_name"
    }
    incr renamed
}
utl::info FLW 1204 "eco: $renamed scan port nets renamed"

# ---------------------------------------------------------------------------
# State before the edits
# ---------------------------------------------------------------------------

# Objects are kept by name, since a removed object's handle can come back
# on a new one.
set old_masters [dict create]
foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
dict for {name master} $::hold_trim_masters {
    dict set old_masters $name $master
}
set old_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set old_pins [$net getName] [net_pins $net]
    }
}

# Nets that the edits changed: every net of a new or resized cell, and every
# net whose pins differ from the state above. These are timed from the
# global route; every other net keeps its extracted parasitics.
proc edited_nets {} {
    set block [ord::get_db_block]
    set nets  [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::old_masters $name] && [dict get $::old_masters $name] eq [[$inst getMaster] getName]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set nets [$iterm getNet] 1
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $::old_pins $name] || [dict get $::old_pins $name] ne [net_pins $net])} {
            dict set nets $net 1
        }
    }
    return $nets
}
