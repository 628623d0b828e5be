# GATED TREES ON THE ROUTE
# The tree stage feeds each clock gate of core_clk on its placement
# estimate, and nothing after it moves a gated tree against the rest of the
# clock. On revision B of run engine-reset-rebuild the feeds of the two
# stream buffers' gates are long wires (295 um and 180 um) whose routed
# delay departed from the estimate: on the extraction of the ECO's route the
# map buffer's 518 registers sat 46.3 ps before the mean of the core_clk
# registers at SS (34.7 to 55.0 ps) and 24.2 ps before it at FF, while the
# tree stage had put the gate within 6.2 ps of its target. Sign-off then
# read the map buffer's head registers up to 55.0 ps from the mean against
# its bound of 5% of the period (47.05 ps). The same extraction put the
# base's gated trees within 11.2 ps of the mean.
#
# The hold round therefore reads each gated tree of core_clk on the
# extraction of the ECO's route before its repair. A tree whose registers'
# mean lies more than gate_delay_bound before the mean of all core_clk
# registers at the slow corner gets BUFx12 stages in front of its gate's
# clock pin, as many as bring it nearest the mean: each stage delays the
# tree by gate_delay_stage (the tree stage's figure for the same buffer at
# SS) and moves the mean by the tree's share of the registers, so the tree
# gains stage x (1 - share) against the mean. A tree within the bound stays
# as it is, since its registers then lie within about 30 ps of the mean,
# with the bound's room, and every move costs a clock route and hold
# buffers. A late tree cannot be moved earlier here and is only reported.
#
# The buffers are made after the round's snapshot, so that they are new
# cells of the round: the nets on them lose their wires and are routed
# again with those of the hold buffers, and the hold repair and the port
# budgets follow the moved tree.
set ::gate_delay_bound 20.0
set ::gate_delay_stage 22.0
set ::gate_delay_cell BUFx12_ASAP7_75t_L

proc gate_delay_arrival { name corner } {
  set pin [sta::get_port_pin_error pin $name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $arrivals core_clk $corner] } {
    error "gate delay: no core_clk arrival at $name"
  }
  return [expr { [dict get $arrivals core_clk $corner] * 1e12 }]
}

# The register clock pins behind a gate, through its tree's buffers
proc gate_delay_sinks { gate } {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    if { $net eq "NULL" } continue
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } continue
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { [[$inst getMaster] isSequential] } {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $sinks
}

# {gate registers share {corner miss}} for each clock gate of core_clk with
# registers behind it, the miss being its registers' mean less the mean of
# all core_clk registers, in ps
proc gate_delay_trees { } {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure core_clk] name pins means
  set total [dict size $pins]
  if { $total == 0 } {
    error "gate delay: no core_clk register with a clock arrival"
  }
  set trees {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } continue
    set sinks [gate_delay_sinks $inst]
    if { ![llength $sinks] } continue
    set misses {}
    foreach corner {slow fast} {
      set mean [mean_clock_arrival core_clk $corner]
      set sum 0.0
      foreach sink $sinks {
        set sum [expr { $sum + [gate_delay_arrival $sink $corner] }]
      }
      dict set misses $corner [expr { $sum / [llength $sinks] - $mean }]
    }
    lappend trees [list $inst [llength $sinks] [expr { double([llength $sinks]) / $total }] $misses]
  }
  return $trees
}

proc gate_delay_report { label } {
  set trees [gate_delay_trees]
  foreach tree $trees {
    lassign $tree inst count share misses
    puts [format "gate delay %s: %s, %d registers, %+.1f ps slow and %+.1f ps fast from the mean" \
      $label [$inst getName] $count [dict get $misses slow] [dict get $misses fast]]
  }
  return $trees
}

# {gate stages miss} for each tree more than the bound before the mean
proc gate_delay_plan { } {
  set plan {}
  foreach tree [gate_delay_report before] {
    lassign $tree inst count share misses
    set miss [dict get $misses slow]
    if { $miss >= -$::gate_delay_bound } continue
    set gain [expr { $::gate_delay_stage * (1.0 - $share) }]
    set stages [expr { max(1, int(round(-$miss / $gain))) }]
    lappend plan [list $inst $stages $miss]
  }
  return $plan
}

# Puts the planned stages in front of each gate's clock pin and returns
# the names of the buffers added, which the resizer puts in the gate's
# scope and numbers. The resizer makes them (insert_buffer), so that its
# estimate and the incremental global route follow them. Made in the
# database instead, on copies of revision B's database of run
# engine-reset-rebuild, they stopped the round: made after the estimate,
# at the hold surplus's remove_buffers (EST-0104, inconsistent parasitics
# state), and made before it, at the estimate (EST-0005). insert_buffer
# legalizes its buffer at once, and with the placer not yet set up in the
# session it stopped with a floating-point exception
# (dpl::Opendp::pointOffMacro), so the placer is first run with every cell
# locked, which moves none.
proc gate_delay_apply { plan } {
  if { ![llength $plan] } {
    return {}
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set added {}
  foreach item $plan {
    lassign $item gate stages miss
    set pin [$gate findITerm CLK]
    set feed [[$pin getNet] getName]
    lassign [$gate getLocation] x y
    for { set index 0 } { $index < $stages } { incr index } {
      insert_buffer -buffer_cell $::gate_delay_cell -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
        -buffer_name clkgate_delay -net_name clkgate_delay_net
      set buffer ""
      foreach iterm [[$pin getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set buffer [$iterm getInst]
        }
      }
      if { $buffer eq "" || [[$buffer getMaster] getName] ne $::gate_delay_cell || [$buffer getName] in $added } {
        error "gate delay: no new $::gate_delay_cell drives [$gate getName]/CLK"
      }
      lappend added [$buffer getName]
      lassign [$buffer getLocation] bx by
      puts [format "gate delay: %s %s at (%.2f, %.2f)" [$buffer getName] $::gate_delay_cell \
        [expr { double($bx) / $dbu }] [expr { double($by) / $dbu }]]
    }
    puts [format "gate delay: %s %+.1f ps from the mean at SS, %d stages of %s in front of its clock pin, fed from %s" \
      [$gate getName] $miss $stages $::gate_delay_cell $feed]
  }
  return $added
}
