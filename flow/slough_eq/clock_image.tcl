# ===========================================================================
# clock_image.tcl : pictures of the top's layout and clock
# ===========================================================================

read_db $::env(RESULTS_DIR)/$::env(EQ_IMAGE_DB)
set block [ord::get_db_block]

# The layout is 7:1, so the picture is wide enough for the column and a
# partition's outline to be read.
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(EQ_IMAGE_FINAL)

set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal} {
    lappend options -display_option [list $control false]
}

save_image -width 1200 {*}$options $::env(EQ_IMAGE_CLOCK)

# The renderer selects nets by type only, so for the last picture every
# clock net off the trunk and the branches is typed as a signal net in this
# session.
set trunk 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    if {[regexp {^clock_(trunk|branch|column)_} [$net getName]]} {
        incr trunk
    } elseif {[$net getName] ne "clk_core_root"} {
        $net setSigType SIGNAL
    }
}
if {$trunk == 0} {
    utl::error FLW 1171 "clock_image: no trunk net in $::env(EQ_IMAGE_DB)"
}
save_image -width 1200 {*}$options $::env(EQ_IMAGE_TRUNK)
utl::info FLW 1172 "clock_image: $trunk trunk and branch nets drawn"
