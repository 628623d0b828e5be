source $::env(TOP_PLAN)

set block [ord::get_db_block]

# PARTITIONS
dict for {name spec} $plan_partitions {
    lassign $spec master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "macros.tcl: no instance $name of $master"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus LOCKED
}

# SCAN BUFFER
# Banks in name order take the plan's slots: two pairs, each with its pins
# facing a shared channel.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != [llength $plan_srams]} {
    error "macros.tcl: [llength $banks] scan buffer macros for [llength $plan_srams] slots"
}
foreach name $banks slot $plan_srams {
    lassign $slot x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [$block findInst $name] setPlacementStatus LOCKED
}
