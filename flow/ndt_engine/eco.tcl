# ECO REPAIR OF THE TOP
# The top runs the partitions' ECO script (flow/common/eco.tcl) with one
# difference in its global route. On the routed top of run
# engine-closure-pass the incremental global route that closes the repair
# stopped with GRT-0116 (congestion), although the full global route of the
# same placement had no overflow on any layer (11.6% usage): the
# incremental router is started on a database that still carries the
# detailed wires. Since the script then removes every signal wire and the
# block is routed again from its guides, the guides are made here by a new
# full global route of the repaired placement, with the settings of the
# flow's global route stage, which fails on any overflow as that stage
# does. The incremental route is only closed, with congestion allowed.
#
# Three further differences, each from the sign-off of the same run:
#
# Slew margin. Six scan-buffer pins ended over the 320 ps slew limit at SS
# (worst 364 ps). Their nets read at most 254 ps in the ECO's extraction of
# the first route and came out up to 1.43 times slower in the ECO's new
# route of every net, so the repair here keeps 35% below the limit, where
# the flow's stages keep 20%: 0.65 x 320 x 1.43 = 297 ps.
set ::env(SLEW_MARGIN) 35
#
# Setup margin into the front end. Flat timing of the same run read setup
# -11.6 ps on four paths from the scan buffer's select registers through
# sbuf_rd_data into the front end's record registers, where the front end's
# timing view read +11.6 to +21.6 ps: the view is 16 to 33 ps optimistic at
# those pins. The repair therefore sees the front end's clock pin with 35 ps
# more setup uncertainty than the clock's (eco_constraints.tcl). Sign-off
# and the other stages keep the top's constraints as they are.
set ::env(PARTITION_SDC) [file join [file dirname [info script]] eco_constraints.tcl]
#
# Redundant clock buffers. The tree script's long-net split can leave two
# group buffers side by side (0.3 to 0.6 um apart), the first driving only
# the second. Behind one such pair, u_vox_buffer/skid_data[143] sat 60.1 ps
# after the port registers' mean at SS against 47.05 ps. The first buffer of
# every pair whose second buffer drives register clock pins is removed
# before the repair, so that the repair times and routes the tree as it
# stays. Pairs in front of feeds, macros and partition pins are kept, since
# their taps were chosen for the insertion delay that they give.
proc redundant_clock_buffers { block } {
  set found {}
  foreach inst [$block getInsts] {
    if { ![string match clkgroup_* [$inst getName]] } {
      continue
    }
    set out [clock_buffer_output $inst]
    if { $out eq "NULL" } {
      continue
    }
    set loads [net_input_iterms $out]
    if { [llength $loads] != 1 } {
      continue
    }
    set next [[lindex $loads 0] getInst]
    if { ![string match clkgroup_* [$next getName]] } {
      continue
    }
    lassign [$inst getLocation] x1 y1
    lassign [$next getLocation] x2 y2
    if { abs($x1 - $x2) + abs($y1 - $y2) > 2 * [$block getDbUnitsPerMicron] } {
      continue
    }
    set next_out [clock_buffer_output $next]
    set registers 0
    foreach load [net_input_iterms $next_out] {
      if { [[[$load getInst] getMaster] isSequential] } {
        incr registers
      }
    }
    if { $registers > 0 } {
      lappend found [$inst getName]
    }
  }
  return $found
}
proc clock_buffer_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc net_input_iterms { net } {
  set loads {}
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
  }
  return $loads
}
rename repair_design eco_repair_design
proc repair_design { args } {
  set names [redundant_clock_buffers [ord::get_db_block]]
  puts "eco: [llength $names] redundant clock buffers: $names"
  if { [llength $names] > 0 } {
    remove_buffers [get_cells $names]
  }
  eco_repair_design {*}$args
}

# Setup margin. The partitions' script repairs setup to 10 ps. On the top,
# the new route of every net that follows the repair moved the worst setup
# path from +10.6 ps in the repair to -5.6 ps in the extraction of the new
# route (run engine-eco-slew-clock: a corridor register into the map
# buffer's head_data, behind slew buffers that the repair had added), so
# the top's repair keeps 25 ps.
rename repair_timing eco_repair_timing
proc repair_timing { args } {
  set at [lsearch -exact $args -setup_margin]
  if { $at >= 0 } {
    lset args [expr { $at + 1 }] 25
  }
  eco_repair_timing {*}$args
}

rename global_route eco_global_route
proc global_route { args } {
  if { "-end_incremental" in $args } {
    lappend args -allow_congestion
  }
  eco_global_route {*}$args
}
source [file join [file dirname [info script]] .. common eco.tcl]
rename global_route {}
rename eco_global_route global_route
rename repair_design {}
rename eco_repair_design repair_design
rename repair_timing {}
rename eco_repair_timing repair_timing

if { [llength $changed] > 0 } {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
}
