# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own beside the pin, a twin of the
# nearest leaf buffer that the tree builder grew from the pin's own clock net,
# fed from the same net. Leaves behind a clock gate trace back to the gate
# and are passed over, while the tree's own clock and delay buffers are
# followed. Two SRAM clock pins (50 fF) hung on one leaf took its flops to a
# 60.7 ps clock slew at TT in run lane-base-full-pass, against 14 ps on a
# typical leaf.
proc tree_root {net} {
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

set block [ord::get_db_block]
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks 0
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
            incr sinks
        }
    }
    if {$sinks > 0} {
        dict lappend leaves [[tree_root $net] getName] [list $inst $net]
    }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sram_buffers 0
foreach entry $::sram_clock_pins {
    lassign $entry pin root
    set box [$pin getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    if {![dict exists $leaves [$root getName]]} {
        error "post_cts: no register leaf of [$root getName] for [[$pin getInst] getName]"
    }
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves [$root getName]] {
        lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set leaf_buffer [lindex $best 0]
    set master [$leaf_buffer getMaster]
    set name "clkbuf_sram_$sram_buffers"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "clknet_sram_$sram_buffers"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    incr sram_buffers

    # Beside the pin's edge of the macro, legalized after repair
    set macro [[$pin getInst] getBBox]
    if {2 * $x < [$macro xMin] + [$macro xMax]} {
        set buffer_x [expr {[$macro xMin] - 2 * [$master getWidth]}]
    } else {
        set buffer_x [expr {[$macro xMax] + [$master getWidth]}]
    }
    $buffer setLocation $buffer_x [expr {$y - $y % $row_height}]
    $buffer setPlacementStatus PLACED
    puts "post_cts: [[$pin getInst] getName]/clk on $name, a twin of [$leaf_buffer getName] [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# SCAN CHAINS BY CLOCK LEAF
# The chains are stitched again now that the leaves are known, so that
# nearly every link joins two flops on one leaf and needs no hold buffer.
source [file join [file dirname [info script]] scan_reorder.tcl]

# PORT BUDGETS AGAINST THE TREE
# The port delays count from the mean arrival at the registers, which exists
# only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# A scan link between two flops on one clock leaf has no skew but that of
# the leaf's own wires, so it is repaired to SCAN_HOLD_MARGIN in a second
# pass, and every other path to HOLD_SLACK_MARGIN.
set leaf_links {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set launch_clock [[$driver getInst] findITerm CLK]
    if {$launch_clock eq "NULL" || [$launch_clock getNet] ne [[$inst findITerm CLK] getNet]} continue
    lappend leaf_links [sta::find_pin "[$inst getName]/SI"]
}
puts "post_cts: [llength $leaf_links] scan links within a clock leaf"
set_false_path -hold -to $leaf_links

# Hold repair may use the kit's LVT delay cells, which the platform's bar on
# *xp* cells keeps out of every other step. They give more delay for their
# area than BUFx2, so a path takes fewer cells.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing_helper
unset_path_exceptions -hold -to $leaf_links
repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
