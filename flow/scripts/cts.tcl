# Clock tree stage: tree, timing repair at both corners and legalization

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
read_db $::env(BUILD_DIR)/$::env(PLACED_ODB)
source $::env(PROJECT_DIR)/flow/scripts/constraints.tcl
source $::env(PROJECT_DIR)/flow/scripts/stage_report.tcl
set_thread_count 4
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# Memory clock pins off the tree
# The tree builder would give the memories a macro tree of their own, which
# clocks them well ahead of their registers and costs hold buffers on every
# input. We take them off here and hang each on the register tree below.
set memory_pins {}
foreach inst [$block getInsts] {
  if { ![string match fake* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] != "NULL" } {
      lappend memory_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "Memory clock pins taken off the tree: [llength $memory_pins]"

# Partition clock pins off the tree
# The partition's registers sit its own insertion delay behind its pin, more
# than the top's tree adds, so the pin goes back on the root net after the
# tree. The tree builder's own latency balancing crashes when the clock
# starts at an instance pin (the PLL), which rules out leaving it to them.
set block_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [string match fake* [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" } {
      continue
    }
    set from_port 0
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set from_port 1
      }
    }
    if { $from_port } {
      continue
    }
    if { ![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]] } {
      continue
    }
    lappend block_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Partition clock pins taken off the tree: [llength $block_pins]"

# Forwarded clock ports off the tree
# An output port on a register clock net leaves from the depth of the
# registers, so it joins a leaf net after the tree like a memory pin.
set clock_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] isBlock] } {
      continue
    }
    if { [[$iterm getMTerm] getSigType] == "CLOCK" && [[[$iterm getInst] getMaster] isSequential] } {
      lappend clock_ports [list $bterm [$net getName]]
      $bterm disconnect
      break
    }
  }
}
puts "Forwarded clock ports taken off the tree: [llength $clock_ports]"

# Forwarded clocks
# A generated clock on a tree net stops the tree builder (CTS-0114), so the
# forwarded clocks are deleted here. The SDC read after the tree makes them
# again.
foreach clock [all_clocks] {
  if { [get_property $clock is_generated] } {
    delete_generated_clock $clock
  }
}

# Clock roots on instance pins
# The tree builder's latency balancing, which evens out the branches behind
# clock gates, crashes (signal 11) when a clock starts at an instance pin, as
# the core clock does at the PLL. For the tree, each such clock starts at a
# temporary port on the same net at the pin's place, which is taken away
# afterwards.
set root_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set iterm [$block findITerm [get_full_name $source]]
    if { $iterm == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set name [get_name $clock]
    set period [get_property $clock period]
    set port [odb::dbBTerm_create $net ${name}_tree_root]
    $port setIoType INPUT
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus PLACED
    $iterm disconnect
    lappend root_ports [list $port $iterm $net]
    create_clock -name $name -period $period [get_ports ${name}_tree_root]
  }
}

# Tree
# BUFx12 throughout, with the wires estimated on M5 (set by constraints.tcl).
# Non-default rules stay off, since repair_timing on a tree with them stops
# with ODB-0445. Leaf clusters are kept to 12 registers within 30 um: the
# stock clusters of up to 18 registers over long wires gave 70 ps of slew at
# the typical corner, where the limit is 60.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -apply_ndr none

foreach entry $root_ports {
  lassign $entry port iterm net
  odb::dbBTerm_destroy $port
  $iterm connect $net
}

# Delay chains
# The tree builder evens out the branches behind clock gates with chains of
# BUFx12 delay buffers, which run ahead of the gates and so switch in idle
# too: in route-3 the 217 of both levels took 0.79 of the 1.53 mW of clock
# power in the idle window. Every stage that drives only the next stage of
# its chain becomes a BUFx2, whose stage delay is about the same at a
# sixth of the power; the last stage keeps its BUFx12 for the wire to the
# branch it feeds. On the route-3 tree of the top, this moved the core
# clock's mean latency by -8 ps and its latest register by -54 ps at the
# slow corner; the repairs below follow the new tree.
set chain_stage [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain_swaps 0
foreach inst [$block getInsts] {
  if { ![string match delaybuf* [$inst getName]] } {
    continue
  }
  set inner 1
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if { [$load isInputSignal] && ![string match delaybuf* [[$load getInst] getName]] } {
      set inner 0
    }
  }
  if { $inner } {
    $inst swapMaster $chain_stage
    incr chain_swaps
  }
}
puts "Delay chain stages made BUFx2: $chain_swaps"

