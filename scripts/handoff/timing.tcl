# ===========================================================================
# timing.tcl : slack of one level at one corner and mode
# ===========================================================================

set session     timing
set session_env {EQ_HANDOFF_MODE EQ_HANDOFF_REPORT EQ_HANDOFF_SDC_OUT}
source [file join [file dirname [info script]] corner.tcl]

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------

# Parasitics before the constraints: at_mean_arrival picks its reference
# register from the arrivals at the time the SDC is read, and sign-off
# reads the parasitics first.
read_spef $::env(EQ_HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(EQ_HANDOFF_SDC)

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

proc in_ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

set figures {}
foreach {side check} {max setup min hold} {
    lappend figures ${check}_wns_ps [in_ps [sta::worst_slack_cmd $side]] \
                    ${check}_tns_ps [in_ps [sta::total_negative_slack_cmd $side]] \
                    ${check}_violators [sta::endpoint_violation_count $side]
}
set mode $::env(EQ_HANDOFF_MODE)
puts "== timing $level $corner $mode $figures"

# Insertion to the port registers
set insertion {}
foreach clock [all_clocks] {
    set name [get_property $clock name]
    lappend insertion ${name}_port_registers_ps [format %.1f [mean_clock_arrival $name]]
}
puts "== insertion $level $corner $mode $insertion"

set report $::env(EQ_HANDOFF_REPORT)
set handle [open $report w]
puts $handle "Timing of $level at $corner in $mode: [file tail $odb_file], [file tail $::env(EQ_HANDOFF_SPEF)], [file tail $::env(EQ_HANDOFF_SDC)]"
puts $handle ""
foreach {name value} [concat $figures $insertion] {
    puts $handle [format "%-32s %10s" $name $value]
}
close $handle

report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report

# ---------------------------------------------------------------------------
# Constraints as read
# ---------------------------------------------------------------------------

# The written SDC has the port budgets resolved to reference registers, so
# it reads without the sign-off command's sdc.tcl.
write_sdc -no_timestamp -digits 4 $::env(EQ_HANDOFF_SDC_OUT)

# ---------------------------------------------------------------------------
# Power without a workload
# ---------------------------------------------------------------------------

# Only a stand-in for the workload's power that sign-off reports.
if {[info exists ::env(EQ_HANDOFF_POWER)] && $::env(EQ_HANDOFF_POWER) ne ""} {
    report_power -digits 3 > $::env(EQ_HANDOFF_POWER)
}

utl::info FLW 1436 "timing: $level $corner $mode written to $report"
