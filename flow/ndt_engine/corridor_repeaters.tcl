source $::env(TOP_PLAN)

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::repeater_count 0

# REPEATER PITCH
# A BUFx4 at the slow corner keeps 90 um of wire under the repair's slew
# target of 256 ps. The lane columns are 171.5 um apart, so one repeater
# stands between the two columns of a trunk bit.
set ::pitch [expr {round(90.0 * $::dbu)}]

set ::group [$block findGroup corridor]
if {$::group eq "NULL"} {
    error "corridor_repeaters: the floorplan has no corridor group"
}
set ::members {}
foreach inst [$::group getInsts] {
    dict set ::members [$inst getId] 1
}

# Cells cannot sit on a partition or macro, so a chain takes its way
# around them. Each box is shrunk by a micron, because block pins lie just
# inside their edges.
set ::blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::blocked [list [expr {[$box xMin] + $::dbu}] [expr {[$box yMin] + $::dbu}] \
            [expr {[$box xMax] - $::dbu}] [expr {[$box yMax] - $::dbu}]]
    }
}
lassign [lmap value $plan_corridor_region {expr {round($value * $::dbu)}}] ::region_x0 ::region_y0 ::region_x1 ::region_y1
lassign [lmap value $plan_core {expr {round($value * $::dbu)}}] ::core_x0 ::core_y0 ::core_x1 ::core_y1

proc leg_is_free {x0 y0 x1 y1} {
    lassign [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] left right bottom top
    foreach box $::blocked {
        lassign $box bx0 by0 bx1 by1
        if {$right > $bx0 && $left < $bx1 && $top > $by0 && $bottom < $by1} { return 0 }
    }
    return 1
}

# The middle of the free column nearest to both ends, between the blocks
# that a vertical leg from y0 to y1 would cross
proc channel_x {x0 y0 x1 y1} {
    set spans {}
    foreach box $::blocked {
        lassign $box bx0 by0 bx1 by1
        if {max($y0, $y1) > $by0 && min($y0, $y1) < $by1} { lappend spans [list $bx0 $bx1] }
    }
    set best ""
    set edge $::core_x0
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $::core_x1 $::core_x1]]] {
        lassign $span start end
        if {$start - $edge > 2 * $::dbu} {
            set middle [expr {($edge + $start) / 2}]
            set cost [expr {abs($middle - $x0) + abs($middle - $x1)}]
            if {$best eq "" || $cost < $best_cost} {
                set best $middle
                set best_cost $cost
            }
        }
        set edge [expr {max($edge, $end)}]
    }
    return $best
}

# Corners of the way from one point to another: one bend where either
# L-shaped way is free, or else up or down a free column between blocks
proc way {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    if {[leg_is_free $x0 $y0 $x0 $y1] && [leg_is_free $x0 $y1 $x1 $y1]} {
        return [list $from [list $x0 $y1] $to]
    }
    if {[leg_is_free $x0 $y0 $x1 $y0] && [leg_is_free $x1 $y0 $x1 $y1]} {
        return [list $from [list $x1 $y0] $to]
    }
    set column [channel_x $x0 $y0 $x1 $y1]
    if {$column eq ""} {
        error "corridor_repeaters: no free column between ($x0, $y0) and ($x1, $y1)"
    }
    return [list $from [list $column $y0] [list $column $y1] $to]
}

