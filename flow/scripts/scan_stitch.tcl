# Scan stage after placement: eight chains stitched by location

read_db $::env(BUILD_DIR)/5_place.odb
set block [ord::get_db_block]
set chain_count 8
source $::env(PROJECT_DIR)/flow/scripts/synchronizers.tcl

# Signal tracing
# Walks back from a load through buffers, inverters and clock gates to the
# cell or port that drives it.
proc source_of { iterm } {
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return NULL
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } {
        set driver [$load getInst]
      }
    }
    if { $driver == "NULL" } {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^(BUF|HB|INV)} $master] } {
      set iterm [$driver findITerm A]
    } elseif { [regexp {^ICG} $master] } {
      set iterm [$driver findITerm CLK]
    } else {
      return [$driver getName]
    }
  }
}

# Scan flops
# Synchronizers and asynchronously cleared flops kept their plain masters in
# the swap, so they stay out of the chains, and no chain can end on a
# synchronizer's first stage.
set flops {}
set register_domain 0
foreach inst [$block getInsts] {
  if { ![regexp {^SDF} [[$inst getMaster] getName]] } {
    continue
  }
  if { [in_synchronizer [$inst getName]] } {
    error "scan flop [$inst getName] lies in a synchronizer"
  }
  if { [source_of [$inst findITerm SE]] != "scan_en" } {
    error "SE of [$inst getName] is not driven from scan_en"
  }
  set clock [source_of [$inst findITerm CLK]]
  set domain core
  if { [string match *register_clock* $clock] } {
    set domain register
    incr register_domain
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $domain]
}
puts "Scan flops: [llength $flops], of them $register_domain on reg_clk"

# Constant drivers of scan_out
# Each chain ends at the port's buffer, or at the port where it has none. The
# tie cell behind it goes, with any buffer between.
proc remove_constant { net name } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] && [$iterm isOutputSignal] } {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      remove_constant $input $name
    } elseif { [regexp {^TIE} [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    } elseif { [$iterm isOutputSignal] } {
      error "$name is driven by [$inst getName], not a tie cell"
    }
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set chain_end($index) $bterm
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] } {
      set input [$inst findITerm A]
      set chain_end($index) $input
      set net [$input getNet]
      $input disconnect
      break
    }
  }
  if { $chain_end($index) == $bterm } {
    $bterm disconnect
  }
  remove_constant $net [$bterm getName]
}

# Partition scan inputs
# The RTL wires the top's scan_in straight to the partition, and each chain
# keeps that: it enters the partition's segment first, so the partition's
# scan inputs are driven as in the RTL. The top's flops follow from the
# partition's scan_out.
set partition [$block findInst u_spray]
if { $partition != "NULL" } {
  for { set i 0 } { $i < $chain_count } { incr i } {
    set iterm [$partition findITerm scan_in\[$i\]]
    while { 1 } {
      set driver NULL
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isOutputSignal] } {
          set driver [$load getInst]
        }
      }
      if { $driver == "NULL" } {
        break
      }
      if { ![regexp {^BUF} [[$driver getMaster] getName]] } {
        error "u_spray/scan_in\[$i\] is driven through [$driver getName]"
      }
      set iterm [$driver findITerm A]
    }
    if { [[$iterm getNet] getName] != "scan_in\[$i\]" } {
      error "u_spray/scan_in\[$i\] does not come from the port scan_in\[$i\]"
    }
    set net [[$partition findITerm scan_out\[$i\]] getNet]
    if { [llength [$net getITerms]] != 1 } {
      error "u_spray/scan_out\[$i\] already has a load"
    }
    set chain_start($i) $net
  }
}

# Chain order
# The flops are cut into eight bands of equal count from south to north.
# Without a partition each band is walked as a U in columns 3 um wide: east
# through its southern half and back west through its northern half, so
# that both ends lie at the west side, where the scan ports are. At the top
# the chain leaves the partition, whose scan pins face east, and walks the
# whole band west in columns to the scan_out ports.
set column_width [ord::microns_to_dbu 3.0]
proc walk { flops direction width } {
  set x_min [lindex [lsort -integer -index 1 $flops] 0 1]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr { ($x - $x_min) / $width }]
    if { $direction == "west" } {
      set column [expr { -$column }]
    }
    set rise [expr { $column % 2 ? -$y : $y }]
    lappend keyed [list $flop $column $rise]
  }
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order [lindex $entry 0]
  }
  return $order
}

