# SLVT share of the standard cells in the final netlists of both levels

set check slvt-share
set limit_pct [expr { double($::env(SLVT_LIMIT_PCT)) }]
set macros {fakeregfile_128x64 fakeram7_256x32 pll800 spray_core}

proc fail { reason } {
  puts "FAIL $::check: $reason"
  exit 1
}

foreach flavour {R L SL} {
  set count($flavour) 0
}
set left_out(physical) 0
set left_out(macro) 0

foreach netlist $::env(NETLISTS) {
  if { [catch { open $netlist } channel] } {
    fail "cannot read $netlist"
  }
  set state outside
  set number 0
  set instances 0
  while { [gets $channel line] >= 0 } {
    incr number
    set text [string trim $line]
    if { $text == "" || [string match "//*" $text] } {
      continue
    }

    # Module header and instance connections
    if { $state == "header" || $state == "instance" } {
      if { [string match "*);" $text] } {
        set state body
      }
      continue
    }
    if { [regexp {^module\s} $text] } {
      set state [expr { [string match "*);" $text] ? "body" : "header" }]
      continue
    }
    if { $state == "outside" } {
      fail "$netlist line $number is outside a module: $text"
    }
    if { [regexp {^(input|output|inout|wire|assign)\s.*;$} $text] } {
      continue
    }
    if { $text == "endmodule" } {
      set state outside
      continue
    }

    # Instances
    if { ![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$} $text -> master name rest] } {
      fail "$netlist line $number is not parsed: $text"
    }
    incr instances
    if { ![string match "*;" $rest] } {
      set state instance
    }

    # Filler, decap and tap cells have no function and are left out, as are the
    # memories, the PLL and the partition's instance at the top, whose cells
    # are counted from its own netlist.
    if { [regexp {^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(R|L|SL)$} $master] } {
      incr left_out(physical)
    } elseif { [regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] } {
      incr count($flavour)
    } elseif { $master in $macros } {
      incr left_out(macro)
    } else {
      fail "$netlist line $number instantiates $master, which is neither an ASAP7 cell nor a known macro"
    }
  }
  close $channel
  if { $instances == 0 } {
    fail "$netlist has no instances"
  }
}

set cells [expr { $count(R) + $count(L) + $count(SL) }]
if { $cells == 0 } {
  fail "no standard cells in $::env(NETLISTS)"
}
set share [expr { 100.0 * $count(SL) / $cells }]
set verdict [expr { $share <= $limit_pct ? "PASS" : "FAIL" }]
puts [format "%s %s: %.1f%% SLVT, %d of %d standard cells (RVT %d, LVT %d), limit %.0f%%; left out %d filler and tap cells and %d macros" \
  $verdict $check $share $count(SL) $cells $count(R) $count(L) $limit_pct $left_out(physical) $left_out(macro)]
exit [expr { $verdict == "PASS" ? 0 : 1 }]
