# hiiumaa outline, partition, memories, PLL and pins

# Outline
# Utilization is counted flat: every standard cell of both levels and the
# 21 macros over the top's core. At RTL freeze (run route-2) the flat figure
# on the first outline (234.144 x 146.34 um) was 56.0%; at 52% and 1.6:1 the
# die becomes 242.784 x 151.74 um with 2.16 um margins, a core of 238.464 x
# 147.42 um (35,154 um2). Heights are multiples of the 0.27 um row and
# widths of the 0.054 um site.
set width 242.784
set height 151.74
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr { $width - $margin }] [expr { $height - $margin }]]
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set core_right [expr { $width - $margin }]
set core_top [expr { $height - $margin }]

# Instances by master
proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return $found
}

# Partition
# spray_core is a strip over nearly the whole core height on the east side,
# so every transport pin faces the core's edge. Channels of standard-cell
# rows stand between it and the north and east edges (5.5 and 4.4 um), for
# the port buffers of the nets that pass through the top and their hold
# buffers: without them, such buffers could only sit west of the partition,
# and their wires crossed its blocked layers (global-route overflow of about
# 20,000 in route-1). Its origin stands on a multiple of 0.192 um, where the
# M4 and M5 (48 nm), M6 and M7 (64 nm) tracks of both levels meet.
set partition [lindex [instances_of spray_core] 0]
set partition_width [ord::dbu_to_microns [[$partition getMaster] getWidth]]
set east_channel 4.32
set partition_x [expr { floor(($core_right - $east_channel - $partition_width) / 0.192) * 0.192 }]
set partition_y [expr { ceil($margin / 0.192) * 0.192 }]
place_macro -macro_name [$partition getName] -location [list $partition_x $partition_y] -orientation R0

# PLL
# At the centre of the south edge, on a multiple of 0.24 um so that its M5
# and M8 pins fall on the tracks, with a 6 um keep-out.
set pll [lindex [instances_of pll800] 0]
set pll_size 30.0
set pll_x [expr { round(($width / 2 - $pll_size / 2) / 0.24) * 0.24 }]
place_macro -macro_name [$pll getName] -location [list $pll_x $margin] -orientation R0
set keepout 6.0
create_blockage -region [list [expr { $pll_x - $keepout }] $margin \
  [expr { $pll_x + $pll_size + $keepout }] [expr { $margin + $pll_size + $keepout }]]

# Rows through the keep-out are split around it. A placement blockage leaves
# the rows in place, and the taps and endcaps put there would break it.
set keepout_left [ord::microns_to_dbu [expr { $pll_x - $keepout }]]
set keepout_right [ord::microns_to_dbu [expr { $pll_x + $pll_size + $keepout }]]
set keepout_top [ord::microns_to_dbu [expr { $margin + $pll_size + $keepout }]]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if { $y >= $keepout_top } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  set orientation [$row getOrient]
  set row_end [[$row getBBox] xMax]
  odb::dbRow_destroy $row
  set west_sites [expr { ($keepout_left - $x) / $site_width }]
  odb::dbRow_create $block ${name}_west $site $x $y $orientation HORIZONTAL $west_sites $site_width
  set east_x [expr { $x + (($keepout_right - $x + $site_width - 1) / $site_width) * $site_width }]
  set east_sites [expr { ($row_end - $east_x) / $site_width }]
  odb::dbRow_create $block ${name}_east $site $east_x $y $orientation HORIZONTAL $east_sites $site_width
}

# Bitmap and context banks
# Four columns on the west edge, each of two bitmap banks with a context
# bank above them, stand in two face-to-face pairs with the tracker's bank
# logic in the pin channels. The mirrored (MY) columns face east. Column c
# holds bitmap banks 2c and 2c + 1 and context bank c. A channel serves 404
# timed memory inputs, and five hold buffers for each (about 180 um2) take
# an eighth of its rows.
set bank_width 8.36
set bitmap_height 33.6
set channel 15.12
set column_x [list $margin \
  [expr { $margin + $bank_width + $channel }] \
  [expr { $margin + 2 * $bank_width + $channel }] \
  [expr { $margin + 3 * $bank_width + 2 * $channel }]]
set column_orientation {MY R0 MY R0}
foreach master {fakeregfile_128x64 fakeram7_256x32} {
  foreach inst [instances_of $master] {
    regexp {\[(\d+)\\?\]} [$inst getName] -> bank
    if { $master == "fakeregfile_128x64" } {
      set column [expr { $bank / 2 }]
      set y [expr { $margin + ($bank % 2) * $bitmap_height }]
    } else {
      set column $bank
      set y [expr { $margin + 2 * $bitmap_height }]
    }
    place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] \
      -orientation [lindex $column_orientation $column]
  }
}

# Pins
# The transport and command pins stand exactly opposite the partition's
# pins of the same name, so those nets cross only the core margin.
source $::env(PROJECT_DIR)/flow/scripts/pins.tcl
foreach mterm [[$partition getMaster] getMTerms] {
  set bterm [$block findBTerm [$mterm getName]]
  if { $bterm == "NULL" || [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$mterm getBBox]
  set x [expr { $partition_x + [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] }]
  set y [expr { $partition_y + [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]] }]
  if { [string match cmd_* [$mterm getName]] } {
    place_edge_pin [$mterm getName] north M5 $x
  } else {
    place_edge_pin [$mterm getName] east M4 $y
  }
}

# Completions leave on the north edge west of the partition, above the
# tracker, and the north clock copy between them and the commands. The east
# copy leaves between the link-load and chunk pins, near the middle of the
# pins that it times, so that no pin of its interface lies more than 40 um
# from it. The partition's pins there stand 0.288 um apart, and the clock
# takes the track halfway.
place_edge_pins [ports_by_prefix cpl_] north M5 20.0 [expr { $partition_x - 12.0 }]
place_edge_pin core_clk_north north M5 [expr { $partition_x - 6.0 }]
set link_load_top [[[$partition getMaster] findMTerm {ll_data[0]}] getBBox]
set chunk_valid [[[$partition getMaster] findMTerm chk_valid] getBBox]
place_edge_pin core_clk_east east M4 \
  [expr { $partition_y + [ord::dbu_to_microns [expr { ([$link_load_top yMax] + [$chunk_valid yMin]) / 2 }]] }]

# Register port, resets and scan on the west edge above the memories
set memory_top [expr { $margin + 2 * $bitmap_height + 42.0 }]
set west [ports_by_prefix {reg_ core_rst_n reg_rst_n scan_en scan_in scan_out}]
place_edge_pins $west west M4 [expr { $core_top - 1.0 }] [expr { $memory_top + 2.0 }]

# Reference clock under the PLL's ref_clk pin, scan clock and test mode
# beside the PLL
set reference [lindex [[$pll getMaster] findMTerm ref_clk] 0]
set box [$reference getBBox]
place_edge_pin ref_clk south M5 [expr { $pll_x + [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] }]
place_edge_pin scan_clk south M5 [expr { $pll_x - $keepout - 2.0 }]
place_edge_pin scan_mode south M5 [expr { $pll_x - $keepout - 4.0 }]
