# ===========================================================================
# eco_slew.tcl : data slew repair
# ===========================================================================

# Sourced by eco.tcl in its order, at global level, so that the passes
# share the session's variables and procedures.

# ---------------------------------------------------------------------------
# Data slew
# ---------------------------------------------------------------------------

# The long nets in the strips and channels are routed up to twice their
# Steiner length, much of it on M2, which the resizer's own Steiner
# estimate does not show. A net whose worst load is far along its wire gets buffers at
# equal lengths of that wire. Shorter misses are left to repair_design.
#
# Two margins: a net that the edits changed is timed from the global route,
# whose slews read up to 45% under the routed ones in the west column in
# the first runs of the stage, so it is repaired to 35% under the limit.
# Every other net keeps the base's extracted parasitics and is repaired to
# 10% under it, for the coupling that its new neighbours bring. With 35%
# on every net the repair hung 502 buffers on 248 nets of run r27's base,
# which had one data pin over the limit; they crowded the west column, and
# detailed routing ended there on 96 violations that three reruns kept.
set slew_margin      35
set extracted_margin 10
set data_target      [expr {$data_slew_limit * (1.0 - $slew_margin / 100.0)}]
set extracted_target [expr {$data_slew_limit * (1.0 - $extracted_margin / 100.0)}]
set data_buffer      BUFx12f_ASAP7_75t_SL
set route_split_um   40.0

set data_buffers 0
set seen    [dict create]
set edited  [edited_nets]
foreach miss [slew_misses $data_target 0] {
    lassign $miss net iterm slew
    if {[dict exists $seen $net] || ![$iterm isInputSignal]} {
        continue
    }
    set target [expr {[dict exists $edited $net] ? $data_target : $extracted_target}]
    if {$slew <= $target} {
        continue
    }
    dict set seen $net 1
    incr data_buffers [split_route $net $iterm $slew $target $route_split_um $data_buffer eco_slew]
}
utl::info FLW 1205 "eco: $data_buffers buffers on long data nets"

# Registers and clock gates keep their masters. A resized register moves
# its clock pin, and its tap's net is routed again: in run r15 the new
# route of one tap put a register 18.8 ps after the tap, with a clock pin
# slew of 57.7 ps and a hold miss of 0.65 ps at FF on its scan input. The
# register and clock gate cells are barred for this repair, so that the
# resizer buffers their output nets instead. Held with set_dont_touch, a
# register stops the buffering of the net that drives it (RSZ-3006).
set clock_sinks [concat [all_registers -cells] [get_cells -quiet -filter "ref_name =~ ICG*"]]
set sink_masters [dict create]
foreach cell $clock_sinks {
    dict set sink_masters [get_full_name $cell] [get_property $cell ref_name]
}
set sink_cells {SDFH* DFF* DHL* DLL* ICG*}
set_dont_use $sink_cells
# Every net first, to the extracted margin, then the edited nets alone (the
# first pass's new ones among them), to the wider one. The other nets are
# held with set_dont_touch in the second pass.
repair_design -slew_margin $extracted_margin -verbose
set edited [edited_nets]
set held {}
foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net ne "NULL" && ![$db_net isSpecial] && ![$db_net isDoNotTouch] && ![dict exists $edited $db_net]} {
        lappend held $net
    }
}
utl::info FLW 1237 "eco: [dict size $edited] edited nets repaired to $slew_margin% under the limit, [llength $held] held"
set_dont_touch $held
repair_design -slew_margin $slew_margin -verbose
unset_dont_touch $held
unset_dont_use $sink_cells
set_dont_use $::env(DONT_USE_CELLS)
set resized_sinks 0
dict for {name master} $sink_masters {
    if {[get_property [get_cells $name] ref_name] ne $master} {
        incr resized_sinks
    }
}
if {$resized_sinks > 0} {
    utl::error FLW 1235 "eco: the slew repair resized $resized_sinks registers or clock gates"
}
utl::info FLW 1236 "eco: [dict size $sink_masters] registers and clock gates kept their masters"

# Functional constraints and report
read_func
report_figures "func after the slew repairs, estimated"