# Memory clock pins and forwarded clock ports on the register tree
# Each joins the leaf net of its own gated clock whose buffer is nearest.
proc leaf_nets { root } {
  set leaves {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [string match BUFx* [$master getName]] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } elseif { [$master isSequential] } {
        incr registers
      }
    }
    if { $registers > 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearest_leaf { root x y } {
  set best $root
  set best_distance 1e18
  foreach net [leaf_nets $root] {
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr { abs($dx - $x) + abs($dy - $y) }]
        if { $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# A memory's two clock pins add 50 fF, which on a leaf net beside its
# registers gave 74 ps of slew at the typical corner (limit 60). Each memory
# therefore gets a BUFx12 of its own on the net that feeds its nearest leaf
# buffer, so it is clocked at the depth of the leaf's registers.
set memory_leaves {}
foreach entry $memory_pins {
  lassign $entry iterm net_name
  lassign [$iterm getAvgXY] found x y
  set best [nearest_leaf [$block findNet $net_name] $x $y]
  set parent $best
  foreach driver [$best getITerms] {
    if { [$driver isOutputSignal] && [[$driver getInst] findITerm A] != "NULL" } {
      set parent [[[$driver getInst] findITerm A] getNet]
    }
  }
  $iterm connect $parent
  dict lappend memory_leaves [[$iterm getInst] getName] [list $parent $x $y \
    [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$parent getName]"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set memory_index 0
dict for {memory entries} $memory_leaves {
  lassign [lindex $entries 0] parent x y
  set loads {}
  foreach entry $entries {
    lappend loads [lindex $entry 3]
  }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
    -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
    -buffer_name memory_clock_buffer_$memory_index -net_name memory_clock_$memory_index
  incr memory_index
}

foreach entry $block_pins {
  lassign $entry iterm net_name
  $iterm connect [$block findNet $net_name]
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $net_name"
}

foreach entry $clock_ports {
  lassign $entry bterm net_name
  set box [$bterm getBBox]
  set best [nearest_leaf [$block findNet $net_name] [$box xCenter] [$box yCenter]]
  $bterm connect $best
  puts "[$bterm getName] on [$best getName]"
}

# Partition clock feed
# The partition's clock pin hangs on the root net, which the clock mux drives
# from the middle of the die: in route-2 that wire reached the pin at 269 ps
# of slew at the typical corner. BUFx12 repeaters, one every 60 um of the
# way, carry the clock there. The balance below counts them.
set balance_exclude {}
foreach entry $block_pins {
  lassign $entry iterm net_name
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set driver_xy {}
  foreach other [[$block findNet $net_name] getITerms] {
    if { [$other isOutputSignal] } {
      set driver_xy [[$other getInst] getLocation]
    }
  }
  lassign $driver_xy driver_x driver_y
  set distance [expr { double(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $units }]
  set repeaters [expr { int($distance / 60.0) }]
  set first {}
  for { set repeater 1 } { $repeater <= $repeaters } { incr repeater } {
    set fraction [expr { double($repeater) / ($repeaters + 1) }]
    set pin [sta::find_pin $pin_name]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location [list [expr { ($driver_x + $fraction * ($pin_x - $driver_x)) / $units }] \
                      [expr { ($driver_y + $fraction * ($pin_y - $driver_y)) / $units }]] \
      -buffer_name partition_clock_feed_$repeater -net_name partition_clock_feed_net_$repeater
  }
  # The feed's first pin, found back from the partition's pin, since the
  # tool appends a number to the names given
  set feed $iterm
  for { set repeater 0 } { $repeater < $repeaters } { incr repeater } {
    foreach other [[$feed getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set feed [[$other getInst] findITerm A]
      }
    }
  }
  puts [format "%s: %.0f um from its driver, %d repeaters" $pin_name $distance $repeaters]
  lappend balance_exclude [[$feed getInst] getName]/[[$feed getMTerm] getName]
}

# Constraints with the tree built
# The port delays now refer to the mean register arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/scripts/constraints.tcl
estimate_parasitics -placement

# Clock drivers and leaves of the level's own tree (see clock_drive.tcl)
if { $::env(CLOCK_DRIVE) || $::env(CLOCK_LEAVES) } {
  source $::env(PROJECT_DIR)/flow/scripts/clock_drive.tcl
}

# Balance against the partition
# The partition's registers sit their mean latency behind its clock pin, which
# hangs on the root net. BUFx12 stages at the root of our own tree delay our
# registers until they are clocked as late as the partition's at the slow
# corner, within 10 ps. The stages gain twice as much at the slow corner as at
# the fast one, so balancing at the fast corner put our registers 210 ps late
# at the slow one, and the ports that pass straight into the partition missed
# setup. The partition takes those inputs 80 ps early for hold instead.
set balance_file [file dirname $::env(BUILD_DIR)]/spray_core/abstract/spray_core_ss_latency.txt
if { [llength $block_pins] > 0 } {
  if { ![file exists $balance_file] } {
    error "the partition's slow-corner latency $balance_file is missing: write its routed views first"
  }
  set file [open $balance_file]
  set partition_latency [string trim [read $file]]
  close $file
  lassign [lindex $block_pins 0] block_pin root_name
  set block_pin_name [[$block_pin getInst] getName]/[[$block_pin getMTerm] getName]
  set root_driver {}
  foreach iterm [[$block findNet $root_name] getITerms] {
    if { [$iterm isOutputSignal] } {
      set root_driver [$iterm getInst]
    }
  }
  lassign [$root_driver getLocation] root_x root_y
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  for { set stage 0 } { $stage <= 12 } { incr stage } {
    lassign [::clock_arrival::measure core_clk] name pins means
    set vertex [lindex [[sta::find_pin $block_pin_name] vertices] 0]
    set pin_latency [expr { 1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] core_clk ss] }]
    set top_latency [expr { 1e12 * [dict get $means ss] }]
    set short [expr { $pin_latency + $partition_latency - $top_latency }]
    puts [format "Balance stage %d: partition pin %.1f ps + %.1f ps, our registers %.1f ps, %.1f ps short" \
      $stage $pin_latency $partition_latency $top_latency $short]
    if { $short < 10.0 } {
      break
    }
    if { $stage == 12 } {
      error "the root chain reached 12 stages and is still $short ps short"
    }
    # The root net is the one that feeds the partition, less that feed.
    set feed_pin [lindex $balance_exclude 0]
    set loads {}
    set root_net [get_nets -of_objects [sta::find_pin $feed_pin]]
    foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
      if { [get_full_name $pin] != $feed_pin } {
        lappend loads $pin
      }
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $root_net -load_pins $loads \
      -location [list [expr { double($root_x) / $units }] [expr { double($root_y) / $units }]] \
      -buffer_name clock_balance_$stage -net_name clock_balance_net_$stage
    estimate_parasitics -placement
  }
  source $::env(PROJECT_DIR)/flow/scripts/constraints.tcl
  estimate_parasitics -placement
}

# Shift-mode balance of the register clock (see shift_balance.tcl)
if { $::env(SHIFT_BALANCE) } {
  source $::env(PROJECT_DIR)/flow/scripts/shift_balance.tcl
  source $::env(PROJECT_DIR)/flow/scripts/constraints.tcl
  estimate_parasitics -placement
}
# Port registers brought within the port skew limit (see port_balance.tcl)
if { $::env(PORT_BALANCE) } {
  source $::env(PROJECT_DIR)/flow/scripts/port_balance.tcl
  source $::env(PROJECT_DIR)/flow/scripts/constraints.tcl
  estimate_parasitics -placement
}
report_stage 6_cts_tree

# Timing repair
# HB delay cells are freed for hold, mostly on the memories' inputs with their
# 50 ps of hold. The margin covers the few ps that flat timing loses inside a
# block.
source $::env(PROJECT_DIR)/flow/scripts/partition_nets.tcl
repair_design -slew_margin 15 -cap_margin 10
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 50
# A hold delay cell can be left driving a wide net (see groute.tcl).
repair_design -slew_margin 15 -cap_margin 10

# Legalization
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
# At the top some hold buffers found no free site within the default search
# window of 27 um (DPL-0036), so the window is widened.
detailed_placement -max_displacement {2000 400}
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
global_connect
source $::env(PROJECT_DIR)/flow/scripts/supply_pins.tcl
write_db $::env(BUILD_DIR)/6_cts.odb

estimate_parasitics -placement
report_stage 6_cts
