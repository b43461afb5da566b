# Slew at every pin of the clock trees, one level, mode and corner

set check clock-slew
source $::env(PROJECT_DIR)/tests/targets/liberty.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set label "$level $mode $corner"

# Design
# The top is read flat, with the partition's netlist and parasitics under
# u_spray, and the partition on its own.
if { $level == "hiiumaa" } {
  source $::env(PROJECT_DIR)/tests/targets/flat_design.tcl
} else {
  foreach variable {NETLIST SPEF SDC_FILE} {
    need_file $::env($variable)
  }
  read_verilog $::env(NETLIST)
  if { ![link_design $level] } {
    puts "FAIL $check $label: $level does not link"
    exit 1
  }
  read_spef $::env(SPEF)

  # Constraints
  set ::clock_tree_built 1
  sta::redirect_string_begin
  read_sdc $::env(SDC_FILE)
  set sdc_log [sta::redirect_string_end]
  puts -nonewline $sdc_log
  if { [regexp -line {^Warning \d+: .*(not found|no valid objects).*$} $sdc_log line] } {
    puts "FAIL $check $label: $::env(SDC_FILE) names an object that the netlist lacks ($line)"
    exit 1
  }
}

# Limit
# The limits give one for the corner, if any (ps). A set_max_transition
# -clock_path in the SDC (ps) applies at every corner, and the tighter one binds.
set limit ""
set source ""
if { [info exists ::env(LIMIT_PS)] && $::env(LIMIT_PS) != "" } {
  set limit $::env(LIMIT_PS)
  set source "the specification's limit"
}
set channel [open $::env(SDC_FILE)]
set sdc_text [read $channel]
close $channel
foreach {- value} [regexp -all -inline -line {^\s*set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)\s.*-clock_path} $sdc_text] {
  if { $limit == "" || $value < $limit } {
    set limit $value
    set source "the SDC's clock-path limit"
  }
}

# Clock pins
# Every pin and port that sta places in a clock network: tree buffers and
# inverters, clock gates, muxes, macro and register clock pins.
set pins 0
set worst -1.0
set worst_pin ""
set worst_register -1.0
set over {}
set candidates [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend candidates [sta::get_port_pin $port]
}
foreach pin $candidates {
  if { [get_property $pin is_hierarchical] || ![sta::is_clock $pin] } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew == "" } {
    puts "FAIL $check $label: no slew at [get_full_name $pin]"
    exit 1
  }
  incr pins
  if { $slew > $worst } {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if { [get_property $pin is_register_clock] && $slew > $worst_register } {
    set worst_register $slew
  }
  if { $limit != "" && $slew > $limit } {
    lappend over [list [get_full_name $pin] $slew]
  }
}
if { $pins == 0 } {
  puts "FAIL $check $label: no pin is on a clock network"
  exit 1
}

foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
  puts [format "  over: %s %.1f ps" {*}$entry]
}
set figure [format "worst %.1f ps at %s, register clock pins %.1f ps, %d clock-tree pins" $worst $worst_pin $worst_register $pins]
if { $limit == "" } {
  puts "REPORT $check $label: $figure, not judged: neither the SDC nor the limits give a clock slew limit at this corner"
  exit 0
}
set verdict [expr { [llength $over] == 0 ? "PASS" : "FAIL" }]
puts [format "%s %s %s: %s, %d over, limit %s ps (%s)" $verdict $check $label $figure [llength $over] $limit $source]
exit [expr { $verdict == "PASS" ? 0 : 1 }]
