source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
# The stage after detailed routing reads 5_2_route_drt.odb and writes
# 5_2_route.odb; the ECO stage checks its own route with other names.
set ::pin_repair_input [expr {[env_var_exists_and_non_empty PIN_REPAIR_INPUT] ? $::env(PIN_REPAIR_INPUT) : "5_2_route_drt.odb"}]
set ::pin_repair_output [expr {[env_var_exists_and_non_empty PIN_REPAIR_OUTPUT] ? $::env(PIN_REPAIR_OUTPUT) : "5_2_route.odb"}]
set ::pin_repair_report [expr {[env_var_exists_and_non_empty PIN_REPAIR_REPORT] ? $::env(PIN_REPAIR_REPORT) : "pin_repair.rpt"}]
load_design $::pin_repair_input 5_1_grt.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set check_only [env_var_equals PIN_REPAIR_CHECK_ONLY 1]

# SHAPES
# Each shape is {layer xmin ymin xmax ymax} in database units. A via gives
# one shape on each of its metal layers.
proc wire_shapes { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { ![$shape isVia] } {
        lappend shapes [list [[$path_shape cget -layer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set point [$path_shape cget -point]
      set x [$point getX]
      set y [$point getY]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if { [$layer getType] eq "ROUTING" } {
          lappend shapes [list [$layer getName] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
            [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
        }
      }
    }
  }
  $paths -delete
  $path -delete
  $path_shape -delete
  return $shapes
}

proc pin_shapes { iterm } {
  set shapes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if { [$layer getType] eq "ROUTING" } {
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

proc overlaps { a b } {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  expr { $layer_a eq $layer_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }
}

# Swaps x and y of a shape on a horizontal layer, so that the first
# coordinate runs across the tracks and the second along them.
proc track_shape { horizontal shape } {
  if { !$horizontal } {
    return $shape
  }
  lassign $shape layer x0 y0 x1 y1
  list $layer $y0 $x0 $y1 $x1
}

# PIN-REACH CHECK
# A signal pin of a partition or SRAM is reached when a wire or via of its
# net overlaps one of its shapes on the same layer. The router counts a pin
# only where a wire end touches it, so it reports no violation for a pin
# that it left without wire.
proc find_open_pins { block } {
  set checked 0
  set open {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} ||
           [$net getITermCount] + [$net getBTermCount] < 2 } {
        continue
      }
      incr checked
      set reached 0
      set pins [pin_shapes $iterm]
      foreach shape [wire_shapes $net] {
        foreach pin $pins {
          if { [overlaps $shape $pin] } {
            set reached 1
            break
          }
        }
        if { $reached } {
          break
        }
      }
      if { !$reached } {
        lappend open $iterm
      }
    }
  }
  list $checked $open
}

proc pin_line { iterm } {
  lassign [lindex [pin_shapes $iterm] 0] layer x0 y0 x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format "  %s %s/%s %s (%.3f, %.3f)" [[$iterm getNet] getName] [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $layer [expr { ($x0 + $x1) / 2.0 / $dbu }] [expr { ($y0 + $y1) / 2.0 / $dbu }]
}

set report {}
proc note { line } {
  lappend ::report $line
  puts "pin repair: $line"
}

proc write_report { } {
  set file [open $::env(REPORTS_DIR)/$::pin_repair_report w]
  puts $file [join $::report \n]
  close $file
}

note "[$block getName] from $::env(RESULTS_DIR)/$::pin_repair_input"
lassign [find_open_pins $block] checked open_before
note "block pins checked: $checked"
note "open pins before: [llength $open_before]"
foreach iterm $open_before {
  note [pin_line $iterm]
}

# A check that found no pin of a block has looked at nothing.
if { $checked == 0 } {
  write_report
  error "pin repair: no signal pin of a partition or SRAM instance found"
}

if { $check_only } {
  write_report
  if { [llength $open_before] > 0 } {
    error "pin repair: [llength $open_before] block pins without wire"
  }
  exit
}

# STUB CANDIDATES
# The stub runs on the track where the net's own wire or via already sits
# over the pin, from inside the pin to the nearest such shape beyond it.
set candidates {}
set unrestored {}
foreach iterm $open_before {
  set net [$iterm getNet]
  set best {}
  foreach pin [pin_shapes $iterm] {
    set layer [$tech findLayer [lindex $pin 0]]
    set horizontal [expr { [$layer getDirection] eq "HORIZONTAL" }]
    set half [expr { [$layer getWidth] / 2 }]
    lassign [track_shape $horizontal $pin] name pin_across0 pin_along0 pin_across1 pin_along1
    foreach shape [wire_shapes $net] {
      lassign [track_shape $horizontal $shape] shape_name across0 along0 across1 along1
      if { $shape_name ne $name || $across1 - $across0 > $along1 - $along0 } {
        continue
      }
      set across [expr { ($across0 + $across1) / 2 }]
      if { $across - $half < $pin_across0 || $across + $half > $pin_across1 } {
        continue
      }
      if { $along0 >= $pin_along1 } {
        set gap [list $pin_along1 $along0]
        set ends [list [expr { max($pin_along0 + $half, $pin_along1 - $half) }] \
          [expr { min($along0 + $half, ($along0 + $along1) / 2) }]]
      } elseif { $along1 <= $pin_along0 } {
        set gap [list $along1 $pin_along0]
        set ends [list [expr { min($pin_along1 - $half, $pin_along0 + $half) }] \
          [expr { max($along1 - $half, ($along0 + $along1) / 2) }]]
      } else {
        continue
      }
      set length [expr { [lindex $gap 1] - [lindex $gap 0] }]
      if { $best eq {} || $length < [dict get $best length] } {
        set spacing [$layer getSpacing]
        set region [track_shape $horizontal [list $name [expr { $across - $half - $spacing + 1 }] [lindex $gap 0] \
          [expr { $across + $half + $spacing - 1 }] [lindex $gap 1]]]
        set best [dict create iterm $iterm layer $layer horizontal $horizontal across $across \
          ends $ends length $length region $region]
      }
    }
  }
  if { $best eq {} } {
    lappend unrestored "[pin_line $iterm] no wire of the net on the pin's track"
  } else {
    lappend candidates $best
  }
}

# OCCUPANCY
# Every other net's wires and pins, the supply wires and the obstructions
# near a candidate stub block it. An instance with an obstruction on the
# stub's layer blocks it wherever its outline overlaps the stub. Shapes
# outside the outline of all candidates are dropped as they are read.
set layer_names [lsort -unique [lmap candidate $candidates { [dict get $candidate layer] getName }]]
set outline {}
foreach candidate $candidates {
  lassign [dict get $candidate region] - x0 y0 x1 y1
  if { $outline eq {} } {
    set outline [list $x0 $y0 $x1 $y1]
  } else {
    lassign $outline ox0 oy0 ox1 oy1
    set outline [list [expr { min($ox0, $x0) }] [expr { min($oy0, $y0) }] \
      [expr { max($ox1, $x1) }] [expr { max($oy1, $y1) }]]
  }
}

proc add_blocker { owner shape } {
  if { [lindex $shape 0] in $::layer_names && [overlaps $shape [list [lindex $shape 0] {*}$::outline]] } {
    lappend ::blockers [list $owner $shape]
  }
}

proc box_shape { name box } {
  list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set blockers {}
if { [llength $candidates] > 0 } {
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { [$box isVia] } {
            set via [$box getTechVia]
            if { $via eq "NULL" } {
              set via [$box getBlockVia]
            }
            add_blocker $net [box_shape [[$via getBottomLayer] getName] $box]
            add_blocker $net [box_shape [[$via getTopLayer] getName] $box]
          } else {
            add_blocker $net [box_shape [[$box getTechLayer] getName] $box]
          }
        }
      }
      continue
    }
    foreach shape [wire_shapes $net] {
      add_blocker $net $shape
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          add_blocker $net [box_shape [[$box getTechLayer] getName] $box]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    add_blocker NULL [box_shape [[$box getTechLayer] getName] $box]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { ![overlaps [box_shape - $box] [list - {*}$outline]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      foreach shape [pin_shapes $iterm] {
        add_blocker [$iterm getNet] $shape
      }
    }
    foreach obstruction [[$inst getMaster] getObstructions] {
      add_blocker NULL [box_shape [[$obstruction getTechLayer] getName] $box]
    }
  }
}

# STUBS
# Each stub drawn blocks the candidates after it.
set restored {}
foreach candidate $candidates {
  set iterm [dict get $candidate iterm]
  set net [$iterm getNet]
  set region [dict get $candidate region]
  set blocked ""
  foreach blocker $blockers {
    lassign $blocker owner shape
    if { $owner ne $net && [overlaps $shape $region] } {
      set blocked [expr { $owner eq "NULL" ? "an obstruction" : "net [$owner getName]" }]
      break
    }
  }
  if { $blocked ne "" } {
    lappend unrestored "[pin_line $iterm] track taken by $blocked"
    continue
  }

  set layer [dict get $candidate layer]
  set across [dict get $candidate across]
  set points {}
  foreach along [dict get $candidate ends] {
    lappend points [expr { [dict get $candidate horizontal] ? [list $along $across] : [list $across $along] }]
  }
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  foreach point $points {
    $encoder addPoint {*}$point
  }
  $encoder end
  $encoder -delete

  set half [expr { [$layer getWidth] / 2 }]
  lassign [track_shape [dict get $candidate horizontal] $region] name across0 along0 across1 along1
  lappend blockers [list $net [track_shape [dict get $candidate horizontal] \
    [list $name [expr { $across - $half }] $along0 [expr { $across + $half }] $along1]]]
  lappend restored [format "%s, %.3f um" [pin_line $iterm] [expr { [dict get $candidate length] / double($dbu) }]]
}
note "restored stubs: [llength $restored]"
foreach line $restored {
  note $line
}
note "stubs not restored: [llength $unrestored]"
foreach line $unrestored {
  note $line
}

# ROUTING AGAIN
# Nets with a pin still open lose their wires and are routed again from
# their guides. Nets that keep their wires stay as they are in the router's
# first passes.
lassign [find_open_pins $block] - open_stubbed
set nets [lsort -unique [lmap iterm $open_stubbed { $iterm getNet }]]
note "rerouted nets: [llength $nets]"
foreach net $nets {
  note "  [$net getName]"
}
if { [llength $nets] > 0 } {
  foreach net $nets {
    if { [llength [$net getGuides]] == 0 } {
      write_report
      error "pin repair: net [$net getName] has no route guides"
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }

  set route_args [list -output_drc $::env(REPORTS_DIR)/pin_repair_drc.rpt -verbose 1 -droute_end_iter 8]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  set_thread_count $::env(NUM_CORES)
  log_cmd detailed_route {*}$route_args

  set violations [detailed_route_num_drvs]
  note "router violations: $violations"
  if { $violations > 0 } {
    write_report
    error "pin repair: $violations routing violations after routing again"
  }
  note "antenna violations: [check_antennas -report_file $::env(REPORTS_DIR)/pin_repair_antennas.log]"
}

# RESULT
lassign [find_open_pins $block] - open_after
note "open pins after: [llength $open_after]"
foreach iterm $open_after {
  note [pin_line $iterm]
}
write_report
if { [llength $open_after] > 0 } {
  error "pin repair: [llength $open_after] block pins without wire after repair"
}
if { ![design_is_routed] } {
  error "pin repair: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::pin_repair_output
