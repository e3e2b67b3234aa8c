# ===========================================================================
# clock_groups.tcl : partition view paths and register groups
# ===========================================================================

# The minimum and maximum clock tree paths of a Liberty view, in ps, or an
# empty list for a view with an ideal clock.
proc view_tree_paths {file} {
    set handle [open $file]
    set liberty [read $handle]
    close $handle
    set paths {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)}]
        if {[regexp $pattern $liberty -> value]} {
            lappend paths $value
        }
    }
    return $paths
}

# Register clock pins below a net, through tree buffers and clock gates.
proc registers_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master]} {
            lappend pins {*}[registers_below [[$inst findITerm Y] getNet]]
        } elseif {[regexp {^ICG} $master]} {
            lappend pins {*}[registers_below [[$inst findITerm GCLK] getNet]]
        } else {
            lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $pins
}
