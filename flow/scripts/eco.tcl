# Routed ECO stage: repair on extracted parasitics, with only the touched nets routed again

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Sessions of their own
# Some steps run in a separate openroad session, which inherits the
# environment. Extraction rewrites every wire of its session's database and
# drops the router's patches: the first routed ECO extracted in its routing
# session, and the router then found 288,260 markers on the partition and
# took up every net again. The shift mode needs a session too, because
# OpenSTA here keeps one mode at a time, and clearing it after a repair
# crashes the next repair (signal 6 in repair_design).
proc run_session { name body } {
  set script $::env(BUILD_DIR)/7_3_eco_$name.tcl
  set file [open $script w]
  puts $file $body
  close $file
  exec openroad -no_init -exit -threads 1 $script >@ stdout 2>@ stderr
}

# Passes
# The first pass starts from the routed database. A pass repairs on its
# input's extraction, so the wires that it adds are estimated, and the
# router may also rewire neighbours. A pass that ends with negative slack in
# either mode therefore hands its database to another pass, which repairs on
# that database's own extraction. The third pass stops the build on a miss.
if { ![info exists ::env(ECO_PASS)] } {
  set ::env(ECO_PASS) 1
  set ::env(ECO_INPUT) $::env(BUILD_DIR)/7_route.odb
}
set pass $::env(ECO_PASS)
puts "ECO pass $pass from [file tail $::env(ECO_INPUT)]"

# Margins
# The parasitics are extracted, so the margins are small.
if { ![info exists ::env(ECO_SETUP_MARGIN)] } {
  set ::env(ECO_SETUP_MARGIN) 5
}
if { ![info exists ::env(ECO_HOLD_MARGIN)] } {
  set ::env(ECO_HOLD_MARGIN) 2
}
puts "ECO margins: setup $::env(ECO_SETUP_MARGIN) ps, hold $::env(ECO_HOLD_MARGIN) ps"

# Parasitics of the routed database
run_session extract_routed {
  read_db $::env(ECO_INPUT)
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/7_3_eco_routed.spef
}

# Hold in shift
# The new cells stay where the repair put them, and are legalized below
# with the functional ones. Hold repair only adds and resizes cells, which
# are listed for the wiring step.
set shift_sdc [expr { [info exists ::env(SHIFT_SDC_FILE)] ? $::env(SHIFT_SDC_FILE) : "" }]
set eco_odb $::env(ECO_INPUT)
if { $shift_sdc != "" } {
  run_session shift {
    source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
    read_db $::env(ECO_INPUT)
    source $::env(PROJECT_DIR)/flow/scripts/stage_report.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
    set block [ord::get_db_block]

    foreach corner $corners {
      read_spef -corner $corner $::env(BUILD_DIR)/7_3_eco_routed.spef
    }
    set ::clock_tree_built 1
    set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
    source $::env(PROJECT_DIR)/flow/scripts/constraints.tcl
    source $::env(PROJECT_DIR)/flow/scripts/partition_nets.tcl
    source $::env(PROJECT_DIR)/flow/scripts/early_arcs_apply.tcl
    report_stage 7_3_eco_shift_before

    set masters {}
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
    if { [llength [$block getInsts]] < [dict size $masters] } {
      error "Shift hold repair removed cells"
    }
    set file [open $::env(BUILD_DIR)/7_3_eco_shift_cells.txt w]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { ![dict exists $masters $name] } {
        puts $file $name
      } elseif { [regsub {_(R|L|SL)$} [dict get $masters $name] {}] != [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}] } {
        puts $file $name
      }
    }
    close $file
    write_db $::env(BUILD_DIR)/7_3_eco_shift.odb
  }
  set eco_odb $::env(BUILD_DIR)/7_3_eco_shift.odb
}

read_db $eco_odb
source $::env(PROJECT_DIR)/flow/scripts/stage_report.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
set block [ord::get_db_block]

# Filler out
set fillers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    incr fillers
  }
}
if { $fillers > 0 } {
  remove_fillers
}

# Cells and connections before the edits
# Threshold flavours share their layout, so a swap between them needs no
# new placement or wiring.
proc footprint { master } {
  return [regsub {_(R|L|SL)$} [$master getName] {}]
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
set wires_before {}
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    dict set pins_before [$net getName] [net_pins $net]
    dict set wires_before [$net getName] [[$net getWire] count]
  }
}
set changed {}
if { $shift_sdc != "" } {
  set file [open $::env(BUILD_DIR)/7_3_eco_shift_cells.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    if { $name != "" } {
      dict set changed $name 1
    }
  }
  close $file
  puts "ECO cells from the shift repair: [dict size $changed]"
}

