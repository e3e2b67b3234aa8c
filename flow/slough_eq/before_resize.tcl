# ===========================================================================
# before_resize.tcl : fanout trees and scan control nets before repair
# ===========================================================================

source [file join [file dirname [info script]] fanout_trees.tcl]

# scan_en and test_mode are held by case analysis in every mode, and the
# resizer leaves constant nets alone, which left scan_en with a slew of
# 1.5 us across the die. Both are released for this stage only, so that
# repair_design buffers them for slew and capacitance. The next stage reads
# the constraints again.
unset_case_analysis [get_ports {scan_en test_mode}]
