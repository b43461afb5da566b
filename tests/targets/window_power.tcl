# Standard-cell and macro power of one workload window, flat across both levels

set check $::env(CHECK)
source $::env(PROJECT_DIR)/tests/targets/liberty.tcl
source $::env(PROJECT_DIR)/tests/targets/flat_design.tcl

# Activity
# Net and pin names under the bench's dut instance match the flat netlist.
set window $::env(WINDOW)
need_file $::env(VCD_FILE)
read_vcd -scope power_bench/bench/dut $::env(VCD_FILE)
progress "activity read"

# Coverage of the dump
set pins 0
set annotated 0
# A cell's internal pins (a flop's IQN, a clock gate's IQ) are in no netlist
# and so in no dump, and are not counted.
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin is_hierarchical] || [get_property $pin direction] == "internal" } {
    continue
  }
  incr pins
  if { [get_property $pin activity] != "" && [lindex [get_property $pin activity] 2] == "vcd" } {
    incr annotated
  }
}
puts [format "$check $window: %d of %d pins annotated from the dump" $annotated $pins]

# Power by group
# report_power's totals are in watts. Macros are the memories and the PLL,
# which are left out of the ratio and reported beside it.
set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile_128x64 || ref_name =~ fakeram7_256x32 || ref_name =~ pll800"]
set power [sta::design_power [sta::cmd_scene]]
lassign [lrange $power 0 3] - - - total
lassign [lrange $power 4 7] - - - sequential
lassign [lrange $power 8 11] - - - combinational
lassign [lrange $power 12 15] - - - clock
lassign [lrange $power 16 19] - - - macro

# Standard cells are the sum of their three groups. The total row is summed
# in single precision on top of the macros' 6.6 mW of leakage, which drops
# the leakage of the smallest cells, so the total less the macros reads about
# 0.003 mW low.
set cells [expr { $sequential + $combinational + $clock }]
report_power
foreach cell $macros {
  puts [format "$check $window: macro %s %.3f mW" [get_full_name $cell] [expr { 1e3 * [lindex [sta::instance_power $cell [sta::cmd_scene]] 3] }]]
}
if { $annotated < 0.95 * $pins } {
  puts [format "FAIL $check: the $window dump annotates %.1f%% of the pins, fewer than 95%%" [expr { 100.0 * $annotated / $pins }]]
  exit 1
}

# Clock-network cells
# As in report_power, a cell is in the clock network when every output
# carries a clock.
set macro_names [dict create]
foreach cell $macros {
  dict set macro_names [get_full_name $cell] [get_property $cell ref_name]
}
set clock_cells [dict create]
foreach instance [sta::network_leaf_instances] {
  if { [$instance liberty_cell] == "NULL" || [dict exists $macro_names [get_full_name $instance]] } {
    continue
  }
  set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
  set all_clock [expr { [llength $outputs] > 0 }]
  foreach pin $outputs {
    if { ![sta::is_clock $pin] } {
      set all_clock 0
      break
    }
  }
  if { $all_clock } {
    dict set clock_cells [get_full_name $instance] unreached
  }
}
progress "[dict size $clock_cells] clock-network cells found"

# Clock tree walk
# Each clock is walked from its source through the clock-network cells. A
# cell belongs to the gated tree once the walk has passed a clock gate (the
# gate included), and to the tree ahead of the gates before that.
set walk {}
foreach source_clock [all_clocks] {
  if { ![get_property $source_clock is_generated] } {
    foreach source [get_property $source_clock sources] {
      lappend walk $source ungated
    }
  }
}
while { [llength $walk] > 0 } {
  set walk [lassign $walk driver state]
  set connected [$driver connected_pin_iterator]
  while { [$connected has_next] } {
    set pin [$connected next]
    if { [get_property $pin is_hierarchical] || [get_property $pin direction] != "input" } {
      continue
    }
    set instance [$pin instance]
    set name [get_full_name $instance]
    if { ![dict exists $clock_cells $name] || [dict get $clock_cells $name] != "unreached" } {
      continue
    }
    set cell_state $state
    if { [string match ICG* [get_property $instance ref_name]] } {
      set cell_state gated
    }
    dict set clock_cells $name $cell_state
    foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      lappend walk $output $cell_state
    }
  }
  $connected finish
}

# Sums by level and group
# The partition's cells are those under u_spray. Leakage is a group of its
# own, so the other groups are dynamic power.
set groups {clock_ungated clock_gated registers combinational leakage memories pll}
foreach level {hiiumaa spray_core} {
  foreach group $groups {
    set sum($level,$group) 0.0
  }
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set unreached {}
foreach instance [sta::network_leaf_instances] {
  if { [$instance liberty_cell] == "NULL" } {
    continue
  }
  set name [get_full_name $instance]
  set level [expr { [string match u_spray/* $name] ? "spray_core" : "hiiumaa" }]
  lassign [sta::instance_power $instance [sta::cmd_scene]] internal switching leakage instance_total
  if { [dict exists $macro_names $name] } {
    set group [expr { [dict get $macro_names $name] == "pll800" ? "pll" : "memories" }]
  } elseif { [dict exists $clock_cells $name] } {
    set group clock_[dict get $clock_cells $name]
    if { $group == "clock_unreached" } {
      lappend unreached $name
      continue
    }
  } elseif { [dict exists $registers $name] } {
    set group registers
  } else {
    set group combinational
  }
  if { $group in {pll memories} } {
    set sum($level,$group) [expr { $sum($level,$group) + $instance_total }]
  } else {
    set sum($level,$group) [expr { $sum($level,$group) + $internal + $switching }]
    set sum($level,leakage) [expr { $sum($level,leakage) + $leakage }]
  }
}
progress "power summed by group"

# Consistency with report_power
# Every clock-network cell must be reached from a clock source, and the
# groups must add up to report_power's own totals.
if { [llength $unreached] > 0 } {
  puts "FAIL $check: [llength $unreached] clock-network cells are not reached from a clock source, first [lindex $unreached 0]"
  exit 1
}
set group_cells 0.0
set group_clock 0.0
set group_registers 0.0
foreach level {hiiumaa spray_core} {
  foreach group {clock_ungated clock_gated registers combinational leakage} {
    set group_cells [expr { $group_cells + $sum($level,$group) }]
  }
  set group_clock [expr { $group_clock + $sum($level,clock_ungated) + $sum($level,clock_gated) }]
  set group_registers [expr { $group_registers + $sum($level,registers) }]
}
lassign [lrange $power 4 5] sequential_internal sequential_switching
lassign [lrange $power 12 13] clock_internal clock_switching
foreach {name ours theirs} [list \
    "standard cells" $group_cells $cells \
    "clock tree, dynamic" $group_clock [expr { $clock_internal + $clock_switching }] \
    "registers, dynamic" $group_registers [expr { $sequential_internal + $sequential_switching }]] {
  if { abs($ours - $theirs) > 1e-3 * $cells } {
    puts [format "FAIL $check: the $window groups give %.4f mW of %s, report_power %.4f mW" \
      [expr { 1e3 * $ours }] $name [expr { 1e3 * $theirs }]]
    exit 1
  }
}

foreach level {hiiumaa spray_core} {
  foreach group $groups {
    puts [format "GROUP %s %s %s %.4f" $window $level $group [expr { 1e3 * $sum($level,$group) }]]
  }
}
puts [format "WINDOW %s standard_cells_mW %.4f clock_mW %.4f macros_mW %.4f total_mW %.4f" \
  $window [expr { 1e3 * $cells }] [expr { 1e3 * $clock }] [expr { 1e3 * $macro }] [expr { 1e3 * $total }]]
