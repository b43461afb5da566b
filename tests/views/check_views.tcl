# Read-back of one level's hand-off views, one stage a session

set check check-views
set level $::env(LEVEL)
set stage $::env(STAGE)
set handoff $::env(HANDOFF_DIR)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {ss tt ff}
set failures 0

proc fault { part text } {
  puts "FAIL $::check $::level $part: $text"
  incr ::failures
}

proc report { part text } {
  puts "REPORT $::check $::level $part: $text"
}

proc passed { part text } {
  puts "PASS $::check $::level $part: $text"
}

proc need_file { path } {
  if { ![file readable $path] } {
    fault $::stage "cannot read $path"
    exit 1
  }
}

proc first_of { items } {
  set shown [lrange [lsort $items] 0 4]
  if { [llength $items] > 5 } {
    lappend shown ...
  }
  return [join $shown ", "]
}

# Tool messages of a command, and its error if it raised one
proc capture { script } {
  utl::teeStringBegin
  set status [catch { uplevel 1 $script } message]
  set log [utl::teeStringEnd]
  if { $status } {
    return [list $log $message]
  }
  return [list $log ""]
}

# Kit and macro views
# The memories have a typical view only, used at every corner. The top links
# the partition's hand-off views.
proc kit_lefs {} {
  set lefs [list $::platform/lef/asap7_tech_1x_201209.lef]
  foreach flavour {L R SL} {
    lappend lefs $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  lappend lefs $::platform/lef/fakeregfile_128x64.lef
  if { $::level == "hiiumaa" } {
    lappend lefs $::platform/lef/fakeram7_256x32.lef $::env(PROJECT_DIR)/macros/pll800/pll800.lef \
      $::handoff/spray_core.lef
  }
  return $lefs
}

proc kit_libs { corner } {
  set kit [string toupper $corner]
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${kit}_nldm_211120.lib.gz OA_${vt}_${kit}_nldm_211120.lib.gz \
                    SIMPLE_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                    SEQ_${vt}_${kit}_nldm_220123.lib] {
      lappend libs $::platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  lappend libs $::platform/lib/NLDM/fakeregfile_128x64.lib
  if { $::level == "hiiumaa" } {
    lappend libs $::platform/lib/NLDM/fakeram7_256x32.lib $::env(PROJECT_DIR)/macros/pll800/pll800_$corner.lib \
      $::handoff/spray_core_$corner.lib
  }
  return $libs
}

# Supply pins and fully blocked layers by level
# The top is placed on M9 bumps and the partition takes the top's M8 straps
# on its M7 pins, so the partition leaves M8 and M9 open.
set supplies(hiiumaa) {VDD POWER M9 VSS GROUND M9 VDDPLL POWER M9}
set supplies(spray_core) {VDD POWER M7 VSS GROUND M7}
set blocked_layers(hiiumaa) {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set blocked_layers(spray_core) {M1 M2 M3 M4 M5 M6 M7}

# Constraints alone, in sta
# The session reads the hand-off netlist, SPEF and Liberty and one SDC
# (SDC_FILE, the hand-off's or the project's), so that the hand-off SDC is
# seen as chip integration sees it. At the top it reports the worst slacks,
# which the shell compares between the two SDCs. All three corners are
# loaded, as in the writer, since the project SDC picks its reference pins
# from them.
if { $stage == "sdc" } {
  set mode $::env(MODE)
  set sdc $::env(SDC_FILE)
  set part "alone $mode"
  set netlist $handoff/$level.v
  set spef $handoff/$level.spef
  foreach path [concat [kit_libs ss] [kit_libs ff] [list $netlist $spef $sdc]] {
    if { ![file readable $path] } {
      fault $part "cannot read $path"
      exit 1
    }
  }
  suppress_msg 1212

  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_verilog $netlist
  if { ![link_design $level] } {
    fault $part "$netlist does not link"
    exit 1
  }
  read_spef $spef

  # sta's warning on a name that matches nothing reads the calling command
  # as a list, so the wrapped query is called as one.
  set ::empty_queries {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename $command ::views_$command
    proc $command { args } [format {
      set found [uplevel 1 [linsert $args 0 ::views_%1$s]]
      if { [llength $found] == 0 && "-quiet" ni $args } {
        lappend ::empty_queries "%1$s $args"
      }
      return $found
    } $command]
  }
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set status [catch { read_sdc $sdc } message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if { $status } {
    fault $part "$sdc fails: $message"
    exit 1
  }
  set unmatched [regexp -all -inline -line {^Warning \d+: .*(?:not found|no valid objects).*$} $log]
  foreach line $unmatched {
    fault $part "$sdc names an object that the netlist lacks: $line"
  }
  foreach query $::empty_queries {
    fault $part "$sdc has a query that matches nothing: $query"
  }
  if { [llength $unmatched] == 0 && [llength $::empty_queries] == 0 } {
    passed $part "$sdc read in sta with the hand-off netlist, SPEF and Liberty, [llength [all_clocks]] clocks, every name matched"
  }

  # Worst slacks at the slow and fast corners
  if { $level == "hiiumaa" } {
    foreach corner {ss ff} {
      foreach side {max min} {
        set kind [expr { $side == "max" ? "setup" : "hold" }]
        set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
        if { [llength $paths] == 0 } {
          fault "timing $mode" "no constrained $kind path at $corner with $sdc"
          continue
        }
        set path [lindex $paths 0]
        puts [format "REPORT %s %s slack %s %s %s: %.3f ps from %s to %s" $check $level $mode $corner $kind \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  exit [expr { $failures > 0 }]
}

if { $stage == "netlist" } {
  set mode $::env(MODE)
  set netlist $handoff/$level.v
  set spef $handoff/$level.spef
  set sdc $handoff/$level.sdc
  if { $mode == "shift" } {
    set sdc $handoff/${level}_shift.sdc
  }
  foreach path [concat [kit_lefs] [kit_libs ss] [list $netlist $spef $sdc]] {
    need_file $path
  }

  # Link
  lassign [capture {
    foreach lef [kit_lefs] {
      read_lef $lef
    }
    foreach lib [kit_libs ss] {
      read_liberty $lib
    }
    read_verilog $netlist
    link_design $level
  }] log message
  if { $message != "" } {
    fault "link $mode" "$netlist does not link: $message"
    exit 1
  }
  set block [ord::get_db_block]
  set unmodelled {}
  foreach cell [get_cells *] {
    if { [get_property $cell liberty_cell] ni {"" NULL} } {
      continue
    }
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if { $master == "NULL" || [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} } {
      lappend unmodelled "[get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
  if { [llength $unmodelled] > 0 } {
    fault "link $mode" "[llength $unmodelled] instances without a Liberty cell: [first_of $unmodelled]"
  } else {
    passed "link $mode" "$netlist linked, [llength [$block getInsts]] instances, every logic cell with a timing view"
  }

  # Ports, for the views stage
  if { $mode == "func" } {
    set channel [open $out/${level}_ports.txt w]
    foreach port [get_ports *] {
      puts $channel "[get_full_name $port] [get_property $port direction]"
    }
    close $channel
  }

  # Parasitics
  # A driver whose pin is open or whose net has no load has no wire, so the
  # SPEF holds nothing for it (clock-tree dummy loads, reserved input bits,
  # unused memory outputs). Any other unannotated driver fails.
  lassign [capture {
    read_spef $spef
    report_parasitic_annotation -report_unannotated
  }] log message
  if { $message != "" } {
    fault "spef $mode" "$spef cannot be read: $message"
  } elseif { ![regexp -line {^Found (\d+) unannotated drivers\.$} $log -> unannotated]
             || ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $log -> partial] } {
    fault "spef $mode" "no annotation summary from report_parasitic_annotation"
  } else {
    regexp {Found \d+ unannotated drivers\.\n(.*?)Found \d+ partially} $log -> listed
    set unloaded 0
    set missing {}
    foreach name [split [string trim $listed] "\n"] {
      set name [string trim $name]
      set net NULL
      set iterm [$block findITerm $name]
      if { $iterm != "NULL" } {
        set net [$iterm getNet]
      } else {
        set bterm [$block findBTerm $name]
        if { $bterm == "NULL" } {
          fault "spef $mode" "unparsed driver name $name in the annotation report"
          continue
        }
        set net [$bterm getNet]
      }
      set loads 0
      if { $net != "NULL" } {
        foreach load [$net getITerms] {
          if { [$load isInputSignal] } {
            incr loads
          }
        }
        foreach load [$net getBTerms] {
          if { [$load getIoType] == "OUTPUT" } {
            incr loads
          }
        }
      }
      if { $loads == 0 } {
        incr unloaded
      } else {
        lappend missing $name
      }
    }
    if { $unloaded + [llength $missing] != $unannotated } {
      fault "spef $mode" "the report lists [expr { $unloaded + [llength $missing] }] unannotated drivers, not $unannotated"
    }
    if { [llength $missing] > 0 || $partial > 0 } {
      fault "spef $mode" "[llength $missing] unannotated and $partial partially annotated nets: [first_of $missing]"
    } else {
      passed "spef $mode" "every loaded net annotated from $spef ($unloaded drivers without a load)"
    }
  }

  # Constraints
  # OpenSTA only warns on a pattern that matches nothing, and a -filter that
  # matches nothing gives an empty list without a word, so the object
  # commands are wrapped to record every empty result not asked for with
  # -quiet.
  set ::empty_queries {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename $command ::views_$command
    proc $command { args } [format {
      set found [::views_%1$s {*}$args]
      if { [llength $found] == 0 && "-quiet" ni $args } {
        lappend ::empty_queries "%1$s $args"
      }
      return $found
    } $command]
  }
  set ::clock_tree_built 1
  lassign [capture { read_sdc $sdc }] log message
  if { $message != "" } {
    fault "sdc $mode" "$sdc fails: $message"
  }
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .*(?:not found|no valid objects).*$} $log]
  foreach line $unmatched {
    fault "sdc $mode" "$sdc names an object that the netlist lacks: $line"
  }
  foreach query $::empty_queries {
    fault "sdc $mode" "$sdc has a query that matches nothing: $query"
  }
  set other [regexp -all -inline -line {^\[WARNING STA-\d+\] .*$} $log]
  if { [llength $other] > [llength $unmatched] } {
    report "sdc $mode" "[expr { [llength $other] - [llength $unmatched] }] other warnings, first: [lindex $other 0]"
  }
  if { $message == "" && [llength $unmatched] == 0 && [llength $::empty_queries] == 0 } {
    passed "sdc $mode" "$sdc read, [llength [all_clocks]] clocks, every name matched"
  }
  exit [expr { $failures > 0 }]
}

# Views stage
set lef $handoff/$level.lef
need_file $lef
need_file $out/${level}_ports.txt
foreach corner $corners {
  need_file $handoff/${level}_$corner.lib
}

# Netlist ports
set ports {}
set channel [open $out/${level}_ports.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  if { ![regexp {^(\S+) (input|output|inout)$} $line -> name direction] } {
    fault ports "unparsed line in the port list: $line"
    continue
  }
  dict set ports $name [string toupper $direction]
}
close $channel
if { [dict size $ports] == 0 } {
  fault ports "the netlist has no ports"
  exit 1
}

# LEF
lassign [capture {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $lef
}] log message
if { $message != "" } {
  fault lef "$lef cannot be read: $message"
  exit 1
}
set lef_faults $failures
set master [[ord::get_db] findMaster $level]
if { $master == "NULL" } {
  fault lef "$lef has no macro $level"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
if { [$master getType] != "BLOCK" } {
  fault lef "$level is of class [$master getType], not BLOCK"
}

set pins {}
set supply_pins {}
foreach term [$master getMTerms] {
  set layers {}
  set box {}
  foreach mpin [$term getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if { $layer != "NULL" && [$layer getName] ni $layers } {
        lappend layers [$layer getName]
      }
      if { $box == {} } {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr { min($x0, [$shape xMin]) }] [expr { min($y0, [$shape yMin]) }] \
          [expr { max($x1, [$shape xMax]) }] [expr { max($y1, [$shape yMax]) }]]
      }
    }
  }
  set name [$term getName]
  if { $layers == {} } {
    fault lef "pin $name has no shapes"
    continue
  }
  if { [$term getSigType] in {POWER GROUND} } {
    dict set supply_pins $name [list [$term getSigType] $layers]
    continue
  }
  lassign $box x0 y0 x1 y1
  set side inside
  if { $x1 == $width } {
    set side east
  } elseif { $x0 == 0 } {
    set side west
  } elseif { $y1 == $height } {
    set side north
  } elseif { $y0 == 0 } {
    set side south
  }
  dict set pins $name [list [$term getIoType] $layers $side]
}

# Signal pins against the netlist
# A pin is on a signal layer that runs across its edge.
dict for {name direction} $ports {
  if { ![dict exists $pins $name] } {
    fault lef "$name of the netlist has no pin"
  } elseif { [lindex [dict get $pins $name] 0] != $direction } {
    fault lef "$name is [lindex [dict get $pins $name] 0] in the LEF and $direction in the netlist"
  }
}
dict for {name pin} $pins {
  lassign $pin direction layers side
  if { ![dict exists $ports $name] } {
    fault lef "pin $name is not a port of the netlist"
  }
  if { $side == "inside" } {
    fault lef "pin $name does not reach the outline"
  }
  foreach layer $layers {
    set direction [[[[ord::get_db] getTech] findLayer $layer] getDirection]
    if { $layer ni {M1 M2 M3 M4 M5 M6 M7} } {
      fault lef "signal pin $name is on $layer"
    } elseif { ($side in {east west} && $direction != "HORIZONTAL")
               || ($side in {north south} && $direction != "VERTICAL") } {
      fault lef "pin $name on the $side edge is on $layer, which runs [string tolower $direction]"
    }
  }
}

# Supply pins
foreach {name use layer} $supplies($level) {
  if { ![dict exists $supply_pins $name] } {
    fault lef "supply pin $name is missing"
    continue
  }
  lassign [dict get $supply_pins $name] found_use layers
  if { $found_use != $use || $layers != [list $layer] } {
    fault lef "supply pin $name is $found_use on [join $layers { }], not $use on $layer"
  }
}
dict for {name pin} $supply_pins {
  if { $name ni $supplies($level) } {
    fault lef "supply pin $name is not expected"
  }
}

# Obstructions
# Each layer must be covered over the whole outline, so that nothing is
# routed across the block.
foreach layer_name $blocked_layers($level) {
  set covered 0
  foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    if { $layer != "NULL" && [$layer getName] == $layer_name && [$shape xMin] <= 0 && [$shape yMin] <= 0
         && [$shape xMax] >= $width && [$shape yMax] >= $height } {
      set covered 1
    }
  }
  if { !$covered } {
    fault lef "$layer_name is not blocked over the whole block"
  }
}
if { $failures == $lef_faults } {
  passed lef [format "%s %.3f x %.3f um, %d signal pins on the outline, supplies %s, %s blocked" $level \
    [expr { double($width) / $dbu }] [expr { double($height) / $dbu }] [dict size $pins] \
    [join [dict keys $supply_pins] " "] [join $blocked_layers($level) " "]]
}

# Interface specification
# The port tables of the specification are those whose first column is
# Port. A row names its ports in literals, with a width, direction and edge
# that apply to all or one each.
proc list_tables { path } {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  lappend lines ""
  set tables {}
  set rows {}
  set row {}
  set inside 0
  foreach line $lines {
    if { [regexp {^\.\. list-table::} $line] } {
      set inside 1
      set rows {}
      set row {}
      continue
    }
    if { !$inside } {
      continue
    }
    if { [regexp {^   \* - ?(.*)$} $line -> text] } {
      if { $row != {} } {
        lappend rows $row
      }
      set row [list [string trim $text]]
    } elseif { [regexp {^     - ?(.*)$} $line -> text] } {
      lappend row [string trim $text]
    } elseif { [regexp {^       +(\S.*)$} $line -> text] && $row != {} } {
      lset row end [string trim "[lindex $row end] $text"]
    } elseif { [regexp {^   :} $line] || ([string trim $line] == "" && $row == {}) } {
      continue
    } else {
      if { $row != {} } {
        lappend rows $row
      }
      lappend tables $rows
      set inside 0
    }
  }
  return $tables
}

proc split_cell { text } {
  set items {}
  foreach item [split $text ","] {
    lappend items [string trim $item]
  }
  return $items
}

proc interface_ports { path } {
  set found {}
  set tables 0
  foreach table [list_tables $path] {
    set header [lindex $table 0]
    if { [lindex $header 0] != "Port" } {
      continue
    }
    incr tables
    if { $header == {Port Direction Description} } {
      set columns {port direction}
    } elseif { $header == {Port Width Direction Edge} } {
      set columns {port width direction edge}
    } else {
      fault interface "port table with columns [join $header {, }] is not understood"
      continue
    }
    foreach row [lrange $table 1 end] {
      set names {}
      foreach {- name} [regexp -all -inline {``([^`]+)``} [lindex $row 0]] {
        lappend names $name
      }
      set rest [regsub -all {``[^`]+``} [lindex $row 0] ""]
      if { $names == {} || ![regexp {^[\s,]*$} $rest] } {
        fault interface "unparsed port cell: [lindex $row 0]"
        continue
      }
      set directions [split_cell [lindex $row [lsearch $columns direction]]]
      set widths [lrepeat [llength $names] 1]
      set edge ""
      if { "width" in $columns } {
        set widths [split_cell [lindex $row 1]]
        set edge [lindex $row 3]
        if { $edge ni {north east south west} } {
          fault interface "unparsed edge $edge of [lindex $row 0]"
          continue
        }
      }
      if { [llength $directions] == 1 } {
        set directions [lrepeat [llength $names] [lindex $directions 0]]
      }
      if { [llength $widths] == 1 } {
        set widths [lrepeat [llength $names] [lindex $widths 0]]
      }
      if { [llength $directions] != [llength $names] || [llength $widths] != [llength $names] } {
        fault interface "[lindex $row 0] gives [llength $names] ports with [llength $directions] directions and [llength $widths] widths"
        continue
      }
      foreach name $names direction $directions width $widths {
        if { $direction ni {in out} || ![string is integer -strict $width] || $width < 1 } {
          fault interface "unparsed direction $direction or width $width of $name"
          continue
        }
        set bits {}
        if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low] } {
          for { set bit $low } { $bit <= $high } { incr bit } {
            lappend bits "$base\[$bit\]"
          }
        } elseif { ![regexp {^\w+$} $name] } {
          fault interface "unparsed port name $name"
          continue
        } elseif { $width > 1 } {
          for { set bit 0 } { $bit < $width } { incr bit } {
            lappend bits "$name\[$bit\]"
          }
        } else {
          set bits [list $name]
        }
        foreach bit $bits {
          dict set found $bit [list [expr { $direction == "in" ? "INPUT" : "OUTPUT" }] $edge]
        }
      }
    }
  }
  if { $tables == 0 } {
    fault interface "no port table in $path"
  }
  return $found
}

if { $level == "hiiumaa" } {
  set specification $::env(PROJECT_DIR)/doc/interface.rst
  need_file $specification
  set interface_faults $failures
  set specified [interface_ports $specification]
  dict for {name entry} $specified {
    lassign $entry direction edge
    if { ![dict exists $pins $name] } {
      fault interface "$name of the interface specification has no pin"
      continue
    }
    lassign [dict get $pins $name] found_direction layers side
    if { $found_direction != $direction } {
      fault interface "$name is $found_direction in the LEF and $direction in the interface specification"
    }
    if { $edge != "" && $side != $edge } {
      fault interface "$name is on the $side edge, not the $edge edge of the interface specification"
    }
  }
  dict for {name pin} $pins {
    if { ![dict exists $specified $name] } {
      fault interface "pin $name is not in the interface specification"
    }
  }
  if { $failures == $interface_faults } {
    passed interface "[dict size $specified] port bits of the interface specification, each a pin of its direction and edge"
  }
}

# Liberty
# Each corner's view must carry its own kit corner's nominal conditions,
# which a view written with several corners loaded does not, and its clock
# insertion must fall from SS to TT to FF.
proc nominal { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if { ![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]
       || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature] } {
    return {}
  }
  return [list [expr { double($voltage) }] [expr { double($temperature) }]]
}

proc insertions { path } {
  set channel [open $path]
  set found {}
  set pin ""
  set wanted 0
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s+pin\("([^"]+)"\)} $line -> name] } {
      set pin $name
      set wanted 0
    } elseif { [regexp {timing_type\s*:\s*max_clock_tree_path;} $line] } {
      set wanted 1
    } elseif { $wanted && [regexp {values\("([-0-9.]+)"\)} $line -> value] } {
      dict set found $pin $value
      set wanted 0
    }
  }
  close $channel
  return $found
}

