# Forwarded clock edges against the mean clock of their port registers, one corner

set check forwarded-clock
source $::env(PROJECT_DIR)/tests/targets/liberty.tcl
source $::env(PROJECT_DIR)/tests/targets/flat_design.tcl

set core_clock [get_clocks -quiet core_clk]
if { [llength $core_clock] != 1 } {
  puts "FAIL $check $corner: the SDC defines no core_clk"
  exit 1
}
set window [expr { $::env(WINDOW_PCT) / 100.0 * [get_property $core_clock period] }]

# Arrivals
# Each is taken midway between its early and late rise, which leaves the
# symmetric OCV derates out of the offset. A pin that nothing reaches reads
# INF and -INF, which Tcl would take as numbers.
proc rise_arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] \
      || [regexp -nocase {inf|nan} "$early $late"] } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc clock_names { pin } {
  return [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
}

# Register clock pins by instance
# Clock gates are no registers here, so an ICG whose enable comes from a port
# is left out.
set register_clock {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clock [get_full_name [get_cells -of_objects $pin]] $pin
}
progress "[dict size $register_clock] registers found"

set copies {
  core_clk_north {cmd_* cpl_*}
  core_clk_east {chk_* ack_* ll_*}
}

set failures 0
set rows {}
foreach {copy patterns} $copies {
  set label "$corner $copy"

  # Port pin
  # The SDC puts a generated clock on the port, whose arrival at its own
  # source is the core clock's arrival at the pin.
  set port [get_ports -quiet $copy]
  if { [llength $port] != 1 } {
    puts "FAIL $check $label: no port $copy"
    incr failures
    continue
  }
  set port_pin [sta::get_port_pin $port]
  set port_clocks [clock_names $port_pin]
  set port_arrival [rise_arrival $port_pin]
  if { $port_arrival == "" || [llength $port_clocks] == 0 } {
    puts "FAIL $check $label: no clock arrives at the port"
    incr failures
    continue
  }
  set foreign {}
  foreach name $port_clocks {
    if { $name != "core_clk" && ![get_property [get_clocks $name] is_generated] } {
      lappend foreign $name
    }
  }
  if { [llength $foreign] > 0 } {
    puts "FAIL $check $label: clock [join $foreign {, }] at the port is neither core_clk nor a generated clock"
    incr failures
    continue
  }

  # Port registers
  # Output ports are traced back to the registers that launch them and input
  # ports forward to the registers that capture them, through the top's port
  # buffers and into the partition. Tied and unused bits reach none.
  set ports [get_ports -quiet $patterns]
  set registers {}
  set other_clock {}
  set unserved 0
  foreach interface_port $ports {
    if { [get_property $interface_port direction] == "output" } {
      set cells [get_fanin -to $interface_port -flat -startpoints_only -only_cells -trace_arcs enabled]
    } else {
      set cells [get_fanout -from $interface_port -flat -endpoints_only -only_cells -trace_arcs enabled]
    }
    set served 0
    foreach cell $cells {
      set name [get_full_name $cell]
      if { ![dict exists $register_clock $name] } {
        continue
      }
      set pin [dict get $register_clock $name]
      if { "core_clk" ni [clock_names $pin] } {
        dict set other_clock $name $pin
        continue
      }
      dict set registers $name $pin
      set served 1
    }
    if { !$served } {
      incr unserved
    }
  }
  set count [dict size $registers]
  puts "$check: $copy times [llength $ports] ports, $unserved of them reach no core_clk register,\
    [dict size $other_clock] registers on other clocks left out"
  if { $count == 0 } {
    puts "FAIL $check $label: no port register found for [join $patterns {, }]"
    incr failures
    continue
  }

  # Mean register arrival
  set arrivals {}
  set partition_count 0
  set missing 0
  foreach {name pin} $registers {
    set arrival [rise_arrival $pin]
    if { $arrival == "" } {
      incr missing
      continue
    }
    lappend arrivals $arrival
    if { [string match u_spray/* $name] } {
      incr partition_count
    }
  }
  if { $missing > 0 } {
    puts "FAIL $check $label: no core_clk arrival at $missing of $count port register clock pins"
    incr failures
    continue
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / $count }]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set offset [expr { $port_arrival - $mean }]

  lappend rows [format "%-15s %-6s %8.1f %6d %6d %6d %8.1f %8.1f %8.1f %8.1f" $copy $corner $port_arrival \
    $count [expr { $count - $partition_count }] $partition_count $mean $earliest $latest $offset]
  set verdict [expr { abs($offset) <= $window ? "PASS" : "FAIL" }]
  if { $verdict == "FAIL" } {
    incr failures
  }
  puts [format "%s %s %s: offset %+.1f ps, port %.1f ps against the mean %.1f ps of %d port registers, window +-%.1f ps" \
    $verdict $check $label $offset $port_arrival $mean $count $window]
}

# Table
puts [format "%-15s %-6s %8s %6s %6s %6s %8s %8s %8s %8s" copy corner port regs top part mean min max offset]
foreach row $rows {
  puts "$row"
}
exit [expr { $failures == 0 ? 0 : 1 }]
