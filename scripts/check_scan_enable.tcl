# ===========================================================================
# check_scan_enable.tcl : scan enables driven from scan_en alone
# ===========================================================================

# Every SE pin of a scan flop or clock gate, and at the top every
# partition's scan_en pin, must trace back to the level's scan_en port
# through buffers and an even number of inverters. The functional
# constraints rely on this for the false hold paths to the clk_apb scan
# inputs.

foreach name {EQ_CHECK_ODB EQ_CHECK_LEVEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_scan_enable: $name is not set"
        exit 1
    }
}
set odb_file $::env(EQ_CHECK_ODB)
set level    $::env(EQ_CHECK_LEVEL)
if {![file isfile $odb_file]} {
    puts "check_scan_enable: no database $odb_file"
    exit 1
}

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    puts "check_scan_enable: $odb_file does not hold $level"
    exit 1
}
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "check_scan_enable: $level has no connected scan_en port"
    exit 1
}

# ---------------------------------------------------------------------------
# Source of each net
# ---------------------------------------------------------------------------

# Each net resolves to {ok inversions cells} or {bad reason}, and is
# resolved once.
set resolved [dict create]

proc source_of {net} {
    global resolved
    set name [$net getName]
    if {[dict exists $resolved $name]} {
        return [dict get $resolved $name]
    }
    dict set resolved $name [list bad "loop through $name"]

    set drivers {}
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            lappend drivers [list port $term]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [list cell $iterm]
        }
    }

    if {[llength $drivers] != 1} {
        set result [list bad "net $name has [llength $drivers] drivers"]
    } else {
        lassign [lindex $drivers 0] kind object
        if {$kind eq "port"} {
            if {[$object getName] eq "scan_en"} {
                set result [list ok 0 0]
            } else {
                set result [list bad "net $name comes from port [$object getName]"]
            }
        } else {
            set inst   [$object getInst]
            set master [[$inst getMaster] getName]
            set input  [$inst findITerm A]
            if {![regexp {^(BUF|HB|INV)} $master] || $input eq "NULL" || [$input getNet] eq "NULL"} {
                set result [list bad "net $name is driven by [$inst getName] ($master)"]
            } else {
                set result [source_of [$input getNet]]
                if {[lindex $result 0] eq "ok"} {
                    lassign $result - inversions cells
                    if {[string match INV* $master]} {
                        incr inversions
                    }
                    set result [list ok $inversions [expr {$cells + 1}]]
                }
            }
        }
    }
    dict set resolved $name $result
    return $result
}

# ---------------------------------------------------------------------------
# Enable pins
# ---------------------------------------------------------------------------

set targets [dict create flop 0 gate 0 partition 0]
set violations {}
set deepest 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match SDF* $master_name]} {
        set kind flop
        set pin_name SE
    } elseif {[string match ICG* $master_name]} {
        set kind gate
        set pin_name SE
    } elseif {[$master isBlock] && $master_name eq "eq_part"} {
        set kind partition
        set pin_name scan_en
    } else {
        continue
    }
    dict incr targets $kind
    set pin [$inst findITerm $pin_name]
    set label "[$inst getName]/$pin_name"
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        lappend violations "$label is not connected"
        continue
    }
    set result [source_of [$pin getNet]]
    if {[lindex $result 0] ne "ok"} {
        lappend violations "$label: [lindex $result 1]"
    } elseif {[lindex $result 1] % 2} {
        lappend violations "$label sees scan_en inverted"
    } else {
        set deepest [expr {max($deepest, [lindex $result 2])}]
    }
}

if {[dict get $targets flop] == 0} {
    puts "check_scan_enable: no scan flops in $level"
    exit 1
}
if {$level eq "slough_eq" && [dict get $targets partition] != 8} {
    puts "check_scan_enable: [dict get $targets partition] eq_part instances at the top, 8 expected"
    exit 1
}

puts "== check_scan_enable $level"
puts [format "%-22s %6s" "enable pins" count]
puts [format "%-22s %6d" "scan flop SE"        [dict get $targets flop]]
puts [format "%-22s %6d" "clock gate SE"       [dict get $targets gate]]
puts [format "%-22s %6d" "partition scan_en"   [dict get $targets partition]]
puts "deepest path from scan_en: $deepest buffers and inverters"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $violations]} {
    foreach violation [lrange $violations 0 49] {
        puts "FAIL $violation"
    }
    if {[llength $violations] > 50} {
        puts "... [expr {[llength $violations] - 50}] more"
    }
    puts "check_scan_enable $level: FAIL ([llength $violations] pins)"
    exit 1
}
puts "check_scan_enable $level: PASS"
exit 0
