# Hand-off views of the routed top, one corner a session
# With several corners loaded, the fast view would get the slow
# clock-to-output and hide hold.

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(BUILD_DIR)/final.spef
set corner [lindex $corners 0]
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# Functional constraints without port drivers
# write_timing_model sets port delays, loads and derates aside by itself, but
# it would count the clock port's driving cell into every arc, so the SDC is
# read without its set_driving_cell lines.
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] "\n"]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
puts "[expr { [llength $lines] - [llength $kept] }] set_driving_cell lines left out of $::env(SDC_FILE)"
set view_sdc $::env(BUILD_DIR)/handoff_views_$corner.sdc
set channel [open $view_sdc w]
puts -nonewline $channel [join $kept "\n"]
close $channel

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $view_sdc
set sdc_log [utl::teeStringEnd]
if { [regexp -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $sdc_log line] } {
  error "$::env(SDC_FILE) names an object that does not exist: $line"
}

write_timing_model -library_name ${level}_$corner $handoff/${level}_$corner.lib
if { $corner == "ss" } {
  write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
}

# Forwarded clock phase
# The port budgets count from the mean core_clk register arrival, and the
# neighbours are clocked from the forwarded ports. The view has no arc for
# either, so the offset is reported here.
set mean [mean_clock_arrival core_clk]
foreach port {core_clk_north core_clk_east} {
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set arrival [expr { 1e12 * [lindex [dict values [dict get [::clock_arrival::at_vertex $vertex rise] $port]] 0] }]
  puts [format "%s edge at its pin %.1f ps, %.1f ps after the mean core_clk register arrival (%.1f ps) at %s" \
    $port $arrival [expr { $arrival - $mean }] $mean $corner]
}
