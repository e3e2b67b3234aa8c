# ===========================================================================
# gp_checks.tcl : constraint, macro and supply report at global placement
# ===========================================================================

# Each check prints a block from '== check NAME' to '== result NAME COUNT',
# which check_flow_clean.py reads.

set sdc_file $::env(EQ_CHECK_SDC)
set db_file  $::env(RESULTS_DIR)/3_3_place_gp.odb

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $db_file

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Constraints as read
# ---------------------------------------------------------------------------

# Every warning while the SDC is read counts, a name that matches nothing
# among them.
puts "== check sdc [file tail $sdc_file]"
set read_errors 0
if {[catch {read_sdc $sdc_file} message]} {
    puts "read_sdc failed: $message"
    incr read_errors
}
puts "== result sdc $read_errors"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Unconstrained endpoints and other timing setup
# ---------------------------------------------------------------------------

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift every gated flop and the chain after it would read as unclocked.
# The check lifts the case analysis on scan_en there; sign-off times the
# gated flops with it held.
if {$::env(EQ_CHECK_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports scan_en]
}

puts "== check constrained"
set report_file [file join $::env(OBJECTS_DIR) gp_checks_$::env(EQ_CHECK_MODE).setup]
check_setup -verbose > $report_file
set report [open $report_file]
set findings 0
foreach line [split [read $report] "\n"] {
    puts $line
    if {[string match Warning* $line]} {
        incr findings
    }
}
close $report

# check_setup counts no output port that lacks an output delay, so every
# output is asked for its slack as well.
foreach port [all_outputs] {
    if {[get_property $port slack_max] eq "INF"} {
        puts "Warning: output [get_full_name $port] has no required time"
        incr findings
    }
}
puts "== result constrained $findings"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

puts "== check macros"
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
set illegal 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED}} {
        puts "macro $name is $status, not fixed"
        incr illegal
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "macro $name lies outside the core"
        incr illegal
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
        puts "macro $name is off the manufacturing grid"
        incr illegal
    }
    foreach other $boxes {
        lassign $other other_name ox1 oy1 ox2 oy2
        if {[$box xMin] < $ox2 && $ox1 < [$box xMax] && [$box yMin] < $oy2 && $oy1 < [$box yMax]} {
            puts "macro $name overlaps $other_name"
            incr illegal
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "macros checked: [llength $boxes]"
if {[llength $boxes] == 0} {
    puts "no macro found"
    incr illegal
}
puts "== result macros $illegal"

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

puts "== check supply"
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            puts "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            incr floating
        }
    }
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        puts "check_power_grid $net_name: $message"
        incr floating
    }
}
puts "== result supply $floating"

puts "== done"
