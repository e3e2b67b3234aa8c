# ===========================================================================
# release_regions.tcl : region check, then regions off for legalization
# ===========================================================================

# The regions steer global placement only. The detailed placer treats every
# region as a fence against the cells that are not its members, whatever
# its type, and would push the resizer's buffers next to the west column
# out to the strips. Each member is checked against its region here, and
# the regions are then removed.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set strays 0
foreach region [$block getRegions] {
    set bounds [$region getBoundaries]
    set members 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            incr members
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set inside 0
            foreach bound $bounds {
                if {$x >= [$bound xMin] && $x <= [$bound xMax] && $y >= [$bound yMin] && $y <= [$bound yMax]} {
                    set inside 1
                }
            }
            if {!$inside} {
                incr strays
                utl::warn FLW 995 [format "release_regions: %s at (%.2f, %.2f) lies outside region %s" \
                    [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$region getName]]
            }
        }
    }
    utl::info FLW 996 [format "release_regions: %-12s %6d members" [$region getName] $members]
}
if {$strays} {
    utl::error FLW 997 "release_regions: $strays region members lie outside their region"
}

foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
