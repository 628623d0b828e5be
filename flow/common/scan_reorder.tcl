set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Net at the top of a clock net's tree, through the tree's own buffers
proc clock_tree_root {net} {
    while {true} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match {clkbuf_*} [$inst getName]] && ![string match {delaybuf_*} [$inst getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Removes a buffer or inverter that drives nothing, then its unloaded drivers
proc remove_unloaded_buffer {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver eq ""} return
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} return
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input_net ne "NULL"} {
        remove_unloaded_buffer $input_net
    }
}

# Leaves in bands across the region, each band opposite to the last
proc leaf_serpentine {leaves band falling} {
    set bands {}
    foreach leaf $leaves {
        dict lappend bands [expr {int([lindex $leaf 1] / $band)}] $leaf
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$falling} { set keys [lreverse $keys] }
    set order {}
    set forward 1
    foreach key $keys {
        set line [lsort -real -index 0 [dict get $bands $key]]
        if {!$forward} { set line [lreverse $line] }
        lappend order {*}$line
        set forward [expr {!$forward}]
    }
    return $order
}

# SCAN FLOPS BY CLOCK LEAF
set leaf_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
        error "scan_reorder: [$inst getName] has no clock"
    }
    dict lappend leaf_flops [$leaf getName] [list {*}[$inst getLocation] $inst]
}
set leaf_centers [dict create]
dict for {leaf members} $leaf_flops {
    set x 0.0
    set y 0.0
    foreach flop $members {
        set x [expr {$x + [lindex $flop 0]}]
        set y [expr {$y + [lindex $flop 1]}]
    }
    dict set leaf_centers $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# CHAINS BY SLICES IN X
# Chain i takes the i-th slice of the flops, ordered by the x of their leaf,
# so that a leaf is cut only where a slice ends.
set flops {}
foreach leaf [dict keys $leaf_flops] {
    foreach flop [lsort -integer -index 0 [dict get $leaf_flops $leaf]] {
        lappend flops [list [lindex [dict get $leaf_centers $leaf] 0] $leaf $flop]
    }
}
set flops [lsort -real -index 0 $flops]
set total [llength $flops]
if {$total < $chains} {
    error "scan_reorder: $total scan flops for $chains chains"
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set crossings 0
set orders [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [dict create]
    foreach entry [lrange $flops $first $last] {
        lassign $entry center leaf flop
        dict lappend members $leaf $flop
    }

    # PASSES
    # Each clock tree in the slice gets a pass of its own, away from the
    # scan ports and back in turn, so that a chain crosses between trees once
    # a pass. With an odd count the largest pass is split at its middle in x,
    # so that both ends of the chain lie near the ports.
    set trees [dict create]
    foreach leaf [dict keys $members] {
        set root [[clock_tree_root [$block findNet $leaf]] getName]
        lassign [dict get $leaf_centers $leaf] x y
        dict lappend trees $root [list $x $y $leaf]
    }
    set passes {}
    foreach root [lsort [dict keys $trees]] {
        lappend passes [lsort -real -index 0 [dict get $trees $root]]
    }
    if {[llength $passes] % 2} {
        set largest 0
        for {set i 1} {$i < [llength $passes]} {incr i} {
            if {[llength [lindex $passes $i]] > [llength [lindex $passes $largest]]} {
                set largest $i
            }
        }
        set pass [lindex $passes $largest]
        set half [expr {[llength $pass] / 2}]
        set passes [lreplace $passes $largest $largest \
            [lrange $pass 0 [expr {$half - 1}]] [lrange $pass $half end]]
    }

    # ORDER
    # Leaves follow a serpentine whose bands are about one leaf apart, and
    # the flops of a leaf are taken nearest first from where the chain stands.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set box [[lindex [$port getBPins] 0] getBBox]
    set here [list [$box xCenter] [$box yCenter]]
    set order {}
    set falling [expr {[$box yCenter] > [[$block getCoreArea] yCenter]}]
    set previous_leaf ""
    foreach pass $passes {
        set x_low [lindex $pass 0 0]
        set x_high [lindex $pass end 0]
        set y_values [lsort -real [lmap leaf $pass {lindex $leaf 1}]]
        set area [expr {max(1.0, ($x_high - $x_low) * ([lindex $y_values end] - [lindex $y_values 0]))}]
        set band [expr {max($row_height, sqrt($area / [llength $pass]))}]
        foreach leaf [leaf_serpentine $pass $band $falling] {
            set remaining [dict get $members [lindex $leaf 2]]
            while {[llength $remaining]} {
                set best 0
                set best_distance -1
                for {set i 0} {$i < [llength $remaining]} {incr i} {
                    lassign [lindex $remaining $i] x y
                    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                    if {$best_distance < 0 || $distance < $best_distance} {
                        set best $i
                        set best_distance $distance
                    }
                }
                set flop [lindex $remaining $best]
                set remaining [lreplace $remaining $best $best]
                set here [lrange $flop 0 1]
                lappend order [lindex $flop 2]
            }
            if {$previous_leaf ne ""} {
                incr crossings
            }
            set previous_leaf [lindex $leaf 2]
        }
        set falling [expr {!$falling}]
    }

    dict set orders $chain $order
    puts "scan_reorder: chain $chain has [llength $order] flops in [llength $passes] passes"
}
puts "scan_reorder: $crossings links between clock leaves"

# RELINK
# scan_in keeps its buffer and scan_out its own. Buffers that repair
# placed on the old links and that now drive nothing are removed.
set old_nets {}
dict for {chain order} $orders {
    set shift_net [[[$block findInst "scan_in_${chain}_buffer"] findITerm Y] getNet]
    foreach inst $order {
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} {
            lappend old_nets [[$input getNet] getName]
        }
        $input disconnect
        $input connect $shift_net
        set shift_net [[$inst findITerm QN] getNet]
        if {$shift_net eq "NULL"} {
            error "scan_reorder: [$inst getName] has no net on QN"
        }
    }
    set output [[$block findInst "scan_out_${chain}_buffer"] findITerm A]
    lappend old_nets [[$output getNet] getName]
    $output disconnect
    $output connect $shift_net
}
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        remove_unloaded_buffer $net
    }
}