set liberty_faults $failures
set clock_insertion {}
foreach corner $corners {
  set path $handoff/${level}_$corner.lib
  lassign [capture { read_liberty $path }] log message
  if { $message != "" } {
    fault "liberty $corner" "$path cannot be read: $message"
    continue
  }
  foreach line [regexp -all -inline -line {^\[WARNING STA-\d+\] .*$} $log] {
    report "liberty $corner" $line
  }
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if { [llength $cell] != 1 } {
    fault "liberty $corner" "$path has no cell $level in library ${level}_$corner"
    continue
  }
  set lib_pins {}
  foreach port [get_lib_pins ${level}_$corner/$level/*] {
    if { ![$port is_bus] } {
      dict set lib_pins [get_full_name $port] [string toupper [get_property $port direction]]
    }
  }
  dict for {name pin} $pins {
    if { ![dict exists $lib_pins $name] } {
      fault "liberty $corner" "LEF pin $name has no Liberty pin"
    } elseif { [dict get $lib_pins $name] != [lindex $pin 0] } {
      fault "liberty $corner" "$name is [dict get $lib_pins $name] in the Liberty and [lindex $pin 0] in the LEF"
    }
  }
  dict for {name direction} $lib_pins {
    if { ![dict exists $pins $name] && ![dict exists $supply_pins $name] } {
      fault "liberty $corner" "Liberty pin $name has no LEF pin"
    }
  }
  set kit $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_[string toupper $corner]_nldm_220123.lib
  set expected [nominal $kit]
  set found [nominal $path]
  if { $expected == {} || $found == {} } {
    fault "liberty $corner" "no nominal conditions in $path or $kit"
  } elseif { $expected != $found } {
    fault "liberty $corner" "nominal conditions [join $found { V, }] C, not those of the $corner kit ([join $expected { V, }] C)"
  }
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    incr arcs
  }
  dict set clock_insertion $corner [insertions $path]
  report "liberty $corner" "[dict size $lib_pins] pins, $arcs timing arc sets, clock insertion [dict get $clock_insertion $corner]"
}
if { [dict size $clock_insertion] == 3 } {
  if { [dict size [dict get $clock_insertion ss]] == 0 } {
    fault liberty "no clock insertion arc in ${level}_ss.lib"
  }
  dict for {pin slow} [dict get $clock_insertion ss] {
    if { ![dict exists $clock_insertion tt $pin] || ![dict exists $clock_insertion ff $pin] } {
      fault liberty "clock pin $pin has an insertion at SS only"
      continue
    }
    set typical [dict get $clock_insertion tt $pin]
    set fast [dict get $clock_insertion ff $pin]
    if { !($slow > $typical && $typical > $fast) } {
      fault liberty "clock insertion at $pin does not fall from SS to FF ($slow, $typical, $fast ps)"
    }
  }
}
if { $failures == $liberty_faults } {
  passed liberty "[join $corners {, }] read, pins as in the LEF, nominal conditions of each kit corner"
}

exit [expr { $failures > 0 }]
