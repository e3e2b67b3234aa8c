# ===========================================================================
# place_report.tcl : placed partition, slow-corner timing and design report
# ===========================================================================

# Timed as sign-off times it: one slow corner, the functional SDC with OCV,
# grade, uncertainty and the scan controls held, placement parasitics and
# ideal clocks.

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(EQ_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

set counts [dict create total 0 slvt 0 scan 0 plain_flops 0 clock_gates 0 macros 0 physical 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        dict incr counts physical
        continue
    }
    dict incr counts total
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[string match SDFH* $name]} { dict incr counts scan }
    if {[regexp {^DFF} $name]} { dict incr counts plain_flops }
    if {[string match ICG* $name]} { dict incr counts clock_gates }
}

puts "== cells"
puts [format "%-28s %8d" "standard cells"      [dict get $counts total]]
puts [format "%-28s %8d" "taps and fill"       [dict get $counts physical]]
puts [format "%-28s %8d" "macros"              [dict get $counts macros]]
puts [format "%-28s %8d" "scan flops"          [dict get $counts scan]]
puts [format "%-28s %8d" "flops without scan"  [dict get $counts plain_flops]]
puts [format "%-28s %8d" "clock gates"         [dict get $counts clock_gates]]
puts [format "%-28s %8.1f%%" "SLVT share" \
    [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts total])}]]
report_design_area

# ---------------------------------------------------------------------------
# Setup and hold at SS
# ---------------------------------------------------------------------------

puts "== timing"
report_worst_slack -max -digits 1
report_tns -digits 1
puts "setup failing endpoints [sta::endpoint_violation_count max]"
report_worst_slack -min -digits 1
puts "hold failing endpoints [sta::endpoint_violation_count min]"

puts "== worst setup endpoints"
report_checks -path_delay max -group_path_count 30 -format end -digits 1

puts "== worst register to register paths"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1

puts "== worst setup paths"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1

puts "== worst hold endpoints"
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

puts "== design rules"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
puts "slew violations [sta::max_slew_violation_count]"
puts "capacitance violations [sta::max_capacitance_violation_count]"
