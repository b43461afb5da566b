# PLL surroundings in the final top layout (ODB_FILE, PLL_LAYOUT_BREAK)

set results {}
proc result { name ok text } {
  lappend ::results $ok
  puts "[expr { $ok ? "PASS" : "FAIL" }] pll-layout $name: $text"
}

proc finish {} {
  set passed [llength [lsearch -all $::results 1]]
  set failed [expr { [llength $::results] - $passed }]
  puts "pll-layout: $passed passed, $failed failed"
  exit [expr { $failed > 0 }]
}

proc um { dbu } {
  return [format %.3f [expr { $dbu / 1000.0 }]]
}

if { ![info exists ::env(ODB_FILE)] || ![file readable $::env(ODB_FILE)] } {
  result database 0 "no readable ODB_FILE"
  finish
}
if { [catch { read_db $::env(ODB_FILE) } message] } {
  result database 0 "cannot read $::env(ODB_FILE): $message"
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if { [$block getDbUnitsPerMicron] != 1000 } {
  result database 0 "[$block getDbUnitsPerMicron] database units a micron, not 1000"
  finish
}

set plls {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "pll800" } {
    lappend plls $inst
  }
}
if { [llength $plls] != 1 } {
  result database 0 "[llength $plls] instances of pll800, not one"
  finish
}
set pll [lindex $plls 0]
set pll_net VDDPLL
if { [$block findNet $pll_net] == "NULL" } {
  result database 0 "no net $pll_net"
  finish
}

# Instance shapes in block coordinates
proc placed_box { inst box } {
  lassign [$inst getOrigin] x y
  set corners {}
  foreach {u v} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch [$inst getOrient] {
      R0 { lappend corners $u $v }
      R90 { lappend corners [expr { -$v }] $u }
      R180 { lappend corners [expr { -$u }] [expr { -$v }] }
      R270 { lappend corners $v [expr { -$u }] }
      MY { lappend corners [expr { -$u }] $v }
      MX { lappend corners $u [expr { -$v }] }
      MXR90 { lappend corners $v $u }
      MYR90 { lappend corners [expr { -$v }] [expr { -$u }] }
    }
  }
  lassign $corners x0 y0 x1 y1
  return [list [expr { min($x0, $x1) + $x }] [expr { min($y0, $y1) + $y }] \
    [expr { max($x0, $x1) + $x }] [expr { max($y0, $y1) + $y }]]
}

proc pin_boxes { inst pin } {
  set boxes {}
  set mterm [[$inst getMaster] findMTerm $pin]
  if { $mterm == "NULL" } {
    return $boxes
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] != "NULL" } {
        lappend boxes [list [[$box getTechLayer] getName] {*}[placed_box $inst $box]]
      }
    }
  }
  return $boxes
}

# Broken inputs
# Each moves or adds one object in memory before measuring, so that the
# named line must fail.
set broken [expr { [info exists ::env(PLL_LAYOUT_BREAK)] ? $::env(PLL_LAYOUT_BREAK) : "" }]
set outline [$pll getBBox]
switch $broken {
  "" {}
  keepout {
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getType] == "CORE" } {
        set moved $inst
        break
      }
    }
    set x [expr { [$outline xMin] - 3000 - [[$moved getMaster] getWidth] }]
    set y [expr { [$outline yMin] + 14040 }]
    $moved setLocation $x $y
    puts "broken input: [$moved getName] moved to ([um $x], [um $y]) um, 3 um west of the PLL"
  }
  crossing {
    set net [odb::dbNet_create $block pll_layout_broken]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M4] ROUTED
    set y [expr { ([$outline yMin] + [$outline yMax]) / 2 + 12 }]
    $encoder addPoint [expr { [$outline xMin] - 2000 }] $y
    $encoder addPoint [expr { [$outline xMax] + 2000 }] $y
    $encoder end
    puts "broken input: net pll_layout_broken crosses the PLL on M4 at y [um $y] um"
  }
  supply {
    set strap [lindex [[lindex [[$block findNet $pll_net] getBTerms] 0] getBPins] 0]
    set box [lindex [$strap getBoxes] 0]
    set swire [lindex [[$block findNet VDD] getSWires] 0]
    set y [expr { [$outline yMax] + 20000 }]
    odb::dbSBox_create $swire [$box getTechLayer] [expr { [$box xMax] - 100 }] $y [expr { [$box xMax] + 2000 }] \
      [expr { $y + 1000 }] STRIPE
    puts "broken input: a VDD [[$box getTechLayer] getName] shape overlaps a $pll_net strap at y [um $y] um"
  }
  centre {
    lassign [$pll getLocation] x y
    $pll setPlacementStatus PLACED
    $pll setLocation [expr { $x + 10000 }] $y
    set outline [$pll getBBox]
    puts "broken input: PLL moved 10 um east"
  }
  default {
    result database 0 "unknown PLL_LAYOUT_BREAK $broken"
    finish
  }
}
set pll_x0 [$outline xMin]
set pll_y0 [$outline yMin]
set pll_x1 [$outline xMax]
set pll_y1 [$outline yMax]
puts "PLL [$pll getName] at ([um $pll_x0], [um $pll_y0]) to ([um $pll_x1], [um $pll_y1]) um, [$pll getOrient]"

