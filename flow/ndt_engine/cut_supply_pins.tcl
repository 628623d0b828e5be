# Run on the views' copy of a partition database, before its abstract is
# written. The drop analysis ties each supply pin rectangle of a block to one
# node at its centre, so a full-length M6 strap makes the whole partition
# current run along the strap. Pieces of 5.4 um with 0.6 um gaps, wider than
# an M7 strap of the top, spread the current as the partition's own grid
# does and never take two vias under one M7 strap. The metal stays as drawn.
set piece [expr {int(5.4 * 1000)}]
set gap [expr {int(0.6 * 1000)}]

read_db $::env(CUT_DATABASE)
set block [ord::get_db_block]
set db_units [[ord::get_db_tech] getDbUnitsPerMicron]
set piece [expr {$piece * $db_units / 1000}]
set gap [expr {$gap * $db_units / 1000}]

foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "cut_supply_pins: no $name pin"
    }

    # STRAPS
    set straps {}
    foreach bpin [$bterm getBPins] {
        set status [$bpin getPlacementStatus]
        foreach box [$bpin getBoxes] {
            lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
    }

    # PIECES
    set count 0
    foreach strap $straps {
        lassign $strap layer x1 y1 x2 y2
        set along_x [expr {$x2 - $x1 >= $y2 - $y1}]
        set start [expr {$along_x ? $x1 : $y1}]
        set end [expr {$along_x ? $x2 : $y2}]
        for {set low $start} {$low < $end} {set low [expr {$low + $piece + $gap}]} {
            set high [expr {min($low + $piece, $end)}]
            set bpin [odb::dbBPin_create $bterm]
            if {$along_x} {
                odb::dbBox_create $bpin $layer $low $y1 $high $y2
            } else {
                odb::dbBox_create $bpin $layer $x1 $low $x2 $high
            }
            $bpin setPlacementStatus $status
            incr count
        }
    }
    puts "cut_supply_pins: $name [llength $straps] straps in $count pieces"
}

write_db $::env(CUT_DATABASE)
