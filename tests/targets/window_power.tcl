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
lassign [lrange $power 12 15] - - - clock
lassign [lrange $power 16 19] - - - macro
lassign [lrange $power 20 23] - - - pad
set cells [expr { $total - $macro - $pad }]
report_power
foreach cell $macros {
  puts [format "$check $window: macro %s %.3f mW" [get_full_name $cell] [expr { 1e3 * [lindex [sta::instance_power $cell [sta::cmd_scene]] 3] }]]
}
if { $annotated < 0.95 * $pins } {
  puts [format "FAIL $check: the $window dump annotates %.1f%% of the pins, fewer than 95%%" [expr { 100.0 * $annotated / $pins }]]
  exit 1
}
puts [format "WINDOW %s standard_cells_mW %.4f clock_mW %.4f macros_mW %.4f total_mW %.4f" \
  $window [expr { 1e3 * $cells }] [expr { 1e3 * $clock }] [expr { 1e3 * $macro }] [expr { 1e3 * $total }]]