# Centre of the south edge
# The PLL stands on a 0.24 um step, so its centre can miss the die's centre
# line by up to half of it.
set die [$block getDieArea]
set core [$block getCoreArea]
set centre_line [expr { ([$die xMin] + [$die xMax]) / 2.0 }]
set offset [expr { ($pll_x0 + $pll_x1) / 2.0 - $centre_line }]
set south_gap [expr { $pll_y0 - [$core yMin] }]
set side [expr { $offset < 0 ? "west" : "east" }]
result centre [expr { abs($offset) <= 120 && $south_gap == 0 }] \
  "centre x [um [expr { $centre_line + $offset }]] um, [um [expr { abs($offset) }]] um $side of the die's\
 centre line ([um $centre_line] um, limit 0.120); south edge [um [expr { $pll_y0 - [$die yMin] }]] um from\
 the die's, [um $south_gap] um from the core's"

# Keep-out
# The keep-out is a rectangle, so a cell's distance is the larger of its
# gaps in x and y.
set keepout 6000
set cells {logic 0 tap 0 filler 0}
foreach kind {logic tap filler} {
  set nearest($kind) ""
  set nearest_gap($kind) 1e12
}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  switch -glob $type {
    CORE_SPACER { set kind filler }
    CORE_WELLTAP - ENDCAP* { set kind tap }
    CORE* { set kind logic }
    default { continue }
  }
  dict incr cells $kind
  set box [$inst getBBox]
  set dx [expr { max(0, $pll_x0 - [$box xMax], [$box xMin] - $pll_x1) }]
  set dy [expr { max(0, $pll_y0 - [$box yMax], [$box yMin] - $pll_y1) }]
  set gap [expr { max($dx, $dy) }]
  if { $gap < $nearest_gap($kind) } {
    set nearest($kind) [$inst getName]
    set nearest_gap($kind) $gap
  }
}
foreach kind {logic tap filler} {
  if { [dict get $cells $kind] == 0 } {
    result keepout-$kind 0 "no $kind cells in the database"
    continue
  }
  result keepout-$kind [expr { $nearest_gap($kind) >= $keepout }] \
    "nearest of [dict get $cells $kind] $kind cells is [um $nearest_gap($kind)] um from the PLL\
 ($nearest($kind)), limit [um $keepout]"
}

# Signal shapes over the PLL
# Nets of the PLL's own pins may touch those pins on M5. Every other shape
# that overlaps the outline must be on M6 or M7, or a via between them.
proc overlaps_outline { x0 y0 x1 y1 } {
  return [expr { $x0 < $::pll_x1 && $x1 > $::pll_x0 && $y0 < $::pll_y1 && $y1 > $::pll_y0 }]
}

proc touches_any { x0 y0 x1 y1 layer boxes } {
  foreach box $boxes {
    lassign $box box_layer bx0 by0 bx1 by1
    if { $box_layer == $layer && $x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0 } {
      return 1
    }
  }
  return 0
}

