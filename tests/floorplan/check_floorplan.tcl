# Floorplan and scan check of a placed and stitched level

set level $::env(LEVEL)
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(PROJECT_DIR)/flow/scripts/synchronizers.tcl
source $::env(PROJECT_DIR)/tests/scan/chains.tcl

set failures 0
proc result { name passed detail } {
  if { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Cell, tap and macro areas of a block
proc areas { block } {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } elseif { ![$master isFiller] } {
      set cells [expr { $cells + $area }]
    }
  }
  return [list $cells $macros]
}

# Targets by level
# Pin sides are listed by port prefix. Utilization at the top is counted
# flat: the partition's own cells and banks replace its outline. The top's
# outline was fixed at RTL freeze for 52% on the routed layout, which
# flat-utilization checks; placed, before the clock tree and the hold
# buffers (5.9 points in route-5), it must lie below that and within the
# band of the flat check.
if { $level == "hiiumaa" } {
  set pin_sides {
    cmd_ north cpl_ north core_clk_north north
    chk_ east ack_ east ll_ east core_clk_east east
    reg_ west core_rst_n west reg_rst_n west scan_en west scan_in west scan_out west
    ref_clk south scan_clk south scan_mode south
  }
  set utilization_range {44.0 52.0}
} else {
  set pin_sides {
    cmd_ north
    chk_ east ack_ east ll_ east
    trk_ west id_ west ctx_ west cfg_ west st_ west rst_ west scan_ west
    clk south
  }
  set utilization_range {56.0 60.0}
}
set memories {fakeregfile_128x64 fakeram7_256x32}

# Outline
if { $level == "hiiumaa" } {
  set aspect [expr { $die_width / $die_height }]
  result aspect [expr { abs($aspect / 1.6 - 1.0) <= 0.01 }] \
    [format "die %.2f x %.2f um, width to height %.4f" $die_width $die_height $aspect]
}

# Utilization
lassign [areas $block] cell_area macro_area
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
if { $level == "hiiumaa" } {
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db $::env(PARTITION_ODB)
  lassign [areas [[$partition_db getChip] getBlock]] partition_cells partition_macros
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "spray_core" } {
      set macro_area [expr { $macro_area - [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]] }]
    }
  }
  set cell_area [expr { $cell_area + $partition_cells }]
  set macro_area [expr { $macro_area + $partition_macros }]
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
lassign $utilization_range utilization_min utilization_max
result utilization [expr { $utilization >= $utilization_min && $utilization <= $utilization_max }] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), range %.0f to %.0f%%" \
    $utilization $cell_area $macro_area $core_area $utilization_min $utilization_max]

# Pin sides
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set side ""
  foreach {prefix expected} $pin_sides {
    if { [string first $prefix $name] == 0 } {
      set side $expected
      break
    }
  }
  set box [$bterm getBBox]
  set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set edge unknown
  if { $y >= $die_height - 0.2 } {
    set edge north
  } elseif { $y <= 0.2 } {
    set edge south
  } elseif { $x >= $die_width - 0.2 } {
    set edge east
  } elseif { $x <= 0.2 } {
    set edge west
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if { $side != $edge || [$layer getRoutingLevel] > 7 } {
    lappend misplaced "$name on $edge [$layer getName]"
  }
}
result pin_sides [expr { [llength $misplaced] == 0 }] \
  "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Macros
# Memory pins are on M4 at the left edge, and the macros may not be rotated:
# face-to-face pairs are made by mirroring (MY). Their pins sit on the M4
# tracks (pitch 48 nm) when the origin does.
set macro_faults {}
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { ![$inst isFixed] } {
    lappend macro_faults "$name not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend macro_faults "$name outside the core"
  }
  if { [$master getName] in $memories } {
    if { [$inst getOrient] ni {R0 MY} } {
      lappend macro_faults "$name in [$inst getOrient]"
    }
    if { [$box yMin] % 48 != 0 } {
      lappend macro_faults "$name off the M4 tracks"
    }
  }
}
foreach a $boxes {
  foreach b $boxes {
    if { [lindex $a 0] < [lindex $b 0] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3] \
        && [lindex $a 2] < [lindex $b 4] && [lindex $b 2] < [lindex $a 4] } {
      lappend macro_faults "[lindex $a 0] overlaps [lindex $b 0]"
    }
  }
}
result macros [expr { [llength $macro_faults] == 0 }] "[llength $boxes] macros, faults: $macro_faults"

# PLL and its keep-out
proc instance_of { block master_name } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      return $inst
    }
  }
  error "no instance of $master_name"
}
if { $level == "hiiumaa" } {
  set pll [instance_of $block pll800]
  set box [$pll getBBox]
  set centre [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  result pll_position [expr { abs($centre - $die_width / 2) <= 0.5 && [$box yMin] == [$core yMin] \
      && [$pll getOrient] in {R0 MY} && [$box xMin] % 240 == 0 }] \
    [format "centre x %.3f um of %.3f, bottom %.3f um, %s" $centre [expr { $die_width / 2 }] [um [$box yMin]] [$pll getOrient]]

  set keepout [odb::newSetFromRect [expr { [$box xMin] - 6000 }] [expr { [$box yMin] - 6000 }] \
    [expr { [$box xMax] + 6000 }] [expr { [$box yMax] + 6000 }]]
  set blocked 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { [$area xMin] <= [$box xMin] - 6000 && [$area xMax] >= [$box xMax] + 6000 && [$area yMax] >= [$box yMax] + 6000 } {
      set blocked 1
    }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell xMax] > [$box xMin] - 6000 && [$cell xMin] < [$box xMax] + 6000 && [$cell yMin] < [$box yMax] + 6000 } {
      lappend intruders [$inst getName]
    }
  }
  result pll_keepout [expr { $blocked && [llength $intruders] == 0 }] \
    "blockage [expr { $blocked ? "present" : "missing" }], [llength $intruders] cells within 6 um [lrange $intruders 0 3]"

  set partition [instance_of $block spray_core]
  set box [$partition getBBox]
  # The strip stands on the core's south edge, with channels of rows for the
  # port buffers east of it (4.32 um, less the 0.192 um grid) and north of it.
  set east_channel [um [expr { [$core xMax] - [$box xMax] }]]
  set north_channel [um [expr { [$core yMax] - [$box yMax] }]]
  result partition_strip [expr { $east_channel >= 4.32 && $east_channel < 4.32 + 0.192 \
      && abs([$box yMin] - [$core yMin]) < 200 && $north_channel >= 5.0 && $north_channel < 6.0 }] \
    [format "u_spray from %.3f to %.3f um, %.3f to %.3f um, channels %.3f um east and %.3f um north" \
      [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] $east_channel $north_channel]
}

