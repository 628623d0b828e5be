set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_length 0.2

# PORTS BY NAME
set bits {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        dict lappend bits $base [list $index $name]
    } else {
        dict lappend bits $name [list -1 $name]
    }
}

proc expand_entry {bits entry} {
    set found {}
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $entry -> base low high]} {
        foreach bit [lsort -integer -index 0 [dict get $bits $base]] {
            if {[lindex $bit 0] >= $low && [lindex $bit 0] <= $high} {
                lappend found [lindex $bit 1]
            }
        }
        return $found
    }
    foreach base [lsort [dict keys $bits]] {
        if {[string match $entry $base]} {
            foreach bit [lsort -integer -index 0 [dict get $bits $base]] {
                lappend found [lindex $bit 1]
            }
        }
    }
    if {![llength $found]} {
        error "pins.tcl: $entry matches no port"
    }
    return $found
}

# EDGES
# Pins are spread evenly over the core's span of the edge and alternate
# between the two layers that cross it, so that neighbours on one layer stay
# two pitches apart or more.
set placed {}
foreach edge {north south east west} {
    set variable PINS_[string toupper $edge]
    if {![info exists ::env($variable)]} continue
    set names {}
    foreach entry $::env($variable) {
        lappend names {*}[expand_entry $bits $entry]
    }

    if {$edge in {north south}} {
        set layers $::env(PIN_LAYERS_ACROSS_X)
        set start [expr {[$core xMin] / double($dbu)}]
        set span [expr {[$core dx] / double($dbu)}]
        set across [expr {($edge eq "north" ? [$die yMax] : [$die yMin]) / double($dbu)}]
    } else {
        set layers $::env(PIN_LAYERS_ACROSS_Y)
        set start [expr {[$core yMin] / double($dbu)}]
        set span [expr {[$core dy] / double($dbu)}]
        set across [expr {($edge eq "east" ? [$die xMax] : [$die xMin]) / double($dbu)}]
    }

    # Same-layer neighbours must sit two tracks apart or more
    set step [expr {$span / [llength $names]}]
    foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        set pitch [expr {[$layer getPitch] / double($dbu)}]
        if {[llength $layers] * $step < 2 * $pitch} {
            error "pins.tcl: [llength $names] pins on the $edge edge leave [format %.3f $step] um each, too dense for $layer_name"
        }
    }

    set index 0
    foreach name $names {
        if {[dict exists $placed $name]} {
            error "pins.tcl: $name is listed on the [dict get $placed $name] and $edge edges"
        }
        dict set placed $name $edge
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
        set along [expr {$start + ($index + 0.5) * $step}]
        if {$edge in {north south}} {
            set location [list $along $across]
            set size [list $width $pin_length]
        } else {
            set location [list $across $along]
            set size [list $pin_length $width]
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts "[llength $names] pins on the $edge edge, [format %.3f $step] um apart on [join $layers { and }]"
}

# Every signal port needs an edge
foreach base [dict keys $bits] {
    foreach bit [dict get $bits $base] {
        if {![dict exists $placed [lindex $bit 1]]} {
            error "pins.tcl: [lindex $bit 1] is on no edge"
        }
    }
}