set own_pins {}
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
    dict set own_pins [$net getName] [pin_boxes $pll [[$iterm getMTerm] getName]]
  }
}

set crossing {}
set pin_access {}
set misplaced {}
set misplaced_nets {}
set nets_over {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set name [$net getName]
  set pins [expr { [dict exists $own_pins $name] ? [dict get $own_pins $name] : {} }]
  set shapes {}

  # Segments and vias
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { ![overlaps_outline [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] } {
        continue
      }
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set label "via [join $layers -]"
      } else {
        set layers [list [[$shape getTechLayer] getName]]
        set label [lindex $layers 0]
      }
      lappend shapes [list $label $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }

  # Patches
  # The decoder gives each patch's point and layer but not its size, which
  # stands in the raw wire data: opcode 14 with four operands (x0 y0 x1 y1
  # from the point, as in DEF), in the same order.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patches {}
  while { [set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $operation == $odb::dbWireDecoder_POINT } {
      lassign [$decoder getPoint] x y
    } elseif { $operation == $odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint_ext] x y
    } elseif { $operation == $odb::dbWireDecoder_RECT } {
      lappend patches [list [[$decoder getLayer] getName] $x $y]
    }
  }
  if { [llength $patches] > 0 } {
    set offsets {}
    for { set i 0 } { $i < [$wire length] } { incr i } {
      if { ([$wire getOpcode $i] & 0x1f) == 14 } {
        lappend offsets [list [$wire getData $i] [$wire getData [expr { $i + 1 }]] \
          [$wire getData [expr { $i + 2 }]] [$wire getData [expr { $i + 3 }]]]
      }
    }
    if { [llength $offsets] != [llength $patches] } {
      result crossing 0 "$name has [llength $patches] patches in its decoded wire and [llength $offsets] in its data"
      finish
    }
    foreach patch $patches offset $offsets {
      lassign $patch layer x y
      lassign $offset dx0 dy0 dx1 dy1
      set box [list [expr { $x + min($dx0, $dx1) }] [expr { $y + min($dy0, $dy1) }] \
        [expr { $x + max($dx0, $dx1) }] [expr { $y + max($dy0, $dy1) }]]
      if { [overlaps_outline {*}$box] } {
        lappend shapes [list "$layer patch" [list $layer] {*}$box]
      }
    }
  }

  foreach shape $shapes {
    lassign $shape label layers x0 y0 x1 y1
    if { [llength [lsearch -all -inline -not -regexp $layers {^M[67]$}]] == 0 } {
      dict incr crossing $label
      dict set nets_over $name 1
      continue
    }
    set at_pin 0
    foreach layer $layers {
      if { [touches_any $x0 $y0 $x1 $y1 $layer $pins] } {
        set at_pin 1
      }
    }
    if { $at_pin } {
      dict incr pin_access $label
    } else {
      dict incr misplaced $label
      lappend misplaced_nets $name
    }
  }
}

proc layer_counts { counts } {
  if { [dict size $counts] == 0 } {
    return none
  }
  set text {}
  foreach label [lsort [dict keys $counts]] {
    lappend text "$label [dict get $counts $label]"
  }
  return [join $text ", "]
}

set text "crossing shapes by layer: [layer_counts $crossing] ([dict size $nets_over] nets:\
 [join [lrange [lsort [dict keys $nets_over]] 0 4] {, }]);\
 at the PLL's own pins: [layer_counts $pin_access]"
if { [dict size $misplaced] > 0 } {
  append text "; elsewhere: [layer_counts $misplaced] ([join [lrange [lsort -unique $misplaced_nets] 0 4] {, }])"
}
result crossing [expr { [dict size $misplaced] == 0 }] $text