# Routing layers
# Signals stay on M1 to M7. Supply wires reach M8 and M9 at the top only.
set layer_faults {}
set top_supply [expr { $level == "hiiumaa" ? 9 : 7 }]
foreach net [$block getNets] {
  set supply [expr { [$net getSigType] in {POWER GROUND} }]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set wire_layer [$wire getTechLayer]
      if { $wire_layer != "NULL" && [$wire_layer getRoutingLevel] > ($supply ? $top_supply : 7) } {
        lappend layer_faults "[$net getName] on [$wire_layer getName]"
      }
    }
  }
  if { $supply && $level == "hiiumaa" && [llength [$net getSWires]] > 0 } {
    set top_layers {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire getTechLayer] != "NULL" } {
          lappend top_layers [[$wire getTechLayer] getName]
        }
      }
    }
    # VDDPLL has M9 straps alone, which land on the PLL's M8 pins.
    if { [$net getName] == "VDDPLL" } {
      if { "M9" ni $top_layers } {
        lappend layer_faults "VDDPLL has no M9 straps"
      }
    } elseif { "M8" ni $top_layers || "M9" ni $top_layers } {
      lappend layer_faults "[$net getName] has no M8 and M9 straps"
    }
  }
}
result routing_layers [expr { [llength [lsort -unique $layer_faults]] == 0 }] \
  "faults: [lrange [lsort -unique $layer_faults] 0 5]"

# Scan
# Every flop is a scan flop except synchronizer stages and flops with an
# asynchronous set or reset. Every scan enable, of flops and clock gates,
# comes from scan_en through buffers only.
set scan_en [[$block findBTerm scan_en] getNet]
proc buffered_source { net } {
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set scan_flops 0
set plain {}
set enables_off {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^DFF[HL]Q} $master] && ![in_synchronizer [$inst getName]] } {
    lappend plain [$inst getName]
  }
  if { [regexp {^(SDF|ICG)} $master] } {
    if { [buffered_source [[$inst findITerm SE] getNet]] != $scan_en } {
      lappend enables_off [$inst getName]
    }
    if { [regexp {^SDF} $master] } {
      incr scan_flops
    }
  }
}
result scan_flops [expr { [llength $plain] == 0 }] \
  "$scan_flops scan flops, [llength $plain] plain flops outside synchronizers [lrange $plain 0 3]"
result scan_enable [expr { [llength $enables_off] == 0 }] \
  "[llength $enables_off] scan flops or clock gates without scan_en [lrange $enables_off 0 3]"

# Chains
# Eight chains run from scan_in to scan_out with every scan flop on one of
# them. At the top each enters the partition's segment first. The stitch
# cuts the flops of a level into bands of equal count, so the level's own
# parts of the chains differ by one flop at most.
set chain_count 8
if { [info exists ::env(CHAIN_BREAK)] } {
  # The negative run cuts chain 3 in memory at the SI of its 101st element.
  trace_chains $block $chain_count
  set cut [$block findInst [lindex $::chain_members(3) 100]]
  puts "Chain 3 cut at the SI of [$cut getName]"
  [$cut findITerm SI] disconnect
}
trace_chains $block $chain_count
set chain_rules $::chain_faults
set own_lengths {}
for { set i 0 } { $i < $chain_count } { incr i } {
  set members $::chain_members($i)
  if { $level == "hiiumaa" } {
    if { [lindex $members 0] != "u_spray" } {
      lappend chain_rules "chain $i does not enter the partition first"
    }
    set members [lrange $members 1 end]
  }
  set own($i) [llength $members]
  lappend own_lengths $own($i)
}
set own_lengths [lsort -integer $own_lengths]
if { [lindex $own_lengths end] - [lindex $own_lengths 0] > 1 } {
  lappend chain_rules "own lengths of [lindex $own_lengths 0] to [lindex $own_lengths end] flops"
}
set lengths "own lengths [lindex $own_lengths 0] to [lindex $own_lengths end] flops"
if { $level == "hiiumaa" } {
  trace_chains [[$partition_db getChip] getBlock] $chain_count
  foreach fault $::chain_faults {
    lappend chain_rules "partition $fault"
  }
  set totals {}
  for { set i 0 } { $i < $chain_count } { incr i } {
    lappend totals [expr { $own($i) + [llength $::chain_members($i)] }]
  }
  append lengths ", [join $totals {, }] with the partition's segments"
}
result chains [expr { [llength $chain_rules] == 0 }] \
  "$chain_count chains traced, $lengths, faults: [lrange $chain_rules 0 3]"

if { $failures > 0 } {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
