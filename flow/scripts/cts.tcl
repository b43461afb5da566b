# Clock tree stage: tree, timing repair at both corners and legalization

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
read_db $::env(BUILD_DIR)/$::env(PLACED_ODB)
source $::env(PROJECT_DIR)/flow/scripts/constraints.tcl
source $::env(PROJECT_DIR)/flow/scripts/stage_report.tcl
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
# Each forwarded clock leaves through its clock buffer and the port buffer.
# The clock buffer's input comes off the tree here and is fed after it from
# the depth of the registers, like a memory pin. In route-4 the tree builder
# had hung it on a delay chain 144 um from the port.
set clock_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" } {
    continue
  }
  set chain {}
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
    set input [$inst findITerm A]
    set net [$input getNet]
    set pin [sta::find_pin [$inst getName]/A]
    if { [llength [$net getITerms]] > 2 && [sta::is_clock $pin] } {
      lappend clock_ports [list $bterm $input [$net getName] $chain]
      $input disconnect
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
# buffer, so it is clocked at the depth of the leaf's registers. The leaf is
# chosen once per memory and clock, from the mean position of its clock pins:
# chosen pin by pin, the write and read pins of one memory could land on
# different nets, and the one buffer meant for both then stopped the stage
# (ODB-1200).
set memory_groups {}
foreach entry $memory_pins {
  lassign $entry iterm net_name
  dict lappend memory_groups [list [[$iterm getInst] getName] $net_name] $iterm
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set memory_index 0
dict for {key iterms} $memory_groups {
  lassign $key memory net_name
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr { $x + $pin_x }]
    set y [expr { $y + $pin_y }]
  }
  set x [expr { round(double($x) / [llength $iterms]) }]
  set y [expr { round(double($y) / [llength $iterms]) }]
  set best [nearest_leaf [$block findNet $net_name] $x $y]
  set parent $best
  foreach driver [$best getITerms] {
    if { [$driver isOutputSignal] && [[$driver getInst] findITerm A] != "NULL" } {
      set parent [[[$driver getInst] findITerm A] getNet]
    }
  }
  set loads {}
  foreach iterm $iterms {
    $iterm connect $parent
    lappend loads [sta::find_pin $memory/[[$iterm getMTerm] getName]]
    puts "$memory/[[$iterm getMTerm] getName] on [$parent getName]"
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

# Forwarded clock feed
# The clock and port buffers stand at the port, and a chain of BUFx12
# repeaters, one every 50 um, carries the clock to the clock buffer from a
# net of the core clock's tree. The way to a port beside the partition,
# whose layers block the way across it, runs around the partition's
# north-west corner and through the north and east channels. The feed first
# leaves from the net above the leaf nearest the way; the phase step below
# picks its net once the tree is complete.
set forward_partition_box {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]] } {
    set forward_partition_box [$inst getBBox]
  }
}
set core_box [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The way from (x, y) to a port's clock buffer, as corner points
proc forward_way { port x y } {
  lassign [dict get $::forward_ends $port] end_x end_y east
  if { $east } {
    set north_y [expr { ([$::forward_partition_box yMax] + [$::core_box yMax]) / 2 }]
    set east_x [expr { ([$::forward_partition_box xMax] + [$::core_box xMax]) / 2 }]
    return [list [list $x $y] [list $x $north_y] [list $east_x $north_y] [list $east_x $end_y] [list $end_x $end_y]]
  }
  return [list [list $x $y] [list $x $end_y] [list $end_x $end_y]]
}

proc forward_length { way } {
  set length 0
  for { set leg 1 } { $leg < [llength $way] } { incr leg } {
    lassign [lindex $way [expr { $leg - 1 }]] x0 y0
    lassign [lindex $way $leg] x1 y1
    set length [expr { $length + abs($x1 - $x0) + abs($y1 - $y0) }]
  }
  return $length
}

# Builds the feed of a port from a net, after taking away any earlier one,
# and returns its length in um
proc forward_feed { port net } {
  set block [ord::get_db_block]
  set input [dict get $::forward_inputs $port]
  foreach inst [$block getInsts] {
    if { [string match ${port}_feed_* [$inst getName]] } {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  $input disconnect
  set start_x 0
  set start_y 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] start_x start_y
    }
  }
  set way [forward_way $port $start_x $start_y]
  set length [forward_length $way]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set repeaters [expr { int($length / (50.0 * $units)) }]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  for { set repeater 1 } { $repeater <= $repeaters } { incr repeater } {
    set left [expr { $length * double($repeater) / ($repeaters + 1) }]
    for { set leg 1 } { $leg < [llength $way] } { incr leg } {
      lassign [lindex $way [expr { $leg - 1 }]] x0 y0
      lassign [lindex $way $leg] x1 y1
      set leg_length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
      if { $left <= $leg_length || $leg == [llength $way] - 1 } {
        set fraction [expr { $leg_length > 0 ? min(1.0, double($left) / $leg_length) : 0.0 }]
        set x [expr { round($x0 + $fraction * ($x1 - $x0)) }]
        set y [expr { round($y0 + $fraction * ($y1 - $y0)) }]
        break
      }
      set left [expr { $left - $leg_length }]
    }
    set inst [odb::dbInst_create $block $master ${port}_feed_$repeater]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${port}_feed_${repeater}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
  }
  $input connect $net
  return [expr { double($length) / $units }]
}

