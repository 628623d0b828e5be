read_db $::env(PIN_REPAIR_TEST_INPUT)
set block [ord::get_db_block]

# PIN TO OPEN
# The first signal pin of a block instance that a wire or via of its net
# overlaps, with the shapes that overlap it.
proc shape_overlaps { layer x0 y0 x1 y1 pins } {
  foreach pin $pins {
    lassign $pin pin_layer px0 py0 px1 py1
    if { $pin_layer eq $layer && $x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1 } {
      return 1
    }
  }
  return 0
}

set target ""
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
      continue
    }
    set pins {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend pins [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }

    set junctions {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        set hit 0
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          set point [$path_shape cget -point]
          foreach box [$via getBoxes] {
            set hit [expr { $hit || [shape_overlaps [[$box getTechLayer] getName] \
              [expr { [$point getX] + [$box xMin] }] [expr { [$point getY] + [$box yMin] }] \
              [expr { [$point getX] + [$box xMax] }] [expr { [$point getY] + [$box yMax] }] $pins] }]
          }
        } else {
          set hit [shape_overlaps [[$path_shape cget -layer] getName] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $pins]
        }
        if { $hit } {
          lappend junctions [$path_shape cget -junction_id]
        }
      }
    }
    if { [llength $junctions] > 0 } {
      set target $iterm
      break
    }
  }
  if { $target ne "" } {
    break
  }
}
if { $target eq "" } {
  error "no block pin with wire over it in $::env(PIN_REPAIR_TEST_INPUT)"
}

# DAMAGE
# The wire is rebuilt without the segments and vias over the pin, so the
# rest of the net keeps its wire, as a trimmed stub leaves it.
set net [$target getNet]
set graph [odb::dbWireGraph]
$graph decode [$net getWire]
foreach junction $junctions {
  $graph deleteEdge [$graph getEdge $junction]
}
$graph encode [$net getWire]

set name "[$net getName] [[$target getInst] getName]/[[$target getMTerm] getName]"
puts "opened $name, [llength $junctions] shapes removed"
set file [open $::env(PIN_REPAIR_TEST_PIN) w]
puts $file $name
close $file
write_db $::env(PIN_REPAIR_TEST_OUTPUT)
