# HOLD ROUND OF THE TOP
# The ECO stage repairs hold to 10 ps on the extraction of the first route
# and then routes every signal net again, which moves the hold slack of the
# inputs with the register that the port delays count from. On revision B
# that route left the flow's extraction at -0.3 ps of hold and sign-off at
# -1.9 ps at FF, on the two registers behind map_data[43] (run
# engine-revb-hold-round). This round repairs hold alone on the extraction
# of the ECO's route, with a margin of TOP_HOLD_MARGIN ps, and routes only
# the nets of the cells that it adds, resizes or joins over the wires of
# every other net, so that the timing that the repair read stays. With no
# change the database passes on unchanged.
#
# Before the repair it takes back hold buffers that a path under the ECO's
# setup margin (TOP_HOLD_SETUP_MARGIN ps) no longer needs. The hold buffers
# were set at the tree's stage against its clock estimates; on the routed
# base the seven in front of u_map_buffer/in_ready left 33 ps of hold at FF
# while that input path kept 22.6 ps of setup at SS, which flat timing, with
# its input delays counted from a lane register 25 ps later, read as -1.0 ps
# (run engine-read-mux-rebuild).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco.odb 5_route.sdc
set block [ord::get_db_block]
set hold_margin $::env(TOP_HOLD_MARGIN)
set spef $::env(RESULTS_DIR)/5_7_hold_before.spef
if { ![file exists $spef] || [file size $spef] == 0 } {
  error "hold: $spef from the extraction session is missing"
}

proc report_hold { label } {
  puts "hold $label: setup [format %.1f [sta::worst_slack -max]] ps,\
    hold [format %.1f [sta::worst_slack -min]] ps,\
    slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
}

# TIMING ON THE EXTRACTION
# The global routes give the resizer a source for the nets that it adds
# (EST-0027 otherwise); the extraction then replaces them on every net. The
# constraints are read again after the extraction, so that the port delays
# count from the register nearest the extracted mean (eco_read_spef.tcl).
# The fillers go first: removed after the estimate, they leave the
# estimator's invalid set full and global_route -start_incremental stops
# with EST-0104 (first trial of this round, on revision B).
remove_fillers
source $::env(FASTROUTE_TCL)
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
report_hold before
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1

# REPAIR
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# GATED TREES
# An early gated tree gets delay stages in front of its gate
# (gate_delay.tcl gives the case), made by the resizer after the snapshot,
# so that they are new cells of the round and the repair below times the
# moved tree. The constraints are read again, so that the port delays
# follow the moved mean.
source [file join [file dirname [info script]] gate_delay.tcl]
set gate_delay_added [gate_delay_apply [gate_delay_plan]]
puts "gate delay: [llength $gate_delay_added] buffers added"
if { [llength $gate_delay_added] } {
  set ::clock_tree_built 1
  source $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  gate_delay_report moved
  report_hold gated
}

# SLEW ON THE ROUTE
# The bound keeps 10% below Liberty's 320 ps, since each half is routed
# again on its own guides. Nets of 40 um or less keep the repair's buffers.
# The ways are read here on the extraction, and the buffers are put in
# after the hold repair.
source [file join [file dirname [info script]] route_slew.tcl]
set route_slew_bound 288
set route_slew_plan [route_slew_plan $route_slew_bound 40]

