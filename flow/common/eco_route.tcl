source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ROUTING
# Only a block whose wires the repair removed is routed again.
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
       && [$net getWire] eq "NULL" } {
    incr unrouted
  }
}
puts "eco route: $unrouted nets without wires"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -droute_end_iter 64]
if { $unrouted > 0 } {
  detailed_route {*}$route_args
  set rounds 0
  while { [check_antennas] && $rounds < 3 } {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  set violations [detailed_route_num_drvs]
  if { $violations > 0 } {
    error "eco route: $violations routing violations remain"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  error "eco route: the design has unrouted nets"
}

# FILL AND CONNECTIONS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the extraction, because OpenRCX rewrites
# every wire and drops the router's M2 patches at stacked V1 and V2 vias.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# TIMING AFTER THE ECO
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
puts "eco after: setup [format %.1f [sta::worst_slack -max]] ps,\
  hold [format %.1f [sta::worst_slack -min]] ps,\
  setup tns [format %.1f [sta::total_negative_slack -max]] ps,\
  slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