# Layers as at global route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Functional repair
# The SPEF is the routed database's, so each net that the shift repair
# split draws a warning (STA-1651) and is timed on its old wire.
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD_DIR)/7_3_eco_routed.spef
}
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/scripts/constraints.tcl
source $::env(PROJECT_DIR)/flow/scripts/partition_nets.tcl
source $::env(PROJECT_DIR)/flow/scripts/early_arcs_apply.tcl
report_stage 7_3_eco_before
source $::env(PROJECT_DIR)/flow/scripts/eco_clock.tcl
# repair_timing sets a routed design's parasitics source to detailed
# routing, under which repair_design builds its trees from the global routes
# read back with the database and stops with RSZ-0074 (a route that misses
# a pin). With the placement source it takes Steiner trees for the nets it
# changes, and the SPEF stands for the rest.
est::set_parasitics_src placement
repair_design_all -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
est::set_parasitics_src placement
repair_design_all -slew_margin 5 -cap_margin 5
source $::env(PROJECT_DIR)/flow/scripts/eco_slew.tcl

# Changed cells
set kept 0
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } {
    dict set changed $name 1
    continue
  }
  incr kept
  set master_before [lindex [dict get $cells_before $name] 0]
  if { $master_before == [$inst getMaster] } {
    continue
  }
  if { [footprint $master_before] == [footprint [$inst getMaster]] } {
    incr swaps
  } else {
    dict set changed $name 1
  }
}
set removed [expr { [dict size $cells_before] - $kept }]
puts "ECO cells: [dict size $changed] added or resized, $swaps threshold swaps, $removed removed"

# Legalization of new and resized cells
# Every other cell is locked, so that none of them moves and their wires
# stay valid. A site is kept free beside each new cell at both levels: at
# the top of route-4, where repair cells go without padding, hold buffers
# that abutted scan registers left markers at the registers' scan pins that
# no further routing run cleared.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $changed [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set padding [expr { max($::env(PLACE_PADDING), 1) }]
set_placement_padding -global -left $padding -right $padding
detailed_placement -max_displacement {2000 400}
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
# A net is routed again when its pins changed or one of its cells was
# added, resized or moved. Such a net loses its wire, and the detailed
# router routes only nets without one.
set moved $changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] && [list [$inst getLocation] [$inst getOrient]] != [lrange [dict get $cells_before $name] 1 2] } {
    dict set moved $name 1
  }
}
set rerouted {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  set touched [expr { $wire != "NULL" && [dict exists $pins_before $name] && [dict get $pins_before $name] != [net_pins $net] }]
  foreach iterm [$net getITerms] {
    if { [dict exists $moved [[$iterm getInst] getName]] } {
      set touched 1
    }
  }
  if { !$touched || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  dict set rerouted $name 1
}
puts "ECO nets to route: [dict size $rerouted]"
global_route -end_incremental -congestion_report_file $reports/7_3_eco_congestion.rpt -verbose

# Detailed routing
# The router can stop with DRT-1231 (a pin without access point) on a net
# that was not touched, as it did on scan enable pins at both levels of
# route-4. That net then loses its wire, and the router runs again.
set_thread_count 4
for { set run 1 } { 1 } { incr run } {
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $reports/7_3_eco_drc.rpt -verbose 1 } message]
  set route_log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set cleared 0
  foreach { line pin } [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set inst [$block findInst [file dirname $pin]]
    if { $inst == "NULL" || [$inst findITerm [file tail $pin]] == "NULL" } {
      continue
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      dict set rerouted [$net getName] 1
      incr cleared
    }
  }
  puts "ECO routing run $run stopped ($message), $cleared nets lose their wires"
  if { $cleared == 0 || $run == 3 } {
    error "Detailed routing stopped: $message"
  }
}
set_thread_count 1
file delete $::env(BUILD_DIR)/7_3_eco_routed.spef

# The router may also rewire neighbours of the routed nets while it clears
# its markers.
set neighbours 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getWire] != "NULL" && ![dict exists $rerouted $name] && [dict exists $wires_before $name]
       && [[$net getWire] count] != [dict get $wires_before $name] } {
    incr neighbours
  }
}

# Filler back
if { $fillers > 0 } {
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  check_placement -verbose
}
global_connect
source $::env(PROJECT_DIR)/flow/scripts/supply_pins.tcl

write_db $::env(BUILD_DIR)/7_3_eco.odb

