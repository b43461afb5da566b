# Reads the level's SDC and parasitic estimates
# A constraint whose object list matches nothing is an error here, since
# OpenSTA only warns and then drops the constraint.

utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
if { [regexp -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $sdc_log line] } {
  error "$::env(SDC_FILE) names an object that does not exist: $line"
}

source $platform/setRC.tcl

# The clock is estimated on M5, 19 ohm/um, where the platform assumes 51.
set_wire_rc -clock -layer M5

# Design repair with constant nets included
# repair_design skips every net that case analysis holds, and each mode holds
# some in both modes (scan_mode, scan_en, the partition's reserved chunk
# bits), so no stage repaired them: in the clean build of 68076f3 the clock
# muxes' select pins behind scan_mode reached 321.8 ps of slew at SS (limit
# 320). Every repair of the flow goes through here, which lifts the case on
# each input port and driver pin that holds one, repairs, and sets it again.
proc repair_design_all { args } {
  set held {}
  foreach port [get_ports -quiet *] {
    if { [get_property $port direction] == "input" } {
      set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
      if { $value in {0 1} } {
        lappend held [list $port $value]
      }
    }
  }
  foreach pin [get_pins -quiet -hierarchical *] {
    if { [get_property $pin direction] == "output" } {
      set value [sta::pin_case_logic_value $pin]
      if { $value in {0 1} } {
        lappend held [list $pin $value]
      }
    }
  }
  foreach entry $held {
    unset_case_analysis [lindex $entry 0]
  }
  repair_design {*}$args
  foreach entry $held {
    set_case_analysis [lindex $entry 1] [lindex $entry 0]
  }
  puts "Design repair with [llength $held] constant drivers included"
}
