# ===========================================================================
# view_paths.tcl : clock tree paths of a partition timing view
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