# Supply of the PLL
set supply [$block findNet $pll_net]
set bterms [$supply getBTerms]
set pins {}
foreach bterm $bterms {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins "[[$box getTechLayer] getName] x [um [$box xMin]] to [um [$box xMax]] um"
    }
  }
}
set loads {}
foreach iterm [$supply getITerms] {
  lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set pll_pin [$pll findITerm $pll_net]
set own_load [expr { [llength $loads] == 1 && $pll_pin != "NULL" && [$pll_pin getNet] == $supply }]
set top_layer M9
set on_top [expr { [llength $pins] == 2 && [llength [lsearch -all -not $pins "$top_layer *"]] == 0 }]
result supply-pins [expr { $own_load && $on_top && [$supply getSigType] == "POWER" }] \
  "$pll_net ([$supply getSigType]) has [llength $pins] pin shapes ([join $pins {; }]) and feeds [join $loads {, }]"

# Shapes of a supply net on routing layers, with the metal of its vias
proc supply_shapes { net } {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set via [$box getBlockVia]
      if { $via == "NULL" } {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach cut [$via getBoxes] {
        set layer [$cut getTechLayer]
        if { [$layer getType] == "ROUTING" } {
          lappend shapes [list [$layer getName] [expr { $x + [$cut xMin] }] [expr { $y + [$cut yMin] }] \
            [expr { $x + [$cut xMax] }] [expr { $y + [$cut yMax] }]]
        }
      }
    }
  }
  return $shapes
}

# PLL supply shapes by 10 um tile, its macro pins included
set tile 10000
set pll_shapes [supply_shapes $supply]
lappend pll_shapes {*}[pin_boxes $pll $pll_net]
foreach shape $pll_shapes {
  lassign $shape layer x0 y0 x1 y1
  for { set i [expr { $x0 / $tile }] } { $i <= $x1 / $tile } { incr i } {
    for { set j [expr { $y0 / $tile }] } { $j <= $y1 / $tile } { incr j } {
      dict lappend tiles "$layer $i $j" $shape
    }
  }
}

# Core supplies, the macros' supply pins included
set contacts {}
set other_shapes 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    result supply-apart 0 "no net $name"
    finish
  }
  set shapes [supply_shapes $net]
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] == "BLOCK" } {
      lappend shapes {*}[pin_boxes [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  incr other_shapes [llength $shapes]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set hit 0
    for { set i [expr { $x0 / $tile }] } { $i <= $x1 / $tile && !$hit } { incr i } {
      for { set j [expr { $y0 / $tile }] } { $j <= $y1 / $tile && !$hit } { incr j } {
        set key "$layer $i $j"
        if { [dict exists $tiles $key] && [touches_any $x0 $y0 $x1 $y1 $layer [dict get $tiles $key]] } {
          set hit 1
        }
      }
    }
    if { $hit } {
      lappend contacts "$name $layer ([um $x0], [um $y0]) to ([um $x1], [um $y1])"
    }
  }
}
set text "[llength $contacts] of $other_shapes VDD and VSS shapes touch one of the\
 [llength $pll_shapes] $pll_net shapes"
if { [llength $contacts] > 0 } {
  append text ", first [lindex $contacts 0]"
}
result supply-apart [expr { [llength $contacts] == 0 }] $text

# Extent of the PLL supply
# The plan gives the net two M9 straps over the PLL and the PLL's own pins,
# so every other shape of it stands in the core's grid.
set strap_boxes {}
foreach bterm $bterms {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend strap_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set spread {}
foreach swire [$supply getSWires] {
  foreach box [$swire getWires] {
    if { [$box isVia] } {
      set via [$box getBlockVia]
      if { $via == "NULL" } {
        set via [$box getTechVia]
      }
      set label "via [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set label [[$box getTechLayer] getName]
      set layers [list $label]
    }
    set inside [expr { [$box xMin] >= $pll_x0 && [$box xMax] <= $pll_x1 &&
                       [$box yMin] >= $pll_y0 && [$box yMax] <= $pll_y1 }]
    set on_strap 0
    foreach layer $layers {
      if { [touches_any [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layer $strap_boxes] } {
        set on_strap 1
      }
    }
    if { !$inside && !$on_strap } {
      dict incr spread $label
    }
  }
}
set count 0
foreach label [dict keys $spread] {
  incr count [dict get $spread $label]
}
result supply-confined [expr { $count == 0 }] \
  "$count $pll_net wires and vias lie outside its [llength $strap_boxes] straps and the PLL: [layer_counts $spread]"

finish
