# ===========================================================================
# supply_connect.tcl : supply pins of cells added by repair
# ===========================================================================

# Repeaters from timing-driven placement and repair have no supply
# connection until the flow's final report, which is too late for the
# checks at placement.
global_connect