# The point at a given distance along a way
proc point_along {corners distance} {
    foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
        lassign $start x0 y0
        lassign $end x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length} {
            set fraction [expr {$length ? double($distance) / $length : 0.0}]
            return [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lindex $corners end]
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc new_repeater {x y input} {
    set name corridor_repeater_[incr ::repeater_count]
    set inst [odb::dbInst_create [ord::get_db_block] $::repeater_master $name]
    set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {$x - [$::repeater_master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED

    # Repeaters that stand inside the corridor region join its group, or
    # the legalizer would push them out of it.
    if {$x >= $::region_x0 && $x <= $::region_x1 && $y >= $::region_y0 && $y <= $::region_y1} {
        $::group addInst $inst
    }
    return $inst
}

# Repeaters at most a pitch apart along the way from one point to another.
# The loads move to the end of the chain, whose net is returned.
proc insert_chain {net loads from to} {
    set corners [way $from $to]
    set length 0
    foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
        set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    }
    set count [expr {($length + $::pitch - 1) / $::pitch - 1}]
    set input $net
    for {set step 1} {$step <= $count} {incr step} {
        set inst [new_repeater {*}[point_along $corners [expr {$step * $length / ($count + 1)}]] $input]
        set input [[$inst findITerm Y] getNet]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    return $input
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc signal_iterms {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { lappend found $iterm }
    }
    return $found
}

proc in_corridor {y} {
    expr {min(max($y, $::region_y0), $::region_y1)}
}

# TRUNK BITS
# A bit of the request bus leaves the corridor register for one pin on each
# lane, the west column of lanes (u_lane0, u_lane2) and the east column
# 171.5 um further east at the same offset. Each column gets a repeater in
# the corridor between its north and south pin, at the height of the
# register. The column nearer the register is fed first and passes the bit
# on to the other through the chain.
set lanes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ndt_lane"} continue
    set inst
}]
if {[llength $lanes] != 4} {
    error "corridor_repeaters: [llength $lanes] lanes found, 4 expected"
}

# Timing-driven global placement leaves buffer trees on the trunk bits.
# They are taken out, so the plan starts from the corridor register.
proc remove_trunk_buffers {net} {
    while {[set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $::members [$inst getId]]} break
        set input [[$inst findITerm A] getNet]
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
    return $net
}

foreach lane $lanes {
    foreach iterm [$lane getITerms] {
        if {[string match req_data* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            remove_trunk_buffers [$iterm getNet]
        }
    }
}
set trunk_nets {}
foreach iterm [[lindex $lanes 0] getITerms] {
    if {[string match req_data* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend trunk_nets [$iterm getNet]
    }
}

set trunk_bits 0
set chained {}
foreach net $trunk_nets {
    set driver [net_driver $net]
    if {$driver eq "" || ![dict exists $::members [[$driver getInst] getId]]} {
        error "corridor_repeaters: [$net getName] is not driven from the corridor"
    }
    set columns {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] ne [[lindex $lanes 0] getMaster]} continue
        lassign [pin_point $iterm] x y
        dict lappend columns $x $iterm
    }
    if {[dict size $columns] != 2 || [lsort -unique [lmap {x pins} $columns { llength $pins }]] ne "2"} {
        error "corridor_repeaters: [$net getName] does not reach two lanes in each column"
    }
    lassign [pin_point $driver] driver_x driver_y
    set y [in_corridor $driver_y]
    lassign [dict keys $columns] near_x far_x
    if {abs($far_x - $driver_x) < abs($near_x - $driver_x)} {
        lassign [list $far_x $near_x] near_x far_x
    }

    set near [new_repeater $near_x $y $net]
    foreach iterm [dict get $columns $near_x] {
        $iterm disconnect
        $iterm connect [[$near findITerm Y] getNet]
    }
    set far [new_repeater $far_x $y $net]
    foreach iterm [dict get $columns $far_x] {
        $iterm disconnect
        $iterm connect [[$far findITerm Y] getNet]
    }
    insert_chain [[$near findITerm Y] getNet] [list [$far findITerm A]] [list $near_x $y] [list $far_x $y]
    insert_chain $net [list [$near findITerm A]] [list $driver_x $driver_y] [list $near_x $y]
    incr trunk_bits
    dict set chained [$net getId] 1
}

# LONG BRANCHES
# Every other net into or out of the corridor register, the reduction's
# first stage or a lane, whose driver has one load more than a pitch away,
# gets repeaters on the way to that load. Its near loads stay on the
# driver. Nets with several far loads (selects, resets, scan enable) stay
# with repair.
set lane_ids [lmap inst $lanes { $inst getId }]
set long_nets 0
foreach net [$block getNets] {
    if {[dict exists $chained [$net getId]] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    if {[string match corridor_repeater_* [$net getName]]} continue
    set iterms [signal_iterms $net]
    if {[llength $iterms] < 2 || [llength $iterms] > 9} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [pin_point $driver] x0 y0
    set far {}
    foreach iterm $iterms {
        if {$iterm eq $driver} continue
        lassign [pin_point $iterm] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) > $::pitch} { lappend far $iterm }
    }
    if {[llength $far] != 1} continue
    set load [lindex $far 0]
    if {[$load isOutputSignal]} continue
    set touches 0
    foreach iterm [list $driver $load] {
        set inst [$iterm getInst]
        if {[dict exists $::members [$inst getId]] || [$inst getId] in $lane_ids} { set touches 1 }
    }
    if {!$touches} continue
    insert_chain $net [list $load] [list $x0 $y0] [pin_point $load]
    incr long_nets
}

global_connect
puts "corridor_repeaters: $trunk_bits trunk bits and $long_nets long branches, $::repeater_count repeaters"
