# READ MUX (before the first global placement)
# All 256 sbuf_rd_data pins of the front end lie on its north edge. In
# revision B the east column beside the front end is 15 um wide, and its
# placement put 139 of the gates that drive these pins more than 40 um
# away, some in the row strip under the southern SRAMs, 216 to 277 um from
# their pin; its global route read setup -118 ps into these pins (run
# engine-revb-first-route). In the base, with a column 43 um wide, 38 of
# the gates stood more than 40 um away; flat timing of the base then missed
# setup into the front end behind such a gate, whose slow edge (129.6 ps)
# makes the hold buffer inside the front end behind its pin take 130.6 ps,
# which the front end's view does not show (runs engine-eco-margin,
# engine-tree-tail-rebuild).
#
# Each gate is therefore set next to its pin, in the first four rows along
# the front end's north edge (above the rows' 2 um halo), and locked for
# the global placements, which then place the rest of the read mux against
# them; revision B placed so passed flat timing at every corner (run
# engine-revb-read-mux). The global placement's hook (global_place.tcl)
# frees them again for sizing and detailed placement. A placement region
# was tried first: the global placer counted 2,107 um2 of fixed cells in
# the 163 um2 band and diverged (GPL-0305).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set frontend [$block findInst u_frontend]
if {$frontend eq "NULL" || ![$frontend isFixed]} {
    error "read_mux.tcl: u_frontend is missing or not placed"
}
set fe_box [$frontend getBBox]
set x_lo [$fe_box xMin]
set x_hi [$fe_box xMax]
set y_edge [$fe_box yMax]

# The first four rows that span the front end's width above its edge, that
# is, above the rows' halo round the front end, each with the cells already
# in it (taps).
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y_edge || [$box xMin] > $x_lo || [$box xMax] < $x_hi} {
        continue
    }
    lappend rows [list [$box yMin] [$box yMax] [$row getOrient] [[$row getSite] getWidth] [$box xMin]]
}
set rows [lrange [lsort -integer -index 0 $rows] 0 3]
if {[llength $rows] != 4 || [lindex $rows 0 0] - $y_edge > 3 * $dbu} {
    error "read_mux.tcl: no four full rows within 3 um of the front end's north edge"
}
set taken {}
foreach row $rows {
    lassign $row y0 y1
    set spans {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMax] > $x_lo && [$box xMin] < $x_hi} {
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    lappend taken $spans
}

# Drivers in the order of their pins along the edge.
set drivers {}
foreach iterm [$frontend getITerms] {
    if {![string match {sbuf_rd_data*} [[$iterm getMTerm] getName]]} {
        continue
    }
    set driver NULL
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
    }
    if {$driver eq "NULL"} {
        error "read_mux.tcl: u_frontend/[[$iterm getMTerm] getName] has no driving cell"
    }
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    lappend drivers [list $pin_x $driver]
}
if {[llength $drivers] != 256} {
    error "read_mux.tcl: [llength $drivers] sbuf_rd_data pins on u_frontend, expected 256"
}

# Each gate goes to the row that can take it nearest its pin.
set worst 0
foreach entry [lsort -integer -index 0 $drivers] {
    lassign $entry pin_x inst
    set width [[$inst getMaster] getWidth]
    set best {}
    for {set r 0} {$r < 4} {incr r} {
        lassign [lindex $rows $r] y0 y1 orient site row_x
        set x [expr {$pin_x - $width / 2}]
        set x [expr {$row_x + (($x - $row_x + $site - 1) / $site) * $site}]
        set moved 1
        while {$moved} {
            set moved 0
            foreach span [lindex $taken $r] {
                lassign $span a b
                if {$x < $b && $x + $width > $a} {
                    set x [expr {$row_x + (($b - $row_x + $site - 1) / $site) * $site}]
                    set moved 1
                }
            }
        }
        if {$x + $width > $x_hi} {
            continue
        }
        set cost [expr {abs($x + $width / 2 - $pin_x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $r $x]
        }
    }
    if {$best eq ""} {
        error "read_mux.tcl: no room for [$inst getName] on the front end's north edge"
    }
    lassign $best cost r x
    lassign [lindex $rows $r] y0 y1 orient
    $inst setOrient $orient
    $inst setLocation $x $y0
    $inst setPlacementStatus LOCKED
    set spans [lindex $taken $r]
    lappend spans [list $x [expr {$x + $width}]]
    lset taken $r $spans
    set worst [expr {max($worst, $cost)}]
}
puts [format "read mux: %d gates locked on the front end's north edge, at most %.3f um from their pin" \
    [llength $drivers] [expr {double($worst) / $dbu}]]
