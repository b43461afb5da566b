# Clock drive after the tree: strong drivers and short leaf wires
# Sourced by the clock tree stage, with parasitics estimated. CLOCK_DRIVE
# and CLOCK_LEAVES (flow/route.mk) select the two steps for each level.
#
# The clock pin slew limit is 60 ps at the typical corner. Route-2 of the top
# broke it on 70 pins (131 ps worst), for two causes that the tree builder
# leaves:
# - clock gates (ICGx1), the clock muxes (AO22x2) and the register clock port
#   drive long wires to the first tree buffer (214 ps at a tracker gate's
#   buffer, 269 ps at the partition's clock pin);
# - the register clock's tree (98 registers spread over the die) ends in
#   leaf nets of up to 20 registers over 60 um, which the builder does not
#   cluster below 200 sinks.
# Every clock net whose driver is no clock buffer, and whose pins span more
# than clock_drive_span or see more than clock_drive_slew at the slow corner,
# gets a BUFx12 at its driver. The slew bound came with the project's own
# check of every pin of the tree: in route-3, short nets behind clock gates
# reached 88 ps (partition) and 132 ps (top) at the typical corner on the
# first buffer's input, where the limit is 60.
#
# With CLOCK_LEAVES set, every clock net whose worst pin slew at the slow
# corner exceeds clock_leaf_slew is split into groups of at most
# clock_leaf_size pins within clock_leaf_span, each behind a BUFx12 at its
# centre, so that every pin of the net gains the same stage.

set clock_drive_span 15.0
set clock_drive_slew 45.0
set clock_leaf_slew 55.0
set clock_leaf_size 10
set clock_leaf_span 25.0
set clock_leaf_reach 50.0
set clock_buffer BUFx12_ASAP7_75t_L

set clock_drive_block [ord::get_db_block]
set clock_drive_units [[ord::get_db_tech] getDbUnitsPerMicron]

# The net's driver (an instance pin or a port) and its load pins as
# {odb object, x, y, iterm or bterm}, in microns
proc clock_net_pins { net } {
  set units $::clock_drive_units
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [[$iterm getInst] getLocation] x y
    }
    set entry [list $iterm [expr { double($x) / $units }] [expr { double($y) / $units }] iterm]
    if { [$iterm isOutputSignal] } {
      set driver $entry
    } elseif { [$iterm isInputSignal] } {
      lappend loads $entry
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set entry [list $bterm [expr { double([$box xCenter]) / $units }] [expr { double([$box yCenter]) / $units }] bterm]
    if { [$bterm getIoType] == "INPUT" } {
      set driver $entry
    } else {
      lappend loads $entry
    }
  }
  return [list $driver $loads]
}

proc clock_span { entries } {
  set xs {}
  set ys {}
  foreach entry $entries {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

proc clock_sta_pin { iterm } {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock nets: nets with at least one load pin that carries a clock, and no
# port among their loads (forwarded clock ports keep their leaf net).
proc clock_nets {} {
  set found {}
  foreach net [$::clock_drive_block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set is_clock 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set pin [clock_sta_pin $iterm]
        if { $pin != "NULL" && [sta::is_clock $pin] } {
          set is_clock 1
        }
        break
      }
    }
    if { !$is_clock } {
      continue
    }
    set output_port 0
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        set output_port 1
      }
    }
    if { !$output_port } {
      lappend found $net
    }
  }
  return $found
}

proc load_pins_of { entries } {
  set pins {}
  foreach entry $entries {
    lappend pins [clock_sta_pin [lindex $entry 0]]
  }
  return $pins
}

# Strong drivers
set clock_drive_index 0
foreach net [expr { $::env(CLOCK_DRIVE) ? [clock_nets] : {} }] {
  lassign [clock_net_pins $net] driver loads
  if { $driver == {} || [llength $loads] == 0 } {
    continue
  }
  set object [lindex $driver 0]
  if { [lindex $driver 3] == "iterm" } {
    set master [[$object getInst] getMaster]
    if { [string match BUFx* [$master getName]] || [string match INVx* [$master getName]] || [$master isBlock] } {
      continue
    }
  }
  set span [clock_span [concat [list $driver] $loads]]
  set worst 0.0
  foreach pin [load_pins_of $loads] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  if { $span <= $clock_drive_span && $worst <= $clock_drive_slew } {
    continue
  }
  set name [$net getName]
  insert_buffer -buffer_cell $clock_buffer -net [get_nets -of_objects [lindex [load_pins_of $loads] 0]] \
    -load_pins [load_pins_of $loads] -location [lrange $driver 1 2] \
    -buffer_name clock_drive_$clock_drive_index -net_name clock_drive_net_$clock_drive_index
  puts [format "Clock drive %d: %s, %d loads over %.0f um, %.1f ps at the slow corner" \
    $clock_drive_index $name [llength $loads] $span $worst]
  incr clock_drive_index
}
estimate_parasitics -placement

# Short leaves
# Recursive halving along the longer side at the median pin.
proc clock_groups { entries } {
  if { [llength $entries] <= $::clock_leaf_size && [clock_span $entries] <= $::clock_leaf_span } {
    return [list $entries]
  }
  set xs {}
  set ys {}
  foreach entry $entries {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -real -index $index $entries]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [clock_groups [lrange $sorted 0 [expr { $half - 1 }]]] [clock_groups [lrange $sorted $half end]]]
}

