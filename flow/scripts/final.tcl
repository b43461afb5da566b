# Final stage: filler, final database and DEF, and timing on extracted parasitics

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
read_db $::env(BUILD_DIR)/$::env(ROUTED_ODB)
source $::env(PROJECT_DIR)/flow/scripts/stage_report.tcl

# Filler
# Plain filler only, since decap cells placed among routed wires can break
# their spacing.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
global_connect
source $::env(PROJECT_DIR)/flow/scripts/supply_pins.tcl

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v

# Extracted timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
exec sed -i {1,10s/^\*DATE .*/*DATE ""/} $::env(BUILD_DIR)/final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/constraints.tcl
report_stage final

# Cells of the paths in a report with their stage delays, one list a path
# The paths are read from the report, since taking the pins of a path's
# points crashed OpenSTA (signal 6) at the top.
proc report_path_cells { report } {
  set paths {}
  set cells {}
  foreach line [split $report "\n"] {
    if { [string match "Startpoint:*" $line] && [llength $cells] > 0 } {
      lappend paths $cells
      set cells {}
    }
    if { [regexp {(\S+)\s+\S+ [\^v] (\S+)/(Y|QN|CON|SN) \((\S+)\)} $line -> delay instance pin cell] } {
      lappend cells [list $instance $delay]
    }
  }
  if { [llength $cells] > 0 } {
    lappend paths $cells
  }
  return $paths
}

set fast [lindex $corners end]
set slow [lindex $corners 0]
set swap_list {}

# Setup by threshold swap
# A cell on a path that misses setup at the slow corner goes to the next
# faster threshold (RVT to LVT to SLVT), the slowest stage of the path
# first. The swap stands only if the fast corner's worst hold slack stays at
# or above zero, or does not get worse.
set setup_swaps 0
for { set round 0 } { $round < 40 } { incr round } {
  sta::with_output_to_variable report {
    report_checks -path_delay max -scenes $slow -group_path_count 20 -endpoint_path_count 1 -slack_max 0
  }
  set paths [report_path_cells $report]
  if { [llength $paths] == 0 } {
    break
  }
  set changed 0
  foreach path $paths {
    foreach stage [lsort -real -decreasing -index 1 $path] {
      set inst [[ord::get_db_block] findInst [string map {\\ {}} [lindex $stage 0]]]
      if { $inst == "NULL" } {
        continue
      }
      set name [[$inst getMaster] getName]
      if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour] || [string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name] } {
        continue
      }
      set faster [expr { $flavour == "R" ? "L" : "SL" }]
      set master [[ord::get_db] findMaster $stem$faster]
      if { $master == "NULL" } {
        continue
      }
      set setup [sta::worst_slack_scene [sta::find_scene $slow] max]
      set hold [sta::worst_slack_scene [sta::find_scene $fast] min]
      $inst swapMaster $master
      set new_hold [sta::worst_slack_scene [sta::find_scene $fast] min]
      if { ($new_hold < 0 && $new_hold < $hold) || [sta::worst_slack_scene [sta::find_scene $slow] max] < $setup } {
        $inst swapMaster [[ord::get_db] findMaster $name]
        continue
      }
      puts "Setup swap: [$inst getName] $name to $stem$faster"
      lappend swap_list [list [$inst getName] $stem$faster]
      incr setup_swaps
      set changed 1
      break
    }
  }
  if { !$changed } {
    break
  }
}
puts "Setup swaps: $setup_swaps"
if { $setup_swaps > 0 } {
  report_stage final_setup_swaps
}

# Hold by threshold swap
# A cell on a path that still misses hold at the fast corner goes to the next
# slower threshold (SLVT to LVT to RVT). The footprints are equal, so wires
# and parasitics stay valid. Its setup slack must keep 50 ps. Extraction has
# dropped the router's patches from this session's database, so the swaps
# are listed here and applied to the written database by final_swaps.tcl.
set swaps 0
for { set round 0 } { $round < 20 } { incr round } {
  sta::with_output_to_variable report {
    report_checks -path_delay min -scenes $fast -group_path_count 50 -endpoint_path_count 1 -slack_max 0
  }
  set paths [report_path_cells $report]
  if { [llength $paths] == 0 } {
    break
  }
  set changed 0
  foreach path $paths {
    foreach stage [lreverse $path] {
      set inst [[ord::get_db_block] findInst [string map {\\ {}} [lindex $stage 0]]]
      if { $inst == "NULL" } {
        continue
      }
      set name [[$inst getMaster] getName]
      if { ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem flavour] || [string match SDF* $name] || [string match DFF* $name] } {
        continue
      }
      set slower [expr { $flavour == "SL" ? "L" : "R" }]
      set master [[ord::get_db] findMaster $stem$slower]
      if { $master == "NULL" } {
        continue
      }
      set setup [sta::worst_slack_scene [sta::find_scene $slow] max]
      $inst swapMaster $master
      if { [sta::worst_slack_scene [sta::find_scene $slow] max] < 50e-12 && [sta::worst_slack_scene [sta::find_scene $slow] max] < $setup } {
        $inst swapMaster [[ord::get_db] findMaster $name]
        continue
      }
      puts "Hold swap: [$inst getName] $name to $stem$slower"
      lappend swap_list [list [$inst getName] $stem$slower]
      incr swaps
      set changed 1
      break
    }
  }
  if { !$changed } {
    break
  }
}
puts "Hold swaps: $swaps"
set file [open $::env(BUILD_DIR)/final_swaps.txt w]
foreach swap $swap_list {
  puts $file $swap
}
close $file

# Negative slack stops the build
# The swaps above are applied by final_swaps.tcl, so the last figures include
# them.
report_stage final
source $::env(PROJECT_DIR)/flow/scripts/slack_check.tcl
check_stage_slack $::env(BUILD_DIR)/reports/final_figures.txt
