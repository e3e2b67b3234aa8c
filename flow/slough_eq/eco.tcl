# ===========================================================================
# eco.tcl : slew, clock slew and hold repair on the routed top
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The stage runs its passes in this order, one file each. Every file is
# read at global level and shares the session's variables.

source [file join [file dirname [info script]] eco_nets.tcl]
source [file join [file dirname [info script]] eco_split.tcl]
source [file join [file dirname [info script]] eco_load.tcl]
source [file join [file dirname [info script]] eco_trim.tcl]
source [file join [file dirname [info script]] eco_hold_trim.tcl]
source [file join [file dirname [info script]] eco_link_timing.tcl]
source [file join [file dirname [info script]] eco_open.tcl]
source [file join [file dirname [info script]] eco_link_cells.tcl]
source [file join [file dirname [info script]] eco_slew.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
