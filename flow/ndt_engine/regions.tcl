source $::env(TOP_PLAN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $plan_keepout {expr {round($value * $dbu)}}] keep_x0 keep_y0 keep_x1 keep_y1

# KEEP-OUT
# Nothing of the block below M8 may enter the keep-out: no cell, pin,
# wire or supply strap.
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

# Rows under the keep-out start east of it
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keep_y1 || [$box yMax] <= $keep_y0 || [$box xMin] >= $keep_x1} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set start [expr {$keep_x1 + ($site_width - ($keep_x1 - [$box xMin]) % $site_width) % $site_width}]
    set sites [expr {([$box xMax] - $start) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $site_width
}

# CORRIDOR
# The pair bus register, the refill mux and the first reduction stage are
# held between the lane rows. The legalizer keeps every other cell out of a
# region, and clock and repair buffers join no group, so the region leaves
# free rows along both lane edges.
lassign [lmap value $plan_corridor_region {expr {round($value * $dbu)}}] x0 y0 x1 y1
set region [odb::dbRegion_create $block corridor]
odb::dbBox_create $region $x0 $y0 $x1 $y1
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region corridor]
foreach pattern $::env(CORRIDOR_INSTANCES) {
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {!$members} {
        error "regions.tcl: no instance matches $pattern"
    }
    puts "corridor: $members instances match $pattern"
}
