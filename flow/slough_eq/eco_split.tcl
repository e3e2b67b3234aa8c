# ===========================================================================
# eco_split.tcl : routed net trees and buffers along them
# ===========================================================================

# Sourced by eco.tcl in its order, at global level, so that the passes
# share the session's variables and procedures.

# Shortest routed distance from the driver to every point of a net's own
# wire, as {distance previous}. Points are {x y layer}. The router's paths
# meet at shared points and at points inside another path's segment.
proc route_tree {net driver_box} {
    set segments {}
    set path   [odb::dbWirePath]
    set shape  [odb::dbWirePathShape]
    set walker [odb::dbWirePathItr]
    $walker begin [$net getWire]
    while {[$walker getNextPath $path]} {
        set point [$path cget -point]
        set from  [list [$point getX] [$point getY] [[$path cget -layer] getName]]
        while {[$walker getNextShape $shape]} {
            set point [$shape cget -point]
            set to    [list [$point getX] [$point getY] [[$shape cget -layer] getName]]
            if {$to ne $from} {
                lappend segments [list $from $to]
            }
            set from $to
        }
    }

    set points [dict create]
    foreach segment $segments {
        foreach point $segment {
            dict set points $point 1
        }
    }
    set edges [dict create]
    foreach segment $segments {
        lassign $segment from to
        lassign $from x1 y1 layer
        lassign $to   x2 y2 other
        set cuts [list $from $to]
        if {$layer eq $other} {
            dict for {point -} $points {
                lassign $point x y point_layer
                if {$point_layer eq $layer && $point ne $from && $point ne $to &&
                    $x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
                    lappend cuts $point
                }
            }
            set cuts [lsort -command [list along $x1 $y1] $cuts]
        }
        foreach a [lrange $cuts 0 end-1] b [lrange $cuts 1 end] {
            set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
            dict lappend edges $a [list $b $length]
            dict lappend edges $b [list $a $length]
        }
    }

    set distance [dict create]
    set previous [dict create]
    set pending  [dict create]
    dict for {point -} $edges {
        if {[inside $point $driver_box]} {
            dict set distance $point 0
            dict set pending  $point 0
        }
    }
    while {[dict size $pending]} {
        set best ""
        dict for {point value} $pending {
            if {$best eq "" || $value < $best_value} {
                set best       $point
                set best_value $value
            }
        }
        dict unset pending $best
        foreach item [dict get $edges $best] {
            lassign $item next length
            set value [expr {$best_value + $length}]
            if {![dict exists $distance $next] || $value < [dict get $distance $next]} {
                dict set distance $next $value
                dict set previous $next $best
                dict set pending  $next $value
            }
        }
    }
    return [list $distance $previous]
}

# The wire point nearest the driver inside a pin's box.
proc pin_point {distance box} {
    set found ""
    dict for {point value} $distance {
        if {[inside $point $box] && ($found eq "" || $value < [dict get $distance $found])} {
            set found $point
        }
    }
    return $found
}

# Splits a routed net into equal lengths along its own wire, towards its
# worst load, with one buffer at each cut. Every load beyond a cut moves to
# that cut's buffer. Returns the number of buffers, 0 for a net that is
# shorter than the given length or has a pin off its wire.
proc split_route {net worst_iterm worst_slew target minimum_um master prefix} {
    global dbu
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$net getWire] eq "NULL"} {
        return 0
    }
    lassign [route_tree $net [$driver getBBox]] distance previous

    set load_points [dict create]
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} {
            continue
        }
        set point [pin_point $distance [$iterm getBBox]]
        if {$point eq ""} {
            utl::warn FLW 1201 "eco: [get_full_name [iterm_pin $iterm]] is off the wire of [$net getName]"
            return 0
        }
        dict set load_points $iterm $point
    }
    set end    [dict get $load_points $worst_iterm]
    set length [dict get $distance $end]
    if {$length < $minimum_um * $dbu} {
        return 0
    }

    set chain [list $end]
    while {[dict exists $previous [lindex $chain 0]]} {
        set chain [linsert $chain 0 [dict get $previous [lindex $chain 0]]]
    }
    set upstream [dict create]
    dict for {iterm point} $load_points {
        set points [dict create $point 1]
        while {[dict exists $previous $point]} {
            set point [dict get $previous $point]
            dict set points $point 1
        }
        dict set upstream $iterm $points
    }

    # Wire delay grows with the square of the length.
    set cuts  [expr {max(1, int(ceil(sqrt($worst_slew / $target))) - 1)}]
    set moved [dict create]
    set next_input ""
    for {set cut $cuts} {$cut >= 1} {incr cut -1} {
        set at [expr {$length * $cut / double($cuts + 1)}]
        foreach near [lrange $chain 0 end-1] far [lrange $chain 1 end] {
            if {[dict get $distance $far] >= $at} {
                break
            }
        }
        set share [expr {($at - [dict get $distance $near]) / max(1.0, [dict get $distance $far] - [dict get $distance $near])}]
        set x [expr {([lindex $near 0] + $share * ([lindex $far 0] - [lindex $near 0])) / double($dbu)}]
        set y [expr {([lindex $near 1] + $share * ([lindex $far 1] - [lindex $near 1])) / double($dbu)}]

        set loads {}
        dict for {iterm points} $upstream {
            if {![dict exists $moved $iterm] && [dict exists $points $far]} {
                dict set moved $iterm 1
                lappend loads [iterm_pin $iterm]
            }
        }
        if {$next_input ne ""} {
            lappend loads $next_input
        }
        set buffer [insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] \
                        -buffer_name $prefix -net_name ${prefix}_net]
        set next_input [get_pins [get_full_name $buffer]/A]
    }
    return $cuts
}
