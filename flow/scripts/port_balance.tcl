# Port registers moved on the clock tree towards their clock's mean latency
# Sourced by the clock tree stage after the clock steps, with the functional
# SDC loaded and parasitics estimated.
#
# The port budgets refer to the mean register latency, and every register on
# a port path must lie within 62.5 ps (5% of the core clock's period) of it at
# every corner. In route-3, port_valid_reg, port_enable_reg and free_valid_reg
# sat 93 ps late at the slow corner: their leaf hangs below a branch that the
# leaf split of clock_drive.tcl gave one stage more than most. The tree is
# not rebuilt here. Each port register over port_balance_target from the
# mean at the slow corner moves to the clock net, within port_balance_reach
# of it and behind the same clock gate or mux, whose buffer's output comes
# nearest the mean; a net above the register's own on its branch may lie up
# to port_balance_ancestor_reach away, its wire counted at
# port_balance_wire_delay. Only nets driven by clock buffers are taken, so a
# register keeps its gate, and the move changes no logic. In route-3 the
# late registers' own branch reached the mean two levels up, 69 um away.

set port_balance_target 45.0
set port_balance_reach 40.0
set port_balance_ancestor_reach 120.0
set port_balance_wire_delay 0.15
set port_balance_gate_share 0.8
# At most this many single registers join one net: in the first top run of
# this step, 42 completion registers went one by one onto their gate's root
# net, which gave them 89 ps of clock slew at the slow corner.
set port_balance_net_limit 4
# Candidate nets tried for each group
set port_balance_trials 6
set port_balance_corner [lindex $::env(CORNERS) 0]

set port_balance_block [ord::get_db_block]
set port_balance_units [[ord::get_db_tech] getDbUnitsPerMicron]

# New parasitics, and the arrivals that the latency queries read, which
# the path iterator does not bring up to date by itself
proc port_balance_update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc port_balance_is_buffer { inst } {
  return [string match BUFx* [[$inst getMaster] getName]]
}

