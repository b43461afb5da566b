# Slew that repair leaves on routed wires
# Sourced by the ECO stage after its repairs, with the routed nets on their
# extracted parasitics.
#
# repair_design cannot mend a net whose driver is already the strongest
# buffer. In route-5 the scan enable's last stage, a BUFx24, reached 76
# clock-gate test pins of the message state over 38 x 25 um at 353 ps (the
# Liberty's limit is 320), where global routing had estimated under 272.
# Each such net with at least eco_slew_loads loads over eco_slew_target at
# any corner has its loads split in two halves along the longer side of
# their spread, each behind a BUFx16f at its centre.

set eco_slew_target 300.0
set eco_slew_loads 8
set eco_slew_index 0
set units [[ord::get_db_tech] getDbUnitsPerMicron]

foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { $pin == "NULL" || [sta::is_clock $pin] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend loads [list $pin $x $y]
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  if { [llength $loads] < $eco_slew_loads || $worst <= $eco_slew_target } {
    continue
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -real -index $index $loads]
  set half [expr { [llength $sorted] / 2 }]
  set name [$net getName]
  foreach group [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]] {
    set pins {}
    set x 0.0
    set y 0.0
    foreach load $group {
      lappend pins [lindex $load 0]
      set x [expr { $x + double([lindex $load 1]) / $units / [llength $group] }]
      set y [expr { $y + double([lindex $load 2]) / $units / [llength $group] }]
    }
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list $x $y] -buffer_name eco_split_$eco_slew_index -net_name eco_split_net_$eco_slew_index
    incr eco_slew_index
  }
  puts [format "ECO slew: %s, %d loads, %.1f ps, split in two" $name [llength $loads] $worst]
}
puts "ECO slew splits: [expr { $eco_slew_index / 2 }]"
