# ECO ROUTE OF THE TOP
# The top routes its ECO with the partitions' script (flow/common/eco_route.tcl),
# over the clock wires that the repair kept (flow/ndt_engine/eco.tcl). When
# the wires of every untouched net were kept, on revision B, the detailed
# router stopped halfway through its first pass with
#
#   [ERROR DRT-1231] Pin u_vox_buffer/head_data\[231\]$_DFFE_PP_/SE does not have access point
#
# on a register that the repair had not touched and whose net had kept its
# wire; pin access itself had found access points for every pin, and a
# repeated route stopped at the same pin. After the wires of every net on
# that register were removed, a second call of the router in the same
# session went past it, and stopped again in its third pass at the scan
# input of another register, u_vox_buffer/skid_data[174] (run
# engine-eco-keep-wires). The kept wires are now only the clock nets', which
# makes such a stop less likely but does not rule it out, so each call that
# stops with DRT-1231 is followed by removing the wires of the nets on the
# named cell and calling the router again, at most eco_route_attempts times
# in all; any other error, a cell named twice or a stop without a cell named
# in the log ends the stage.
set eco_route_attempts 4
set eco_route_log $::env(ECO_ROUTE_LOG)

proc drt_stopped_pin { log } {
  set pin ""
  if { ![file exists $log] } {
    error "eco route: log $log is missing"
  }
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin
  }
  close $channel
  return $pin
}

rename detailed_route eco_detailed_route
proc detailed_route { args } {
  set block [ord::get_db_block]
  set done {}
  for { set attempt 1 } { $attempt <= $::eco_route_attempts } { incr attempt } {
    if { ![catch { eco_detailed_route {*}$args } message] } {
      return
    }
    if { ![string match *DRT-1231* $message] } {
      error $message
    }
    flush stdout
    after 2000
    set pin [drt_stopped_pin $::eco_route_log]
    set name [string range $pin 0 [expr { [string last / $pin] - 1 }]]
    set inst [$block findInst $name]
    if { $pin eq "" || $inst eq "NULL" || $name in $done } {
      error "eco route: the router stopped with DRT-1231 and no new cell is named in $::eco_route_log"
    }
    lappend done $name
    set removed 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    puts "eco route: attempt $attempt stopped at $pin; the wires of $removed nets on $name removed"
  }
  error "eco route: the router stopped with DRT-1231 in each of $::eco_route_attempts attempts"
}
# The report after the route reads the constraints before its extraction,
# as the ECO's repair did; they are read again after it
# (eco_read_spef.tcl).
source [file join [file dirname [info script]] eco_read_spef.tcl]
source [file join [file dirname [info script]] .. common eco_route.tcl]
