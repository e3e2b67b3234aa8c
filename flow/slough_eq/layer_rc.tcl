# ===========================================================================
# layer_rc.tcl : platform layer RC with M8 and M9 resistance
# ===========================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, and the power grid analysis
# stops on the top's straps there (PSM-0021). Values from the extraction
# rules, in kohm per um as the Liberty gives resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