# HOLD SURPLUS
# A hold buffer goes when the path through it has less setup slack than the
# margin and its hold slack stays at least 5 ps over TOP_HOLD_MARGIN without
# its largest delay of any corner. The buffers are taken one at a time,
# worst setup first, and the timing is read again after each, so a second
# buffer on the same path counts the first one's loss. The repair that
# follows mends any endpoint that the new wire leaves under the margin. The
# net that remains of the two is routed again whole.
set setup_margin $::env(TOP_HOLD_SETUP_MARGIN)
proc hold_buffers { } {
  set found {}
  foreach inst [get_cells -quiet *hold*] {
    set name [get_full_name $inst]
    if { ![regexp {(^|/)hold[0-9]+$} $name] } continue
    set cell [get_property $inst ref_name]
    if { ![string match BUF* $cell] } continue
    lappend found $name
  }
  return $found
}
proc buffer_delay { name } {
  set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
  set delay 0.0
  foreach property {delay_max_rise delay_max_fall} {
    set delay [expr {max($delay, [get_property $edge $property])}]
  }
  return $delay
}
set joined {}
set taken 0
while { 1 } {
  set best {}
  foreach name [hold_buffers] {
    set pin [get_pins $name/Y]
    set setup [get_property $pin slack_max]
    if { $setup >= $setup_margin } continue
    set hold [expr {[get_property $pin slack_min] - [buffer_delay $name]}]
    if { $hold < $hold_margin + 5 } continue
    if { $best eq {} || $setup < [lindex $best 1] } {
      set best [list $name $setup $hold]
    }
  }
  if { $best eq {} } break
  lassign $best name setup hold
  set inst [$block findInst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend nets [$net getName]
    }
  }
  puts [format "hold surplus: %s goes, setup %.1f ps, hold %.1f ps without it" $name $setup $hold]
  # remove_buffers with no instance removes buffers of its own choice, so
  # the one named must exist before and be the only one gone after.
  set before [llength [$block getInsts]]
  remove_buffers [get_cells $name]
  if { [$block findInst $name] ne "NULL" || [llength [$block getInsts]] != $before - 1 } {
    error "hold surplus: remove_buffers did not take exactly $name"
  }
  lappend joined {*}$nets
  incr taken
}
puts "hold surplus: $taken buffers taken back"
report_hold surplus

repair_timing -hold -hold_margin $hold_margin -verbose
report_hold repaired

set route_slew_added [route_slew_apply $route_slew_plan BUFx12f_ASAP7_75t_L]
puts "route slew: [llength $route_slew_added] buffers added"

# LEGALIZATION
# Only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [dict get $placed $name] eq \
       [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

if { [llength $changed] == 0 && $taken == 0 } {
  puts "hold: no endpoint under $hold_margin ps, no surplus and no load over $route_slew_bound ps of slew, the database passes on unchanged"
  file copy -force $::env(RESULTS_DIR)/5_6_eco.odb $::env(RESULTS_DIR)/5_route.odb
  exit
}

# ROUTING
# A buffer put in front of loads changes the driver's net and makes a new
# one, and both touch the buffer, so the nets on the changed cells are
# every net whose connections changed. Those lose their wires; every other
# net keeps its own.
set removed 0
foreach inst $changed {
  puts "hold: changed [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
}
foreach name [lsort -unique $joined] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    puts "hold: joined net $name"
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
set bare 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
       && [$net getWire] eq "NULL" } {
    incr bare
  }
}
puts "hold: [llength $changed] cells new or resized, $taken taken back, $bare nets to route ($removed wires removed here,\
  the others by the repair)"
global_route -end_incremental -allow_congestion

set route_args [list -output_drc $::env(REPORTS_DIR)/5_7_hold_drc.rpt -verbose 1 -droute_end_iter 64]
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
set violations [detailed_route_num_drvs]
if { $violations > 0 } {
  error "hold: $violations routing violations remain"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_7_hold_antennas.log
if { ![design_is_routed] } {
  error "hold: the design has unrouted nets"
}

# FILL AND CONNECTIONS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the extraction, which rewrites the wires.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# TIMING AFTER THE ROUND
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_7_hold_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_7_hold_after.spef
}
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_hold after
gate_delay_report after
set route_slew_left [route_slew_pins $route_slew_bound 40]
puts "route slew after: [llength $route_slew_left] loads over $route_slew_bound ps"
foreach item $route_slew_left {
  puts [format "route slew after: %s %.1f ps" {*}[lrange $item 0 1]]
}
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
