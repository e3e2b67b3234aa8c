# ===========================================================================
# after_global_place.tcl : scan chains and supply pins after placement
# ===========================================================================

source $::env(EQ_COMMON_DIR)/scan_stitch.tcl
source $::env(EQ_COMMON_DIR)/supply_connect.tcl
