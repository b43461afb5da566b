# Flat timing across both levels, one mode and corner

set check flat-timing
source $::env(PROJECT_DIR)/tests/targets/liberty.tcl
source $::env(PROJECT_DIR)/tests/targets/flat_design.tcl
set label "$::env(MODE) $corner"

# Checks of the corner
# Setup is judged at the slow corner, hold at the slow and the fast ones.
set sides [expr { $corner == "ss" ? {max min} : {min} }]
set failures 0
foreach side $sides {
  set kind [expr { $side == "max" ? "setup" : "hold" }]
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts "FAIL $check $label $kind: no constrained path"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set negative [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -fields {slew cap input_pins} -digits 1 -group_path_count 3
  report_tns -digits 1
  set verdict [expr { $slack >= 0.0 ? "PASS" : "FAIL" }]
  if { $verdict == "FAIL" } {
    incr failures
  }
  puts [format "%s %s %s %s: worst slack %.1f ps at %s, %s endpoints negative, limit 0 ps" \
    $verdict $check $label $kind $slack $endpoint $negative]
}
exit [expr { $failures == 0 ? 0 : 1 }]
