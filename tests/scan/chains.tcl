# Scan chain tracing on a linked block

# Scan inputs and chain ends that a net reaches through buffers and inverters
proc scan_path_loads { net } {
  set found {}
  set nets [list [list $net 0]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] } {
        lappend found [list port $bterm $index $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^(BUF|HB|INV)} [$master getName] -> kind] && $pin == "A" } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend nets [list $output [expr { $kind == "INV" ? !$inverted : $inverted }]]
        }
      } elseif { [regexp {^SDF} [$master getName]] && $pin == "SI" } {
        lappend found [list flop $inst 0 $inverted]
      } elseif { [$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index] } {
        lappend found [list segment $inst $index $inverted]
      }
    }
  }
  return $found
}

# Each chain is followed from scan_in through SI and QN, and through the
# partition's segment, to scan_out. The members go to ::chain_members, the
# inverters between them to ::chain_inverters, and every open, fork or
# stray scan flop to ::chain_faults.
proc trace_chains { block chain_count } {
  set ::chain_faults {}
  array unset ::chain_members
  array unset ::chain_inverters
  array unset on_chain
  for { set i 0 } { $i < $chain_count } { incr i } {
    set ::chain_members($i) {}
    set ::chain_inverters($i) 0
    set port [$block findBTerm scan_in\[$i\]]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      lappend ::chain_faults "chain $i: no net on scan_in\[$i\]"
      continue
    }
    set net [$port getNet]
    set last scan_in\[$i\]
    while { 1 } {
      set loads [scan_path_loads $net]
      if { [llength $loads] == 0 } {
        lappend ::chain_faults "chain $i: open after $last ([llength $::chain_members($i)] elements)"
        break
      }
      if { [llength $loads] > 1 } {
        set names {}
        foreach load $loads {
          lappend names [[lindex $load 1] getName]
        }
        lappend ::chain_faults "chain $i: forks after $last ([llength $::chain_members($i)] elements) to $names"
        break
      }
      lassign [lindex $loads 0] kind object index inverted
      incr ::chain_inverters($i) $inverted
      if { $kind == "port" } {
        if { $index != $i } {
          lappend ::chain_faults "chain $i: ends at scan_out\[$index\]"
        }
        break
      }
      set name [$object getName]
      set key $name
      if { $kind == "segment" } {
        set key "$name $index"
      }
      if { [info exists on_chain($key)] } {
        lappend ::chain_faults "chain $i: $key is already on chain $on_chain($key)"
        break
      }
      set on_chain($key) $i
      lappend ::chain_members($i) $name
      set last $name
      if { $kind == "segment" } {
        if { $index != $i } {
          lappend ::chain_faults "chain $i: enters $name at scan_in\[$index\]"
          break
        }
        set net [[$object findITerm scan_out\[$i\]] getNet]
      } else {
        set net [[$object findITerm QN] getNet]
      }
      if { $net == "NULL" } {
        lappend ::chain_faults "chain $i: open after $last ([llength $::chain_members($i)] elements)"
        break
      }
    }
  }

  # Stray scan flops
  set stray {}
  foreach inst [$block getInsts] {
    if { [regexp {^SDF} [[$inst getMaster] getName]] && ![info exists on_chain([$inst getName])] } {
      lappend stray [$inst getName]
    }
  }
  if { [llength $stray] > 0 } {
    lappend ::chain_faults "[llength $stray] scan flops on no chain: [lrange $stray 0 3]"
  }
}

# Chain list in the stitch stage's format
proc write_chains { path chain_count } {
  set file [open $path w]
  puts $file "# chain order instance"
  for { set i 0 } { $i < $chain_count } { incr i } {
    set order 0
    foreach name $::chain_members($i) {
      puts $file "$i $order $name"
      incr order
    }
  }
  close $file
}
