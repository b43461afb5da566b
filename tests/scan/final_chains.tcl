# Scan chains of a netlist, compared with the stitch stage's list

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
source $::env(PROJECT_DIR)/tests/scan/chains.tcl
set chain_count 8

read_verilog $::env(NETLIST)
if { [catch { link_design $level } message] } {
  puts "FAIL: $::env(NETLIST) does not link: $message"
  exit 1
}
trace_chains [ord::get_db_block] $chain_count
write_chains $::env(CHAIN_FILE) $chain_count

set inverters [open $::env(INVERTER_FILE) w]
for { set i 0 } { $i < $chain_count } { incr i } {
  puts $inverters "$i $::chain_inverters($i)"
  puts "chain $i: [llength $::chain_members($i)] elements, $::chain_inverters($i) inverters"
}
close $inverters
foreach fault $::chain_faults {
  puts "FAULT $fault"
}

# Comparison with the stitched order
set file [open $::env(STITCH_CHAIN_FILE)]
while { [gets $file line] >= 0 } {
  if { [regexp {^(\d+)\s+(\d+)\s+(\S+)} $line -> chain order name] } {
    lappend stitched($chain) $name
  }
}
close $file
set differences 0
for { set i 0 } { $i < $chain_count } { incr i } {
  if { ![info exists stitched($i)] } {
    set stitched($i) {}
  }
  set traced $::chain_members($i)
  for { set k 0 } { $k < max([llength $traced], [llength $stitched($i)]) } { incr k } {
    if { [lindex $traced $k] != [lindex $stitched($i) $k] } {
      puts "DIFFERENCE chain $i at $k: [lindex $traced $k] in the netlist, [lindex $stitched($i) $k] stitched"
      incr differences
      break
    }
  }
}

if { [llength $::chain_faults] > 0 || $differences > 0 } {
  puts "FAIL: [llength $::chain_faults] faults, $differences chains differ from the stitched list"
  exit 1
}
puts "PASS: $chain_count chains traced, equal to the stitched list"
