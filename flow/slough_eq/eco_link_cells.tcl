# ===========================================================================
# eco_link_cells.tcl : hold cells on the short scan links
# ===========================================================================

# Sourced by eco.tcl in its order, at global level, so that the passes
# share the session's variables and procedures.

# ---------------------------------------------------------------------------
# Scan links
# ---------------------------------------------------------------------------

# insert_buffer -location crashes in the placer's search for a legal site
# until the placer has read the rows, which check_placement does.
check_placement

# Each input that link_hold.tcl named gets a hold cell beside it, which
# drives that input alone. A scan input is timed in shift alone, so the
# cell costs no functional path, and it takes the delay cell that covers
# its shortfall under the margin, at about 7 ps a step from HB1xp67 at FF
# (in run r25 one HB1xp67 took a link from -11.1 to -0.9 ps once routed). A
# data input takes HB1xp67, and only where setup at SS in func keeps
# EQ_ECO_LINK_SETUP ps, about twice the cell's late delay.
unset_dont_use $::env(EQ_HOLD_CELLS)
set link_cells 0
set data_kept  0
foreach line $short_links {
    set pin       [get_pins [lindex $line 0]]
    set shortfall [expr {$::env(EQ_ECO_LINK_MARGIN) - [lindex $line 1]}]
    set step      [expr {min(3, max(0, int(ceil(($shortfall - 8.0) / 7.0))))}]
    set link_cell [lindex $::env(EQ_HOLD_CELLS) $step]
    if {[get_property $pin lib_pin_name] ne "SI"} {
        set link_cell [lindex $::env(EQ_HOLD_CELLS) 0]
        set ends [find_timing_paths -to $pin -path_delay max -scenes slow]
        if {[llength $ends] && [[lindex $ends 0] slack] * 1e12 < $::env(EQ_ECO_LINK_SETUP)} {
            incr data_kept
            continue
        }
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $link_cell -load_pins $pin -location [list $x $y] \
        -buffer_name eco_link -net_name eco_link_net
    incr link_cells
}
set_dont_use $::env(EQ_HOLD_CELLS)
utl::info FLW 1234 "eco: $link_cells hold cells on scan and data inputs under $::env(EQ_ECO_LINK_MARGIN) ps at FF, $data_kept data inputs left for their setup"
