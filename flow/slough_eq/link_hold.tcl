# ===========================================================================
# link_hold.tcl : scan links within the hold margin at FF, extracted
# ===========================================================================

# The chain links get their hold repair at the clock tree stage, on the
# placement estimate. Routing and the ECO stage's clock trim move their
# clock arrivals by a few ps: run r15 left one link 0.65 ps short of hold
# at FF in shift, whose capturing register hangs at the far end of its
# tap's routed wire, 18.8 ps after the tap. This session times the ECO
# stage's trimmed database at FF alone, as sign-off does, in shift, and
# writes each scan input whose hold slack is under EQ_ECO_LINK_MARGIN ps
# to EQ_LINK_OUT, one line of pin name and slack in ps. The file is
# written only when the timing ran.

source [file join [file dirname [info script]] .. common corner_libraries.tcl]
read_corner_libraries FF link_hold [list $::env(EQ_TIMING_VIEWS)/eq_part_FF.lib]
foreach input [list $::env(EQ_LINK_DB) $::env(ECO_SPEF)] {
    if {![file exists $input]} {
        utl::error FLW 1230 "link_hold: no $input"
    }
}
read_db $::env(EQ_LINK_DB)
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
source [file join [file dirname [info script]] sdc_modes.tcl]
read_func
enter_shift

# A session with nothing timed reads an infinite worst slack.
set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$worst > 1e6} {
    utl::error FLW 1231 "link_hold: no hold check timed in shift at FF"
}

# Register data inputs under the margin in either mode are written too,
# since routing moves their hold by a few ps as well (run r25: the stream
# input port registers 0.9 ps short at FF in both modes).
set margin $::env(EQ_ECO_LINK_MARGIN)
set found  [dict create]
foreach mode {shift func} {
    if {$mode eq "func"} {
        enter_func
    }
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        set pin [[$end vertex] pin]
        if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ni {SI D}} {
            continue
        }
        if {$mode eq "func" && [get_property $pin lib_pin_name] eq "SI"} {
            continue
        }
        set name  [get_full_name $pin]
        set slack [expr {[$end slack] * 1e12}]
        if {![dict exists $found $name] || $slack < [dict get $found $name]} {
            dict set found $name $slack
        }
    }
}
set lines {}
dict for {name slack} $found {
    lappend lines [list $name [format %.2f $slack]]
}
set handle [open $::env(EQ_LINK_OUT) w]
puts -nonewline $handle [join $lines \n]
close $handle
utl::info FLW 1232 [format "link_hold: worst hold %.2f ps in shift at FF, %d scan and data inputs under %s ps" \
    $worst [llength $lines] $margin]