set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set flop_count [llength $flops]
for { set band 0 } { $band < $chain_count } { incr band } {
  set first [expr { $band * $flop_count / $chain_count }]
  set last [expr { ($band + 1) * $flop_count / $chain_count - 1 }]
  set members [lrange $flops $first $last]
  if { $partition != "NULL" } {
    set sequence [concat [list PARTITION] [walk $members west $column_width]]
  } else {
    set half [expr { [llength $members] / 2 }]
    set south [walk [lrange $members 0 [expr { $half - 1 }]] east $column_width]
    set north [walk [lrange $members $half end] west $column_width]
    set sequence [concat $south [list PARTITION] $north]
  }

  # The reg_clk flops of a chain are moved next to each other, so that its
  # shift path changes clock tree at most twice.
  set register_flops {}
  set others {}
  set insert_at -1
  foreach item $sequence {
    if { $item != "PARTITION" && [lindex $item 3] == "register" } {
      if { $insert_at < 0 } {
        set insert_at [llength $others]
      }
      lappend register_flops $item
    } else {
      lappend others $item
    }
  }
  if { $insert_at >= 0 } {
    set sequence [linsert $others $insert_at {*}$register_flops]
  }

  # Chain 0 takes the northern band, like the order of the scan ports
  set chain [expr { $chain_count - 1 - $band }]
  set split [lsearch -exact $sequence PARTITION]
  set chains($chain,south) [lrange $sequence 0 [expr { $split - 1 }]]
  set chains($chain,north) [lrange $sequence [expr { $split + 1 }] end]
  set chains($chain,register) [llength $register_flops]
}

# Partition segments
# The partition's chain lengths set the top's totals and the polarity at
# scan_out.
if { $partition != "NULL" } {
  set segments [open [file dirname $::env(BUILD_DIR)]/spray_core/scan_chains.txt]
  while { [gets $segments line] >= 0 } {
    if { [regexp {^(\d+)\s+\d+\s+\S+} $line -> chain] } {
      incr partition_length($chain)
    }
  }
  close $segments
}

# Stitching
# A flop whose QN drives no logic gets a net for the chain alone
proc stitch { net flops } {
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
      $output connect $net
    }
  }
  return $net
}

set chain_file [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $chain_file "# chain order instance"
for { set i 0 } { $i < $chain_count } { incr i } {
  if { [info exists chain_start($i)] } {
    set net $chain_start($i)
  } else {
    set net [[$block findBTerm scan_in\[$i\]] getNet]
  }
  set net [stitch $net $chains($i,south)]
  set members $chains($i,south)
  if { $partition != "NULL" } {
    set members [list [list $partition]]
  }
  set net [stitch $net $chains($i,north)]
  lappend members {*}$chains($i,north)
  if { [$chain_end($i) getObjectType] == [[$block findBTerm scan_out\[$i\]] getObjectType] } {
    # A port that synthesis tied straight to a constant has no buffer of its
    # own; one is added at the port, so that no chain's last flop drives the
    # port and its logic from one net.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$i]
    set box [$chain_end($i) getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block scan_out_buffer_net_$i]
    [$buffer findITerm Y] connect $port_net
    $chain_end($i) connect $port_net
  } else {
    $chain_end($i) connect $net
  }

  set order 0
  foreach member $members {
    puts $chain_file "$i $order [[lindex $member 0] getName]"
    incr order
  }

  # Every SDFH flop inverts, so the polarity at scan_out follows the length
  set length [expr { [llength $chains($i,south)] + [llength $chains($i,north)] }]
  set summary "chain $i: $length flops"
  if { $partition != "NULL" } {
    set summary "chain $i: [llength $chains($i,south)] top flops, $partition_length($i) in the partition and\
      [llength $chains($i,north)] top flops"
    incr length $partition_length($i)
    append summary ", $length in all"
  }
  set polarity [expr { $length % 2 ? "inverted" : "true" }]
  puts "$summary, $chains($i,register) on reg_clk, scan_out $polarity"
}
close $chain_file

# Legalization
detailed_placement
check_placement -verbose

write_db $::env(BUILD_DIR)/5_stitch.odb
write_verilog $::env(BUILD_DIR)/5_stitch.v
