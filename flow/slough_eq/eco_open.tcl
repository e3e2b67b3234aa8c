# ===========================================================================
# eco_open.tcl : incremental routing opened, state before the edits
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
