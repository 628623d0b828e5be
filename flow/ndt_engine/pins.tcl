source $::env(TOP_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $plan_die die_x0 die_y0 die_x1 die_y1

# Ports of a group in name order, buses by bit
proc group_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [get_ports -quiet $pattern]
        if {![llength $found]} {
            error "pins.tcl: no port matches $pattern"
        }
        foreach port $found {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary -unique $names]
}

# The placer reports every pin that it moves from the die edge onto its
# track, which is each one here.
suppress_message PPL 70

# EDGE PINS
# East and west pins sit on M4 tracks, north and south pins on M5 tracks,
# spread evenly over the range that the plan gives each group.
set placed {}
foreach group $plan_pins {
    lassign $group edge patterns first last
    set names [group_ports $patterns]
    set layer [expr {$edge in {east west} ? "M4" : "M5"}]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {east west}} {
        set coordinates [$grid getGridY]
    } else {
        set coordinates [$grid getGridX]
    }
    set count [llength $names]
    set step [expr {($last - $first) / $count}]
    set index 0
    foreach name $names {
        set target [expr {round(($first + ($index + 0.5) * $step) * $dbu)}]
        set position [lindex $coordinates [lsearch -bisect -integer $coordinates $target]]
        if {[dict exists $placed $edge,$position]} {
            error "pins.tcl: $name and [dict get $placed $edge,$position] share a track"
        }
        dict set placed $edge,$position $name
        set along [expr {double($position) / $dbu}]
        switch $edge {
            east  { set location [list $die_x1 $along] }
            west  { set location [list $die_x0 $along] }
            north { set location [list $along $die_y1] }
            south { set location [list $along $die_y0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Every port has a place in the plan
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins.tcl: no place for [llength $unplaced] ports: [lrange $unplaced 0 9]"
}
