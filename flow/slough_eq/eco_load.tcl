# ===========================================================================
# eco_load.tcl : database, parasitics, constraints and figures before the edits
# ===========================================================================

# Sourced by eco.tcl in its order, at global level, so that the passes
# share the session's variables and procedures.

# ---------------------------------------------------------------------------
# Database, parasitics and constraints
# ---------------------------------------------------------------------------

# Liberty timing groups on outputs, and the clock gates' SE held against
# its propagated value in shift
suppress_message STA 1212
suppress_message STA 1521
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach input [list $::env(ECO_SOURCE) $::env(ECO_SPEF)] {
    if {![file exists $input]} {
        utl::error FLW 1200 "eco: no $input"
    }
}
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# One set of extraction rules serves both corners.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# The port budgets count from the mean clock arrival, so the functional SDC
# is read once the parasitics exist.
set ::clock_tree_built 1
read_func
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# The specification's transition limits
set data_slew_limit  90.0
set clock_slew_limit 60.0

set cells_before [llength [$block getInsts]]

# ---------------------------------------------------------------------------
# Figures before
# ---------------------------------------------------------------------------

report_figures "func before, extracted"
report_slew_figures
enter_shift
report_figures "shift before, extracted"
enter_func
