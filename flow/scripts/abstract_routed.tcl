# Abstract views of the routed partition, one corner a session
# With several corners loaded, every view would get the slow clock-to-output.

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
read_db $::env(BUILD_DIR)/final.odb
set corner [lindex $corners 0]
set abstract $::env(BUILD_DIR)/abstract
file mkdir $abstract
read_spef $::env(BUILD_DIR)/final.spef

# Clock and mode only
# Port delays, drivers and derates stay out: the top applies its own, and
# write_timing_model would fold a driving cell into every arc. The clock is
# propagated, so the arcs carry the tree's insertion delay.
create_clock -name core_clk -period 1250 [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

write_timing_model -library_name ${level}_$corner $abstract/${level}_$corner.lib
if { $corner == "ss" } {
  write_abstract_lef -bloat_occupied_layers $abstract/$level.lef
}
report_clock_latency -digits 1

# Mean register latency behind the clock pin
# The top's tree is balanced against the partition's pin plus this figure.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
lassign [::clock_arrival::measure core_clk] name pins means
set latency [open $abstract/${level}_${corner}_latency.txt w]
puts $latency [format "%.1f" [expr { 1e12 * [lindex [dict values $means] 0] }]]
close $latency
puts "core_clk mean register latency at $corner: [format %.1f [expr { 1e12 * [lindex [dict values $means] 0] }]] ps"

# Early delay of each output
# The view keeps only the late arc. The top's routed ECO stage assigns these
# as the arcs' minimum (early_arcs_apply.tcl). Outputs are unloaded here, so
# the figures lean early.
set outputs [all_outputs]
set_output_delay 0 -clock core_clk $outputs
set early [open $abstract/${level}_${corner}_early.txt w]
set early_count 0
foreach port $outputs {
  set name [get_full_name $port]
  utl::teeStringBegin
  report_checks -path_delay min -to $port -format end -digits 2
  set report [utl::teeStringEnd]
  foreach line [split $report "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if { [lindex $fields 0] eq $name && [lindex $fields 1] eq "(output)" } {
      puts $early "$name [lindex $fields 3]"
      incr early_count
    }
  }
}
close $early
if { $early_count == 0 } {
  error "No early output delay read at $corner"
}
puts "Early output delays at $corner: $early_count"
