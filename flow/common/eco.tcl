source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# CONSTRAINTS WITH THE BUILT TREE
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# EXTRACTION
# The routed wires are extracted once and read for both corners, as the
# final report does.
proc extract_routed { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_eco { label } {
  puts "eco $label: setup [format %.1f [sta::worst_slack -max]] ps,\
    hold [format %.1f [sta::worst_slack -min]] ps,\
    setup tns [format %.1f [sta::total_negative_slack -max]] ps,\
    slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
}

# The global routes are estimated before the extraction is read, so that
# the resizer has a source of its own for the nets that it changes. Without
# one it times them with wire load models (EST-0027). The extraction then
# replaces the estimate on every net.
source $::env(FASTROUTE_TCL)
estimate_parasitics -global_routing
extract_routed $::env(RESULTS_DIR)/5_4_eco_before.spef
report_eco before
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1

# SNAPSHOT
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Slew first, then setup, then hold, each against the extracted wires of
# the nets that the repair has not touched and the global routes of those
# that it has. The margins cover the gap between this extraction and
# sign-off's.
set setup_margin 10
set hold_margin 10
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
report_eco repaired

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

# ROUTING
# A detailed route over the kept wires rerouted every net on top of them
# (822,000 violations halfway through its first pass on the lane), so once
# any cell has changed, every signal wire is removed and the block is routed
# again from its guides.
set removed 0
if { [llength $changed] > 0 } {
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
}
puts "eco: [llength $changed] cells new, resized or moved, $removed nets to route again"
foreach inst [lrange $changed 0 19] {
  puts "eco: changed [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
global_route -end_incremental

# The router runs in a session of its own, as in the stock flow. The
# extraction above dropped the router's M2 patches from the kept wires, so
# an unchanged block passes on its routed database as it was read.
if { [llength $changed] > 0 } {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
} else {
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
}