set clock_leaf_index 0
set clock_leaf_feeds 0
foreach net [expr { $::env(CLOCK_LEAVES) ? [clock_nets] : {} }] {
  lassign [clock_net_pins $net] driver loads
  if { $driver == {} || [llength $loads] < 2 } {
    continue
  }
  set worst 0.0
  foreach pin [load_pins_of $loads] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  if { $worst <= $clock_leaf_slew } {
    continue
  }
  set groups [clock_groups $loads]
  if { [llength $groups] < 2 } {
    continue
  }
  set name [$net getName]
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach entry $group {
      set x [expr { $x + [lindex $entry 1] / [llength $group] }]
      set y [expr { $y + [lindex $entry 2] / [llength $group] }]
    }
    set pins [load_pins_of $group]
    insert_buffer -buffer_cell $clock_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list $x $y] -buffer_name clock_leaf_$clock_leaf_index -net_name clock_leaf_net_$clock_leaf_index
    incr clock_leaf_index
  }
  puts [format "Clock leaves: %s, %.1f ps at the slow corner, %d pins in %d groups" \
    $name $worst [llength $loads] [llength $groups]]

  # A split leaves the wire from the driver to the new buffers as long as
  # before: in route-4 of the top, a BUFx12 reached leaf buffers 120 um away
  # at 89 ps of slew at the typical corner. Where the buffers' centre lies
  # more than clock_leaf_reach from the driver, repeaters every
  # clock_leaf_reach along the way drive them all, so every pin of the net
  # still gains the same stages.
  lassign [clock_net_pins $net] - upstream
  set x 0.0
  set y 0.0
  foreach entry $upstream {
    set x [expr { $x + [lindex $entry 1] / [llength $upstream] }]
    set y [expr { $y + [lindex $entry 2] / [llength $upstream] }]
  }
  lassign $driver - driver_x driver_y
  set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
  set repeaters [expr { int($distance / $clock_leaf_reach) }]
  set repeater_loads [load_pins_of $upstream]
  for { set repeater $repeaters } { $repeater >= 1 } { incr repeater -1 } {
    set fraction [expr { double($repeater) / ($repeaters + 1) }]
    insert_buffer -buffer_cell $clock_buffer -net [get_nets -of_objects [lindex $repeater_loads 0]] \
      -load_pins $repeater_loads \
      -location [list [expr { $driver_x + $fraction * ($x - $driver_x) }] [expr { $driver_y + $fraction * ($y - $driver_y) }]] \
      -buffer_name clock_leaf_feed_$clock_leaf_feeds -net_name clock_leaf_feed_net_$clock_leaf_feeds
    incr clock_leaf_feeds
    set new_driver [get_pins -of_objects [get_nets -of_objects [lindex $repeater_loads 0]] -filter "direction == output"]
    set repeater_loads [get_pins [get_full_name [get_cells -of_objects $new_driver]]/A]
  }
  if { $repeaters > 0 } {
    puts [format "Clock leaves: %s, buffers %.0f um from the driver, %d repeaters" $name $distance $repeaters]
  }
}
estimate_parasitics -placement
puts "Clock drive buffers: $clock_drive_index, leaf buffers: $clock_leaf_index, leaf repeaters: $clock_leaf_feeds"

# Weak drivers after the later clock steps
# Port balance can hang a clock gate or a leaf on any buffer of its branch,
# the BUFx2 stages of a delay chain too: in route-4 of the top, a completion
# gate 118 um from such a stage saw 99.9 ps of slew at the typical corner.
# After those steps, every clock buffer whose loads see more than
# clock_upsize_slew at the slow corner becomes a BUFx12, or one step
# stronger if it is one already; those left over are listed.
set clock_upsize_slew 60.0
set clock_upsize_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
proc clock_drive_upsize {} {
  set swaps 0
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set pass_swaps 0
    foreach net [clock_nets] {
      lassign [clock_net_pins $net] driver loads
      if { $driver == {} || [lindex $driver 3] != "iterm" || [llength $loads] == 0 } {
        continue
      }
      set inst [[lindex $driver 0] getInst]
      if { ![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavour] } {
        continue
      }
      set worst 0.0
      foreach pin [load_pins_of $loads] {
        set worst [expr { max($worst, [get_property $pin slew_max]) }]
      }
      set step [lsearch $::clock_upsize_ladder $size]
      if { $worst <= $::clock_upsize_slew || $step < 0 } {
        continue
      }
      if { $step >= [llength $::clock_upsize_ladder] - 1 } {
        if { $pass == 2 } {
          puts [format "Clock upsize: %s (%s) at the top of the ladder, %.1f ps at the slow corner" \
            [$inst getName] $size $worst]
        }
        continue
      }
      set strong [lsearch $::clock_upsize_ladder BUFx12]
      set size [lindex $::clock_upsize_ladder [expr { $step < $strong ? $strong : $step + 1 }]]
      $inst swapMaster [[ord::get_db] findMaster ${size}_$flavour]
      puts [format "Clock upsize: %s to %s, %d loads, %.1f ps at the slow corner" [$inst getName] $size \
        [llength $loads] $worst]
      incr pass_swaps
    }
    estimate_parasitics -placement
    incr swaps $pass_swaps
    if { $pass_swaps == 0 } {
      break
    }
  }
  puts "Clock buffers upsized: $swaps"
}
