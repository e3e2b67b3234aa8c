# ===========================================================================
# slvt_share.tcl : SLVT share of one level's standard cells
# ===========================================================================

foreach name {EQ_CHECK_ODB EQ_CHECK_LEVEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "slvt_share: $name is not set"
        exit 1
    }
}
set odb_file $::env(EQ_CHECK_ODB)
set level    $::env(EQ_CHECK_LEVEL)
if {![file isfile $odb_file]} {
    puts "slvt_share: no database $odb_file"
    exit 1
}

# The specification's limit, which the environment may only tighten.
set limit 35.0
if {[info exists ::env(EQ_SLVT_LIMIT_PCT)] && $::env(EQ_SLVT_LIMIT_PCT) ne ""} {
    if {![string is double -strict $::env(EQ_SLVT_LIMIT_PCT)] || $::env(EQ_SLVT_LIMIT_PCT) > $limit} {
        puts "slvt_share: EQ_SLVT_LIMIT_PCT = $::env(EQ_SLVT_LIMIT_PCT) would loosen the limit of $limit%"
        exit 1
    }
    set limit $::env(EQ_SLVT_LIMIT_PCT)
}

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    puts "slvt_share: $odb_file does not hold $level"
    exit 1
}

# ---------------------------------------------------------------------------
# Cells by threshold flavour
# ---------------------------------------------------------------------------

# Fill, decap and tap cells carry no logic and are left out, as are the
# macros and partitions.
set counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
set left_out [dict create fill/decap 0 tap 0 macro 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        dict incr left_out macro
        continue
    }
    switch -- [$master getType] {
        CORE_SPACER  { dict incr left_out fill/decap; continue }
        CORE_WELLTAP { dict incr left_out tap; continue }
    }
    switch -regexp -- $name {
        {_SL$}  { dict incr counts SLVT }
        {_L$}   { dict incr counts LVT }
        {_R$}   { dict incr counts RVT }
        default { dict incr counts other }
    }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "slvt_share: no standard cells in $odb_file"
    exit 1
}

puts "== slvt_share $level"
puts "Standard cells of $odb_file, fill, decap and tap cells and macros left out:"
puts [format "%-6s %8s %7s" flavour cells share]
dict for {flavour count} $counts {
    puts [format "%-6s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "%-6s %8d" total $total]
puts "left out: [dict get $left_out fill/decap] fill and decap, [dict get $left_out tap] tap, [dict get $left_out macro] macro instances"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $limit} {
    puts [format "slvt_share %s: FAIL, %.1f%% SLVT over %s%%" $level $share $limit]
    exit 1
}
puts [format "slvt_share %s: PASS, %.1f%% SLVT, limit %s%%" $level $share $limit]
exit 0
