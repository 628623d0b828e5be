# ECO REPAIR OF THE TOP
# The top runs the partitions' ECO script (flow/common/eco.tcl) with the
# differences below, which keep the routed wires of the clock nets that the
# repair leaves alone.
#
# Kept clock wires. The partitions' script removes every signal wire once
# any cell has changed and routes the block again. On the top that new
# route of every net, clock nets included, took the worst setup path from
# +25.6 ps in the repair to -9.3 ps, a path whose launch clock arrives 55 ps
# after its capture clock, and moved a port register from 46.2 to 50.2 ps
# after the mean (run engine-eco-margin): the clock arrivals that the repair
# timed did not survive. Keeping the wires of every net that the repair did
# not touch was tried first (run engine-eco-keep-wires): the detailed router
# kept them, but started from 11,176 violations on the base and 11,905 on
# revision B against about 5,100 and 6,300 in a route of the whole block,
# and on revision B it stopped twice with DRT-1231 on a scan pin of a
# register whose net had kept its wire. So only the clock nets keep their
# wires, which fixes the clock arrivals that the repair timed, and every
# other net of the block is routed again from its guides: the nets that the
# repair did not touch from their guides of the global route stage, which
# the kept wires follow, and the nets that it changed from the closing
# incremental global route, with congestion allowed, since the kept wires
# stay in the database that it starts from (GRT-0116 on run
# engine-closure-pass). A clock net that the repair touched (the buffers
# removed below) is routed again too.
#
# Extraction in a session of its own. OpenRCX rewrites every wire that it
# extracts and drops the router's M2 patches at stacked V1 and V2 vias, so a
# database that has been extracted cannot pass its kept wires on. The
# routed block is extracted by flow/ndt_engine/eco_extract.tcl in the
# session before this one, and this session reads that file where the
# partitions' script extracts.
set eco_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
if { ![file exists $eco_spef] || [file size $eco_spef] == 0 } {
  error "eco: $eco_spef from the extraction session is missing"
}
rename extract_parasitics eco_extract_parasitics
proc extract_parasitics { args } {
  puts "eco: the routed wires were extracted in a session of their own"
}
rename write_spef eco_write_spef
proc write_spef { file } {
  if { [file normalize $file] ne [file normalize $::eco_spef] } {
    error "eco: $file is not the extraction session's file"
  }
}
#
# Three further differences, each from the sign-off of run
# engine-closure-pass:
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
# The connections of every signal net before the repair, as instance and
# pin names, and the nets that lose their wires after it.
proc net_connections { block } {
  set connections [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set connections [$net getName] [lsort $terms]
  }
  return $connections
}
proc nets_to_reroute { block changed_insts } {
  set reroute [dict create]
  foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set reroute [$net getName] 1
      }
    }
  }
  set now [net_connections $block]
  dict for {name terms} $now {
    if { ![dict exists $::eco_connections $name] || [dict get $::eco_connections $name] ne $terms } {
      dict set reroute $name 1
    }
  }
  return $reroute
}
# The partitions' script legalizes the changed cells and then removes the
# wire of every signal net. The set of nets that the repair touched is taken
# once the cells have their places, and the wires of every net but the
# untouched clock nets are removed. (The repair itself drops the wires of
# the nets that it edits; this set is the guard that no touched clock net
# keeps one.)
rename detailed_placement eco_detailed_placement
proc detailed_placement { args } {
  eco_detailed_placement {*}$args
  set ::eco_reroute [nets_to_reroute [ord::get_db_block] $::changed]
  set ::eco_wires_removed 0
}
rename odb::dbWire_destroy odb::eco_dbWire_destroy
proc odb::dbWire_destroy { wire } {
  set net [$wire getNet]
  if { [$net getSigType] ne "CLOCK" || [dict exists $::eco_reroute [$net getName]] } {
    odb::eco_dbWire_destroy $wire
    incr ::eco_wires_removed
  }
}

# Late register groups. The tree script's long-net split gives each group
# of registers a buffer of its own, one stage more than the registers on
# the net that it splits. Where every register behind such a buffer ends
# more than late_register_bound after the mean of the core clock's
# registers, at the slow corner of this extraction, the buffer is removed,
# so that its registers hang on its driver one stage earlier. On revision B
# one register sat 62.2 ps after the mean behind a buffer of its own
# (clkgroup_46, 0.5 fF of load; run engine-revb-read-mux), and after the
# tree's tail bound the only port registers still over the bound were the
# eight behind one group buffer of the vox buffer's gated tree, at 51.0 to
# 52.2 ps (run engine-revb-tree-tail-rebuild).
set late_register_bound 35.0
proc late_group_buffers { block } {
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival core_clk slow]
  set found {}
  foreach inst [$block getInsts] {
    if { ![string match clkgroup_* [$inst getName]] } {
      continue
    }
    set loads [net_input_iterms [clock_buffer_output $inst]]
    if { [llength $loads] == 0 } {
      continue
    }
    set earliest {}
    foreach load $loads {
      if { ![[[$load getInst] getMaster] isSequential] } {
        set earliest {}
        break
      }
      set pin [sta::get_port_pin_error pin [[$load getInst] getName]/[[$load getMTerm] getName]]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if { ![dict exists $arrivals core_clk slow] } {
        set earliest {}
        break
      }
      set late [expr { [dict get $arrivals core_clk slow] * 1e12 - $mean }]
      if { $earliest eq {} || $late < $earliest } {
        set earliest $late
      }
    }
    if { $earliest ne {} && $earliest > $::late_register_bound } {
      puts [format "eco: %s drives %d registers, each at least %.1f ps after the mean" \
        [$inst getName] [llength $loads] $earliest]
      lappend found [$inst getName]
    }
  }
  return $found
}
source [file join [file dirname [info script]] eco_read_spef.tcl]
rename repair_design eco_repair_design
proc repair_design { args } {
  set ::eco_connections [net_connections [ord::get_db_block]]
  set names [redundant_clock_buffers [ord::get_db_block]]
  lappend names {*}[late_group_buffers [ord::get_db_block]]
  puts "eco: [llength $names] redundant clock buffers: $names"
  # One call for each buffer: with two instances in one call,
  # remove_buffers found neither and went on to remove buffers of its own
  # choice, and the session crashed (on a copy of revision B's routed top).
  foreach name $names {
    remove_buffers [get_cells $name]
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
    if { [info exists ::eco_wires_removed] } {
      set kept 0
      set bare 0
      foreach net [[ord::get_db_block] getNets] {
        if { [$net getSigType] in {POWER GROUND} } {
          continue
        }
        if { [$net getWire] ne "NULL" } {
          incr kept
        } elseif { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
          incr bare
        }
      }
      puts "eco: $kept nets keep their wires, $bare nets have none and are routed again\
        ($::eco_wires_removed of them removed here, the others by the repair)"
    }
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
rename detailed_placement {}
rename eco_detailed_placement detailed_placement
rename odb::dbWire_destroy {}
rename odb::eco_dbWire_destroy odb::dbWire_destroy
rename extract_parasitics {}
rename eco_extract_parasitics extract_parasitics
rename write_spef {}
rename eco_write_spef write_spef
rename read_spef {}
rename eco_read_spef read_spef