set forward_ends {}
set forward_roots {}
set forward_chain_insts {}
set forward_inputs {}
set forward_pins {}
foreach entry $clock_ports {
  lassign $entry bterm input net_name chain
  set port [$bterm getName]
  set box [$bterm getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set east [expr { $forward_partition_box != {} && $pin_x > [$forward_partition_box xMax] }]

  # Buffers at the port
  set offset 0
  foreach inst $chain {
    set width [[$inst getMaster] getWidth]
    if { $east } {
      set offset [expr { $offset + $width }]
      $inst setLocation [expr { [$core_box xMax] - $offset }] [expr { $pin_y - $row_height / 2 }]
    } else {
      set offset [expr { $offset + $row_height }]
      $inst setLocation [expr { $pin_x - $width / 2 }] [expr { [$core_box yMax] - $offset }]
    }
  }
  lassign [[$input getInst] getLocation] end_x end_y
  dict set forward_ends $port [list $end_x $end_y $east]
  dict set forward_inputs $port $input
  dict set forward_pins $port [[lindex $chain 0] getName]/Y
  dict set forward_roots $port $net_name
  foreach inst $chain {
    dict set forward_chain_insts [$inst getName] 1
  }

  if { $east } {
    set leaf [nearest_leaf [$block findNet $net_name] [$forward_partition_box xMin] \
      [expr { ([$forward_partition_box yMax] + [$core_box yMax]) / 2 }]]
  } else {
    set leaf [nearest_leaf [$block findNet $net_name] $end_x $end_y]
  }
  set feed $leaf
  foreach driver [$leaf getITerms] {
    if { [$driver isOutputSignal] && [[$driver getInst] findITerm A] != "NULL" } {
      set feed [[[$driver getInst] findITerm A] getNet]
    }
  }
  set length [forward_feed $port $feed]
  puts [format "%s fed from %s over %.0f um" $port [$feed getName] $length]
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

# Forwarded clock phase
# Each copy should leave at the core clock's mean register arrival at the
# slow corner. The first feed gives the delay of the way per um. Every net of
# the core clock's tree driven by a buffer is then ranked by how near its
# arrival plus the delay of the way from its driver comes to the mean, and
# the feed is built again from the best few and measured on new parasitics.
# The arrival is taken at the port buffer's output, whose wire to the port
# is short, since the port itself carries the generated clock.
proc forward_arrival { pin } {
  set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  if { ![dict exists $arrival core_clk ss] } {
    return {}
  }
  return [expr { 1e12 * [dict get $arrival core_clk ss] }]
}
proc forward_offset { pin } {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure core_clk] name pins means
  set arrival [forward_arrival $pin]
  if { $arrival == {} } {
    error "no core_clk arrival at $pin"
  }
  return [expr { $arrival - 1e12 * [dict get $means ss] }]
}
proc forward_source { port } {
  set input [dict get $::forward_inputs $port]
  set net [$input getNet]
  while { 1 } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" || ![string match ${port}_feed_* [[$driver getInst] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The nets below a root through buffers only, so that no clock gate stands
# ahead of the forwarded copy
proc buffer_tree_nets { root } {
  set found {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match BUFx* [[[$iterm getInst] getMaster] getName]] } {
        set output [[$iterm getInst] findITerm Y]
        if { [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

foreach port [dict keys $forward_pins] {
  set pin [dict get $forward_pins $port]
  set start [forward_offset $pin]
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [expr { 1e12 * [dict get $means ss] }]
  set source [forward_source $port]
  set source_arrival {}
  set source_length 0.0
  foreach iterm [$source getITerms] {
    if { [$iterm isOutputSignal] } {
      set source_arrival [forward_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [[$iterm getInst] getLocation] x y
      set source_length [expr { double([forward_length [forward_way $port $x $y]]) / $units }]
    }
  }
  if { $source_arrival == {} || $source_length <= 0 } {
    error "the feed of $port has no measurable source"
  }
  set per_um [expr { ($start + $mean - $source_arrival) / $source_length }]
  set ranked {}
  foreach net [buffer_tree_nets [$block findNet [dict get $forward_roots $port]]] {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] || ![string match BUFx* [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      set driver_name [[$iterm getInst] getName]
      if { [string match *_feed_* $driver_name] || [string match partition_clock_feed* $driver_name] || \
           [dict exists $forward_chain_insts $driver_name] } {
        continue
      }
      set driver_pin $driver_name/[[$iterm getMTerm] getName]
      if { ![sta::is_clock [sta::find_pin $driver_pin]] } {
        continue
      }
      set arrival [forward_arrival $driver_pin]
      if { $arrival == {} } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set length [expr { double([forward_length [forward_way $port $x $y]]) / $units }]
      lappend ranked [list $net [expr { abs($arrival + $per_um * $length - $mean) }]]
    }
  }
  set best $source
  set best_offset $start
  foreach candidate [lrange [lsort -real -index 1 $ranked] 0 3] {
    forward_feed $port [lindex $candidate 0]
    estimate_parasitics -placement
    set trial [forward_offset $pin]
    puts [format "%s from %s: %.1f ps" $port [[lindex $candidate 0] getName] $trial]
    if { abs($trial) < abs($best_offset) } {
      set best [lindex $candidate 0]
      set best_offset $trial
    }
  }
  set length [forward_feed $port $best]
  estimate_parasitics -placement
  puts [format "%s: %.1f ps from the core clock's mean at the slow corner, fed from %s over %.0f um (%.1f ps first)" \
    $port [forward_offset $pin] [$best getName] $length $start]
}

# Weak clock drivers, last, since the steps above hang loads on any buffer
if { $::env(CLOCK_DRIVE) } {
  clock_drive_upsize
}
report_stage 6_cts_tree

# Timing repair
# HB delay cells are freed for hold, mostly on the memories' inputs with their
# 50 ps of hold. The margin covers the few ps that flat timing loses inside a
# block.
source $::env(PROJECT_DIR)/flow/scripts/partition_nets.tcl
repair_design_all -slew_margin 15 -cap_margin 10
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 50
# A hold delay cell can be left driving a wide net (see groute.tcl).
repair_design_all -slew_margin 15 -cap_margin 10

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
