source $::env(TOP_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BUMP FEED POINTS
# Sign-off feeds each rail at these points, so every one must lie on an M9
# strap of its own net.
set missing 0
dict for {rail points} $plan_feed_points {
    set straps {}
    foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach point $points {
        lassign [lmap value $point {expr {round($value * $dbu)}}] x y
        set found 0
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set found 1
                break
            }
        }
        if {!$found} {
            puts "feed_points: $rail point $point is on no M9 strap of $rail"
            incr missing
        }
    }
    puts "feed_points: [llength $points] $rail points checked"
}
if {$missing} {
    error "feed_points: $missing feed points miss their straps"
}
