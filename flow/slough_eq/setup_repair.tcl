# ===========================================================================
# setup_repair.tcl : setup repair on the legalized placement
# ===========================================================================

# Setup only, with ideal clocks. Hold waits for the clock tree. Buffer
# removal is off, because it left the far end of the reset tree on a 75 um
# wire at 175 ps of slew.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose

# Slew and capacitance are checked once more before the last legalization.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose

detailed_placement
check_placement
estimate_parasitics -placement

source $::env(EQ_COMMON_DIR)/supply_connect.tcl
