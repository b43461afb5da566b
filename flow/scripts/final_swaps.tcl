# Threshold swaps of the final stage, applied to the written database

read_db $::env(BUILD_DIR)/final.odb
set block [ord::get_db_block]
set file [open $::env(BUILD_DIR)/final_swaps.txt]
set count 0
while { [gets $file line] >= 0 } {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst == "NULL" || $master == "NULL" } {
    error "final_swaps.txt names $name or $master_name, which the database lacks"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "Threshold swaps applied: $count"
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v
