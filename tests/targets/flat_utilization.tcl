# Flat utilization of the final layout, as the floorplan check counts it at placement

set check flat-utilization

proc fail { reason } {
  puts "FAIL $::check: $reason"
  exit 1
}

proc um { block length } {
  return [expr { double($length) / [$block getDbUnitsPerMicron] }]
}

# Cell, tap and macro areas of a block
# Filler and decap cells are left out. Tap cells count as cells, as in the
# floorplan check, and are also summed apart for the standard-cell density.
proc areas { block } {
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [um $block [$master getWidth]] * [um $block [$master getHeight]] }]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } elseif { [$master getType] == "CORE_WELLTAP" } {
      set taps [expr { $taps + $area }]
      set cells [expr { $cells + $area }]
    } elseif { ![$master isFiller] } {
      set cells [expr { $cells + $area }]
    }
  }
  return [list $cells $taps $macros]
}

proc read_block { path } {
  if { ![file readable $path] } {
    fail "cannot read $path"
  }
  set database [odb::dbDatabase_create]
  if { [catch { odb::read_db $database $path } message] } {
    fail "cannot read $path ($message)"
  }
  set chip [$database getChip]
  if { $chip == "NULL" || [$chip getBlock] == "NULL" } {
    fail "$path holds no block"
  }
  return [$chip getBlock]
}

set top [read_block $::env(TOP_ODB)]
set partition [read_block $::env(PARTITION_ODB)]
if { [$top getName] != "hiiumaa" || [$partition getName] != "spray_core" } {
  fail "expected hiiumaa and spray_core, read [$top getName] and [$partition getName]"
}

# Top and partition
# The partition's own cells and banks replace its outline in the top.
lassign [areas $top] cell_area tap_area macro_area
lassign [areas $partition] partition_cells partition_taps partition_macros
set outlines 0
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "spray_core" } {
    set macro_area [expr { $macro_area - [um $top [$master getWidth]] * [um $top [$master getHeight]] }]
    incr outlines
  }
}
if { $outlines != 1 } {
  fail "the top holds $outlines instances of spray_core, expected one"
}
set cell_area [expr { $cell_area + $partition_cells }]
set tap_area [expr { $tap_area + $partition_taps }]
set macro_area [expr { $macro_area + $partition_macros }]
if { $cell_area <= 0.0 } {
  fail "no standard cells in $::env(TOP_ODB) and $::env(PARTITION_ODB)"
}

set core [$top getCoreArea]
set core_area [expr { [um $top [$core dx]] * [um $top [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set density [expr { 100.0 * ($cell_area - $tap_area) / ($core_area - $macro_area) }]
set low $::env(UTILIZATION_MIN_PCT)
set high $::env(UTILIZATION_MAX_PCT)
set verdict [expr { $utilization >= $low && $utilization <= $high ? "PASS" : "FAIL" }]
puts [format "%s %s: %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2), band %s to %s%%; standard cells without taps %.1f%% of the core less macros" \
  $verdict $check $utilization $cell_area $macro_area $core_area $low $high $density]
exit [expr { $verdict == "PASS" ? 0 : 1 }]
