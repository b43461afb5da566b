# Both levels' netlists linked flat, with each level's parasitics and the top's SDC

# Progress
# sta's output to a log is buffered, so a session that is killed by its
# timeout leaves no trace of where it stood. Each step is flushed as it ends.
set design_started [clock seconds]
proc progress { step } {
  puts "$::check: $step after [expr { [clock seconds] - $::design_started }] s"
  flush stdout
}

foreach variable {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC_FILE} {
  need_file $::env($variable)
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if { ![link_design hiiumaa] } {
  puts "FAIL $check: hiiumaa does not link"
  exit 1
}
set partition [get_cells -quiet u_spray]
if { [llength $partition] != 1 || ![get_property $partition is_hierarchical] } {
  puts "FAIL $check: u_spray is not linked as the partition's netlist"
  exit 1
}
progress "linked"

# Parasitics
# The partition's SPEF is read under its instance, so the top's nets and the
# partition's internal nets each get their own extraction.
read_spef $::env(TOP_SPEF)
read_spef -path u_spray $::env(PARTITION_SPEF)
progress "parasitics read"

# Constraints
# An object that the SDC names and the netlist lacks is an error here, since
# sta only warns and drops the constraint.
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_failed [catch { read_sdc $::env(SDC_FILE) } sdc_error]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if { $sdc_failed } {
  puts "FAIL $check: $::env(SDC_FILE) does not read ($sdc_error)"
  exit 1
}
if { [regexp -line {^Warning \d+: .*(not found|no valid objects).*$} $sdc_log line] } {
  puts "FAIL $check: $::env(SDC_FILE) names an object that the netlist lacks ($line)"
  exit 1
}
progress "constraints read"
