# Standard cells of one level's database by class

set check cell-classes

proc fail { reason } {
  puts "FAIL $::check: $reason"
  exit 1
}

if { ![info exists ::env(ODB_FILE)] || $::env(ODB_FILE) eq "" } {
  fail "ODB_FILE is not set"
}
set odb_file $::env(ODB_FILE)
if { ![file readable $odb_file] } {
  fail "cannot read $odb_file"
}
if { [catch { read_db $odb_file } message] } {
  fail "cannot read $odb_file ($message)"
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  fail "$odb_file holds no block"
}

# Classes
# The flow's own cells are known by the names its scripts give them, the
# resizer's and the clock tree builder's by their prefixes. A buffer or
# inverter of any other name that drives a clock net counts as clock tree.
set classes {logic flops clock_tree hold_buffers port_buffers repair_buffers tie_cells}
set physical_classes {fillers taps decaps macros}
set labels {
  logic          "logic"
  flops          "flops and latches"
  clock_tree     "clock tree"
  hold_buffers   "hold buffers"
  port_buffers   "port buffers"
  repair_buffers "repair buffers"
  tie_cells      "tie cells"
  fillers        "fillers"
  taps           "taps and end caps"
  decaps         "decaps"
  macros         "macros"
}
set origin_rules {
  {^clkbuf_}                       clock_tree     "tree buffers (clkbuf)"
  {^clkload[0-9]+$}                clock_tree     "tree dummy loads (clkload)"
  {^delaybuf_}                     clock_tree     "tree delay chains (delaybuf)"
  {^clock_drive_[0-9]+}            clock_tree     "clock drive (clock_drive)"
  {^clock_leaf_[0-9]+}             clock_tree     "leaf splits (clock_leaf)"
  {^memory_clock_buffer_[0-9]+}    clock_tree     "memory clock (memory_clock_buffer)"
  {^partition_clock_feed_[0-9]+}   clock_tree     "partition feed (partition_clock_feed)"
  {^clock_balance_[0-9]+}          clock_tree     "partition balance (clock_balance)"
  {^shift_balance_[0-9]+}          clock_tree     "shift balance (shift_balance)"
  {^hold[0-9]+$}                   hold_buffers   "hold repair (hold)"
  {^input[0-9]+$}                  port_buffers   "inputs (input)"
  {^output[0-9]+$}                 port_buffers   "outputs (output)"
  {^scan_en_port_buffer}           port_buffers   "scan enable (scan_en_port_buffer)"
  {^scan_out_buffer_[0-9]+$}       port_buffers   "scan outputs (scan_out_buffer)"
  {^place[0-9]+$}                  repair_buffers "timing-driven placement (place)"
  {^load_slew[0-9]+$}              repair_buffers "slew and load (load_slew)"
  {^max_cap[0-9]+$}                repair_buffers "slew and load (max_cap)"
  {^fanout[0-9]+$}                 repair_buffers "fanout (fanout)"
  {^wire[0-9]+$}                   repair_buffers "long wires (wire)"
  {^rebuffer[0-9]+$}               repair_buffers "setup rebuffering (rebuffer)"
  {^split[0-9]+$}                  repair_buffers "setup load split (split)"
  {^buffer[0-9]+$}                 repair_buffers "setup buffering (buffer)"
  {^(gate_)?clone[0-9]+$}          repair_buffers "setup gate clones (clone)"
}

proc drives_clock { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

foreach class [concat $classes $physical_classes] {
  set count($class) 0
}
set origins [dict create]
set scan_flops 0
set latches 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  # Hierarchical instances carry their parents' names before the last slash
  set name [lindex [split [$inst getName] /] end]

  if { [$master isBlock] } {
    set class macros
  } elseif { $type == "CORE_SPACER" } {
    set class [expr { [string match DECAP* $master_name] ? "decaps" : "fillers" }]
  } elseif { $type == "CORE_WELLTAP" || [string match ENDCAP* $type] } {
    set class taps
  } elseif { $type in {CORE_TIEHIGH CORE_TIELOW} } {
    set class tie_cells
  } elseif { [string match ICG* $master_name] } {
    set class clock_tree
    dict incr origins "clock_tree|clock gates (ICG)"
  } elseif { [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master_name] } {
    set class flops
    if { [string match SDF* $master_name] } {
      incr scan_flops
    } elseif { [regexp {^(DHL|DLL)} $master_name] } {
      incr latches
    }
  } else {
    set class logic
    foreach {pattern rule_class origin} $origin_rules {
      if { [regexp $pattern $name] } {
        set class $rule_class
        dict incr origins "$class|$origin"
        break
      }
    }
    if { $class == "logic" && [regexp {^(BUF|INV|CKINV|HB)} $master_name] && [drives_clock $inst] } {
      set class clock_tree
      dict incr origins "clock_tree|other clock buffers and inverters"
    }
  }
  incr count($class)
}

set total 0
foreach class $classes {
  incr total $count($class)
}
if { $total == 0 } {
  fail "$odb_file holds no standard cells"
}

# Table
set level [$block getName]
puts ""
puts "Cells of $level in [file tail $odb_file]"
puts [format "  %-22s %8s %7s" class cells share]
foreach class $classes {
  puts [format "  %-22s %8d %6.1f%%" [dict get $labels $class] $count($class) \
    [expr { 100.0 * $count($class) / $total }]]
}
puts [format "  %-22s %8d" "standard cells" $total]
foreach class $physical_classes {
  puts [format "  %-22s %8d" [dict get $labels $class] $count($class)]
}
puts [format "  flops and latches: %d scan flops, %d other flops, %d latches" \
  $scan_flops [expr { $count(flops) - $scan_flops - $latches }] $latches]

# Origins of inserted cells
puts "  inserted cells by origin"
foreach key [lsort [dict keys $origins]] {
  lassign [split $key |] class origin
  puts [format "    %-16s %-40s %6d" [dict get $labels $class] $origin [dict get $origins $key]]
}
puts "CELL_CLASSES $level [file tail $odb_file] total $total [join [lmap class $classes {list $class $count($class)}] { }]"
