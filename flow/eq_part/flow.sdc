# ===========================================================================
# flow.sdc : functional constraints as the flow uses them
# ===========================================================================

source constraints/eq_part.func.sdc

# ---------------------------------------------------------------------------
# Scan controls
# ---------------------------------------------------------------------------

# The flow leaves test_mode and scan_en free, so that the scan enable net
# is buffered like any other and the shift paths get hold repair. Sign-off
# holds both by case analysis in each mode. Scan enable settles within a
# shift cycle, so it takes no outside budget here and its tree does not
# compete with the functional paths.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

set_input_delay {*}[at_mean_arrival clk_core] -max 0 [get_ports {test_mode scan_en}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {test_mode scan_en}]
