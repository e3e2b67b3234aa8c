# ===========================================================================
# eco_scan_names.tcl : scan port nets named after their ports
# ===========================================================================

# Not sourced by the build. The ECO stage (eco.tcl) ran this pass up to
# commit 4801205, release 1.4, whose run r31 it changed nothing in, as in
# run r30. It stays here as it ran, to be sourced again should a layout
# need it.

# It ran in eco_open.tcl, after the parasitics were read.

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
