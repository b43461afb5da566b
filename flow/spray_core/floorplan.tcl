# spray_core outline, cost banks and pins

# Outline
# The strip is 141.75 um (525 rows) high. In the top's core of 147.42 um it
# stands on the south edge and leaves a channel of 5.5 um of rows above it
# for the buffers of the command pins, and one of 4.32 um east of it for
# those of the transport pins. At placement with six slots it
# holds 3,512 um2 of cells and taps and 2,247 um2 of banks (8 x 8.36 x
# 33.6 um), so 58% needs 9,929 um2 of core, 71.1 um wide under 139.59 um of
# rows. With 1.08 um margins the die is 73.44 um wide (57.9%), a multiple
# of 0.432 um so that the partition's east edge meets the top's on the site
# grid.
set height 141.75
set width 73.44
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr { $width - $margin }] [expr { $height - $margin }]]
source $platform/openRoad/make_tracks.tcl

# Cost banks
# Two face-to-face column pairs, two banks high, stand on the south edge.
# The west column of each pair is mirrored (MY), so both pin edges face the
# channel that holds the slices. The bank mux sits between the pairs. Banks
# stand on y = 2.16 um, where rows and M4 tracks meet, with rows below.
# The three channels leave rows of about 13 um between the 1.08 um halos.
# Every row segment ends in a tap cell (the endcap is the tap), so these
# short rows are tapped. A pin channel serves four banks of 80 timed inputs,
# and five hold buffers for each (about 140 um2) take a fifth of its rows.
set bank_width 8.36
set bank_height 33.6
set channel 15.066
set bank_y 2.16
set pair_width [expr { 2 * $bank_width + $channel }]
set pair_x [list $margin [expr { $width - $margin - $pair_width }]]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "fakeregfile_128x64" } {
    continue
  }
  set name [$inst getName]
  regexp {\[(\d+)\\?\]} $name -> bank
  set pair [expr { $bank / 4 }]
  set column [expr { ($bank / 2) % 2 }]
  set row [expr { $bank % 2 }]
  set x [expr { [lindex $pair_x $pair] + $column * ($bank_width + $channel) }]
  set y [expr { $bank_y + $row * $bank_height }]
  set orientation [expr { $column == 0 ? "MY" : "R0" }]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Pins
# The top's interfaces enter where the top has its own pins: commands on the
# north edge, chunks, link loads and acknowledgments on the east edge above
# the banks. The tracker side faces west. Quasi-static configuration,
# counters, reset and scan cross the west bank column on M6. The clock
# enters at the south-west corner, in the first pin channel, nearest the PLL.
source $::env(PROJECT_DIR)/flow/scripts/pins.tcl
set top [expr { $height - 2.0 }]
set above_banks [expr { $bank_y + 2 * $bank_height + 3.0 }]

place_edge_pins [ports_by_prefix cmd_] north M5 2.0 [expr { $width - 2.0 }]

set east [concat [ports_by_prefix chk_] [ports_by_prefix ll_] [ports_by_prefix ack_]]
place_edge_pins $east east M4 $top $above_banks

set west [concat [ports_by_prefix ctx_] [ports_by_prefix id_] [ports_by_prefix trk_]]
place_edge_pins $west west M4 $top $above_banks
set west_low [concat [ports_by_prefix {cfg_ st_}] [ports_by_prefix {rst_ scan_}]]
place_edge_pins $west_low west M6 [expr { $above_banks - 3.0 }] 2.0

set clock_x [expr { $margin + $bank_width + $channel / 2 }]
place_edge_pin clk south M5 $clock_x