proc port_balance_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The instance that starts the register's branch: the first driver above the
# net that is not a buffer (a clock gate, a mux or the PLL), or the net's
# name where a port drives it
proc port_balance_root { net } {
  set seen 0
  while { $seen < 64 } {
    incr seen
    set driver [port_balance_driver $net]
    if { $driver == "NULL" } {
      return net:[$net getName]
    }
    set inst [$driver getInst]
    if { ![port_balance_is_buffer $inst] } {
      return inst:[$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "port balance: no branch root within 64 buffers above [$net getName]"
}

# The latency of a rising clock at a pin at the slow corner, in ps
proc port_balance_latency { pin_name clock } {
  set pin [sta::find_pin $pin_name]
  if { $pin == "NULL" } {
    # a database name, with its brackets escaped
    set pin [sta::find_pin [string map {\\ {}} $pin_name]]
  }
  if { $pin == "NULL" } {
    error "port balance: no pin $pin_name"
  }
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if { ![dict exists $times $clock $::port_balance_corner] } {
    return {}
  }
  return [expr { 1e12 * [dict get $times $clock $::port_balance_corner] }]
}

# Registers on port paths: the fanout of the data inputs and the fanin of
# the data outputs, clock gates left out. Scan, reset, configuration and
# clock ports are timed by bounds that ignore the clock's latency, so their
# registers are not port registers here.
proc port_balance_ports { direction } {
  set found {}
  foreach port [get_ports -filter "direction == $direction"] {
    set name [get_full_name $port]
    if { ![string match scan_* $name] && ![string match *rst*_n $name] && ![string match *clk* $name] && \
         ![string match cfg_* $name] } {
      lappend found $port
    }
  }
  return $found
}
set port_balance_cells [concat \
  [sta::get_fanout -from [port_balance_ports input] -endpoints_only -flat -only_cells -trace_arcs timing] \
  [sta::get_fanin -to [port_balance_ports output] -startpoints_only -flat -only_cells -trace_arcs timing]]
set port_balance_registers {}
foreach cell $port_balance_cells {
  set inst [sta::sta_to_db_inst $cell]
  if { $inst == "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] == "NULL" || \
       [string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  dict set port_balance_registers [get_full_name $cell] $inst
  # The database escapes brackets in names, the timer does not.
  set port_balance_sta_name([$inst getName]) [get_full_name $cell]
}
puts "Port balance: [dict size $port_balance_registers] registers on port paths"

# Clock nets driven by clock buffers, by branch root, with their driver's
# place
set port_balance_nets {}
foreach net [$port_balance_block getNets] {
  set driver [port_balance_driver $net]
  if { $driver == "NULL" || ![port_balance_is_buffer [$driver getInst]] } {
    continue
  }
  set load NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set load [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      break
    }
  }
  if { $load == "NULL" || ![sta::is_clock $load] } {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  dict lappend port_balance_nets [port_balance_root $net] [list $net $x $y \
    [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

# The nets above a net on its branch, by name
proc port_balance_ancestors { net } {
  set ancestors {}
  set above $net
  while { 1 } {
    set above_driver [port_balance_driver $above]
    if { $above_driver == "NULL" || ![port_balance_is_buffer [$above_driver getInst]] } {
      break
    }
    set above [[[$above_driver getInst] findITerm A] getNet]
    set above_driver [port_balance_driver $above]
    if { $above_driver == "NULL" || ![port_balance_is_buffer [$above_driver getInst]] } {
      break
    }
    dict set ancestors [$above getName] 1
  }
  return $ancestors
}

# The nets of the same branch root, other than those in skip, within reach
# of (x, y), as {net estimate} ranked by the estimate: how far the buffer
# output plus 'offset' plus the wire to (x, y) lies from 'want' ps
proc port_balance_ranked { current skip x y offset want clock } {
  set ancestors [port_balance_ancestors $current]
  set root [port_balance_root $current]
  if { ![dict exists $::port_balance_nets $root] } {
    return {}
  }
  set ranked {}
  foreach candidate [dict get $::port_balance_nets $root] {
    lassign $candidate net cx cy driver_pin
    if { [$net getName] in $skip } {
      continue
    }
    set distance [expr { double(abs($cx - $x) + abs($cy - $y)) / $::port_balance_units }]
    set reach [expr { [dict exists $ancestors [$net getName]] ? $::port_balance_ancestor_reach : $::port_balance_reach }]
    if { $distance > $reach } {
      continue
    }
    set arrival [port_balance_latency $driver_pin $clock]
    if { $arrival == {} } {
      continue
    }
    lappend ranked [list $net [expr { abs($arrival + $offset + $::port_balance_wire_delay * $distance - $want) }]]
  }
  return [lsort -real -index 1 $ranked]
}

# The best-ranked net if its estimate gains at least 5 ps on 'now' ps off
proc port_balance_choose { current skip x y offset want now clock } {
  set ranked [port_balance_ranked $current $skip $x $y $offset $want $clock]
  if { [llength $ranked] == 0 || [lindex $ranked 0 1] >= $now - 5.0 } {
    return [list {} $now]
  }
  return [lindex $ranked 0]
}

# The registers' mean offset from 'mean' in ps, on new parasitics
proc port_balance_offset { registers clock mean } {
  port_balance_update
  set offs {}
  foreach register $registers {
    set latency [port_balance_latency $register/CLK $clock]
    if { $latency != {} } {
      lappend offs [expr { $latency - $mean }]
    }
  }
  return [expr { [tcl::mathop::+ {*}$offs] / [llength $offs] }]
}

proc port_balance_pin_name { iterm } {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Moves a group of port registers that hang below one clock pin (a leaf
# buffer's input or a clock gate's) by moving that pin to another net of
# the branch above it, when their mean is over the target off the clock's
# mean; returns 1 if it moved the pin
proc port_balance_group { label input registers clock mean } {
  set offs {}
  foreach register $registers {
    set latency [port_balance_latency $register/CLK $clock]
    if { $latency != {} } {
      lappend offs [expr { $latency - $mean }]
    }
  }
  if { [llength $offs] < 2 } {
    return 0
  }
  set off [expr { [tcl::mathop::+ {*}$offs] / [llength $offs] }]
  if { abs($off) <= $::port_balance_target } {
    return 0
  }
  set parent [$input getNet]
  set parent_arrival [port_balance_latency [port_balance_pin_name [port_balance_driver $parent]] $clock]
  lassign [[$input getInst] getLocation] x y
  # A candidate's arrival plus (off + mean - parent_arrival) is the
  # registers' new mean. The pin's own output net is no candidate. Wires
  # and stage delays make the estimate rough, so the best few are tried on
  # new parasitics, and the best of them is kept if it gains 5 ps.
  set skip [list [$parent getName]]
  foreach output [[$input getInst] getITerms] {
    if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
      lappend skip [[$output getNet] getName]
    }
  }
  set best $parent
  set best_off $off
  foreach candidate [lrange [port_balance_ranked $parent $skip $x $y [expr { $off + $mean - $parent_arrival }] \
                              $mean $clock] 0 [expr { $::port_balance_trials - 1 }]] {
    set net [lindex $candidate 0]
    $input disconnect
    $input connect $net
    set trial [port_balance_offset $registers $clock $mean]
    if { abs($trial) < abs($best_off) } {
      set best $net
      set best_off $trial
    }
  }
  $input disconnect
  if { $best == $parent || abs($best_off) > abs($off) - 5.0 } {
    $input connect $parent
    port_balance_update
    puts [format "Port balance: %s, %d port registers %.1f ps from the %s mean at %s, no nearer net" \
      $label [llength $offs] $off $clock $::port_balance_corner]
    return 0
  }
  $input connect $best
  port_balance_update
  puts [format "Port balance: %s, %d port registers %.1f ps from the %s mean at %s, moved from %s to %s (%.1f ps)" \
    $label [llength $offs] $off $clock $::port_balance_corner [$parent getName] [$best getName] $best_off]
  return 1
}

set port_balance_moves 0
set port_balance_added {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lassign [::clock_arrival::measure $clock_name] name pins means
  if { ![dict exists $means $port_balance_corner] } {
    continue
  }
  set mean [expr { 1e12 * [dict get $means $port_balance_corner] }]

  # Groups, in up to three rounds: a move is judged on estimates, and a
  # group still over the target after one is moved again.
  for { set round 0 } { $round < 3 } { incr round } {
    set round_moves $port_balance_moves
    # Whole leaves first: a leaf buffer whose registers are all port registers
    # off the mean moves to another net of its branch, so its registers keep
    # their leaf and move together.
    set leaves {}
    dict for {register register_inst} $port_balance_registers {
      dict set leaves [[[$register_inst findITerm CLK] getNet] getName] 1
    }
    foreach leaf_name [dict keys $leaves] {
      set leaf [$port_balance_block findNet $leaf_name]
      set leaf_driver [port_balance_driver $leaf]
      if { $leaf_driver == "NULL" || ![port_balance_is_buffer [$leaf_driver getInst]] } {
        continue
      }
      set registers {}
      foreach iterm [$leaf getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [port_balance_is_buffer [$iterm getInst]] || [[$iterm getMTerm] getName] != "CLK" || \
             ![info exists port_balance_sta_name([[$iterm getInst] getName])] } {
          set registers {}
          break
        }
        lappend registers $port_balance_sta_name([[$iterm getInst] getName])
      }
      incr port_balance_moves [port_balance_group "leaf $leaf_name" [[$leaf_driver getInst] findITerm A] \
        $registers $clock_name $mean]
    }
    port_balance_update

    # Then whole gated branches: a clock gate whose registers are nearly all
    # (port_balance_gate_share) port registers, off the mean on average,
    # moves its clock input to another net of the branch above it, which
    # shifts its whole tree. On the tree of route-3 at a 35 ps target, the
    # 42 completion registers behind one gate, 41 ps late, moved one by one
    # onto the gate's root net, came to 89 ps of clock slew at the slow
    # corner; with the gate moved two delay stages up, to 24 ps, and within
    # 15 ps of the mean.
    foreach gate [$port_balance_block getInsts] {
      if { ![string match ICG* [[$gate getMaster] getName]] } {
        continue
      }
      set registers {}
      set others 0
      set pending [list [[$gate findITerm GCLK] getNet]]
      while { [llength $pending] > 0 } {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if { $net == "NULL" } {
          continue
        }
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          if { [port_balance_is_buffer $inst] } {
            lappend pending [[$inst findITerm Y] getNet]
          } elseif { [info exists port_balance_sta_name([$inst getName])] && [[$iterm getMTerm] getName] == "CLK" } {
            lappend registers $port_balance_sta_name([$inst getName])
          } else {
            incr others
          }
        }
      }
      if { [llength $registers] < $port_balance_gate_share * ([llength $registers] + $others) } {
        continue
      }
      incr port_balance_moves [port_balance_group "gate [$gate getName]" [$gate findITerm CLK] \
        $registers $clock_name $mean]
    }
    port_balance_update
    if { $port_balance_moves == $round_moves } {
      break
    }
    lassign [::clock_arrival::measure $clock_name] name pins means
    set mean [expr { 1e12 * [dict get $means $port_balance_corner] }]
  }
  lassign [::clock_arrival::measure $clock_name] name pins means
  set mean [expr { 1e12 * [dict get $means $port_balance_corner] }]

  # Then single registers
  dict for {register register_inst} $port_balance_registers {
    set latency [port_balance_latency $register/CLK $clock_name]
    if { $latency == {} || abs($latency - $mean) <= $port_balance_target } {
      continue
    }
    set clock_pin [$register_inst findITerm CLK]
    set current [$clock_pin getNet]
    lassign [$register_inst getLocation] rx ry
    # The current net's buffer output stands for the register's own latency
    # less the leaf wire, which the candidates' figures leave out as well.
    set wire [expr { $latency - [port_balance_latency [port_balance_pin_name [port_balance_driver $current]] $clock_name] }]
    set skip [list [$current getName]]
    dict for {net_name count} $port_balance_added {
      if { $count >= $port_balance_net_limit } {
        lappend skip $net_name
      }
    }
    lassign [port_balance_choose $current $skip $rx $ry $wire $mean \
      [expr { abs($latency - $mean) }] $clock_name] best best_off
    if { $best == {} } {
      puts [format "Port balance: %s %.1f ps from the %s mean %.1f ps at %s, no nearer net" \
        $register [expr { $latency - $mean }] $clock_name $mean $port_balance_corner]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    dict incr port_balance_added [$best getName]
    incr port_balance_moves
    puts [format "Port balance: %s %.1f ps from the %s mean at %s, moved from %s to %s (about %.1f ps)" \
      $register [expr { $latency - $mean }] $clock_name $port_balance_corner [$current getName] [$best getName] $best_off]
  }
}
port_balance_update

# The result at every loaded corner
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lassign [::clock_arrival::measure $clock_name] name pins means
  dict for {corner mean} $means {
    set worst 0.0
    set worst_register {}
    dict for {register register_inst} $port_balance_registers {
      set pin [sta::find_pin $register/CLK]
      if { ![dict exists $pins $pin $corner] } {
        continue
      }
      set off [expr { 1e12 * ([dict get $pins $pin $corner] - $mean) }]
      if { abs($off) > abs($worst) } {
        set worst $off
        set worst_register $register
      }
    }
    if { $worst_register != {} } {
      puts [format "Port balance: %s at %s, worst port register %s %.1f ps from the mean" \
        $clock_name $corner $worst_register $worst]
    }
  }
}
puts "Port balance: $port_balance_moves moves"
