# Clock slew on routed wires
# Sourced by the ECO stage ahead of its repairs, with the routed nets on
# their extracted parasitics.
#
# Global routing can take a clock net a long way round. At the top of
# route-5 it led a leaf net of the tracker's tree 34 um south round a memory
# column, and the two leaf buffers beyond it saw 71 ps at TT (limit 60),
# where placement had estimated under 55 ps at SS. Each clock net with a
# load over the limit at any corner gets a BUFx12 for those loads and for
# every load within eco_clock_reach of them, a third of the way from their
# centre toward the driver, so that its own short net reaches them.

set eco_clock_limit 60.0
set eco_clock_reach 10.0
set eco_clock_index 0
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc eco_clock_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "" } {
    continue
  }
  set driver_pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if { $driver_pin == "NULL" || ![sta::is_clock $driver_pin] } {
    continue
  }

  # Loads and the ones over the limit
  set loads {}
  set over {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    set load [list $pin {*}[eco_clock_xy $iterm] $slew]
    lappend loads $load
    if { $slew > $eco_clock_limit } {
      lappend over $load
    }
  }
  if { [llength $over] == 0 } {
    continue
  }

  # Loads near them
  set pins {}
  set x 0.0
  set y 0.0
  set worst 0.0
  foreach load $loads {
    lassign $load pin load_x load_y slew
    foreach far $over {
      if { abs($load_x - [lindex $far 1]) + abs($load_y - [lindex $far 2]) <= $eco_clock_reach * $units } {
        lappend pins $pin
        set x [expr { $x + $load_x }]
        set y [expr { $y + $load_y }]
        set worst [expr { max($worst, $slew) }]
        break
      }
    }
  }
  lassign [eco_clock_xy $driver] driver_x driver_y
  set x [expr { $x / [llength $pins] }]
  set y [expr { $y / [llength $pins] }]
  set x [expr { ($x + ($driver_x - $x) / 3.0) / $units }]
  set y [expr { ($y + ($driver_y - $y) / 3.0) / $units }]

  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets -of_objects $driver_pin] -load_pins $pins \
    -location [list $x $y] -buffer_name eco_clock_$eco_clock_index -net_name eco_clock_net_$eco_clock_index
  incr eco_clock_index
  puts [format "ECO clock: %s, %d of %d loads at %.1f ps, repeater at %.1f %.1f um" \
    [$net getName] [llength $pins] [llength $loads] $worst $x $y]
}
puts "ECO clock repeaters: $eco_clock_index"