# Markers left
# The router can end with markers that it does not clear while the nets
# around them keep their wires. At the top of route-4, 23 hold buffers left
# 9 beside the context bank's scan registers. They stayed when the nets
# named in them lost their wires and were routed again in the same session,
# and again when every net with a pin within 1 um of them did (235 nets).
# In a new session on the written database, the latter cleared them in four
# iterations. Each repeat therefore runs in a session of its own, until no
# marker is left, the same markers come back or three repeats have run. A
# route that leaves over 1,000 markers is not repeated.
proc drc_markers { report } {
  set file [open $report]
  set text [read $file]
  close $file
  return [list [regexp -all -line {^violation type} $text] $text]
}
lassign [drc_markers $reports/7_3_eco_drc.rpt] markers previous
for { set repeat 1 } { $markers > 0 && $markers <= 1000 && $repeat <= 3 } { incr repeat } {
  puts "ECO routing left $markers markers, repeat $repeat"
  run_session reroute {
    read_db $::env(BUILD_DIR)/7_3_eco.odb
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set report $::env(BUILD_DIR)/reports/7_3_eco_drc.rpt

    set names {}
    set windows {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
        foreach source $sources {
          if { [string match net:* $source] } {
            lappend names [string range $source 4 end]
          }
        }
      } elseif { [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1] } {
        lappend windows [list [expr { ($x0 - 1) * $units }] [expr { ($y0 - 1) * $units }] \
          [expr { ($x1 + 1) * $units }] [expr { ($y1 + 1) * $units }]]
      }
    }
    close $file
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set left [$box xMin]
      set bottom [$box yMin]
      set right [$box xMax]
      set top [$box yMax]
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if { $right >= $x0 && $left <= $x1 && $top >= $y0 && $bottom <= $y1 } {
          foreach iterm [$inst getITerms] {
            if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
              lappend names [[$iterm getNet] getName]
            }
          }
          break
        }
      }
    }
    set file [open $::env(BUILD_DIR)/7_3_eco_reroute_nets.txt w]
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        puts $file $name
      }
    }
    close $file

    set_routing_layers -signal M2-M7 -clock M4-M7
    set_thread_count 4
    detailed_route -output_drc $report -verbose 1
    write_db $::env(BUILD_DIR)/7_3_eco.odb
  }
  set file [open $::env(BUILD_DIR)/7_3_eco_reroute_nets.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set rerouted $name 1
  }
  close $file
  lassign [drc_markers $reports/7_3_eco_drc.rpt] markers text
  if { $text == $previous } {
    break
  }
  set previous $text
}

set file [open $reports/7_3_eco_nets.txt w]
puts $file [join [lsort [dict keys $rerouted]] "\n"]
close $file
puts "FIGURES 7_3_eco cells_changed [dict size $changed] threshold_swaps $swaps cells_removed $removed\
  nets_rerouted [dict size $rerouted] neighbours_rewired $neighbours drc_markers $markers"

# Timing after the ECO
# The written database is extracted, and each mode is timed, in sessions of
# their own.
run_session extract_eco {
  read_db $::env(BUILD_DIR)/7_3_eco.odb
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/7_3_eco.spef
}
set modes [list 7_3_eco $::env(SDC_FILE)]
if { $shift_sdc != "" } {
  lappend modes 7_3_eco_shift $shift_sdc
}
foreach { stage sdc } $modes {
  set ::env(ECO_REPORT_STAGE) $stage
  set ::env(ECO_REPORT_SDC) $sdc
  run_session report {
    source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
    read_db $::env(BUILD_DIR)/7_3_eco.odb
    source $::env(PROJECT_DIR)/flow/scripts/stage_report.tcl
    foreach corner $corners {
      read_spef -corner $corner $::env(BUILD_DIR)/7_3_eco.spef
    }
    set ::clock_tree_built 1
    set ::env(SDC_FILE) $::env(ECO_REPORT_SDC)
    source $::env(PROJECT_DIR)/flow/scripts/constraints.tcl
    report_stage $::env(ECO_REPORT_STAGE)
  }
}

if { $markers > 0 } {
  error "Detailed routing left $markers violations, listed in $reports/7_3_eco_drc.rpt"
}

# Negative slack
# A missing or unread figure stops the build at once.
source $::env(PROJECT_DIR)/flow/scripts/slack_check.tcl
set misses {}
foreach { stage sdc } $modes {
  if { [catch { check_stage_slack $reports/${stage}_figures.txt } message] } {
    if { ![regexp { gives } $message] || $pass == 3 } {
      error $message
    }
    lappend misses $message
  }
}
if { [llength $misses] == 0 } {
  puts "ECO stage closed in pass $pass"
} else {
  # Another pass
  # The pass's figures and database are kept under its number.
  puts "ECO pass $pass ends with [join $misses {, }], so another pass follows"
  foreach figures [glob $reports/7_3_eco*_figures.txt] {
    if { ![regexp {_pass\d_figures} $figures] } {
      file copy -force $figures [regsub {_figures.txt$} $figures "_pass${pass}_figures.txt"]
    }
  }
  file rename -force $::env(BUILD_DIR)/7_3_eco.odb $::env(BUILD_DIR)/7_3_eco_pass$pass.odb
  set ::env(ECO_INPUT) $::env(BUILD_DIR)/7_3_eco_pass$pass.odb
  set ::env(ECO_PASS) [expr { $pass + 1 }]
  exec openroad -no_init -exit -threads 1 $::env(PROJECT_DIR)/flow/scripts/eco.tcl >@ stdout 2>@ stderr
}
