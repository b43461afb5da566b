# hiiumaa grid, with the PLL on its own VDDPLL

# Bumps
# The flip-chip bumps stand on a 45 um pitch in a checkerboard of VDD and
# VSS, each on one strap of the M9 pairs, which repeat every 22.5 um.
# VDDPLL has two bumps of its own over the PLL, one on each of its two M9
# straps. pdngen draws those straps over the core's whole height.

add_global_connection -net VDDPLL -inst_pattern .* -pin_pattern {^VDDPLL$} -power
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDPLL

# Rows, memories and the die
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Every strap names its nets: left without, pdngen shares the M5 to M7
# straps with the domain's secondary VDDPLL across the whole core.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 10.8 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 22.5 -offset 10.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# V6 cuts need 45 nm, and pdngen packs them at 34. Its default V8 array
# breaks the wire rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memories
# Each bank draws 1.2 mW through its M4 pins, which the core's M5 straps
# cross only once a net on the 8.36 um width: with the bumps as sources, the
# route-4 layout dropped 2.12% at a bitmap bank (limit 2.0). The banks'
# own M5 straps cross them every 2.16 um.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_256x32} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.312 -pitch 2.16 -offset 0.6 -nets {VDD VSS}
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6} -cut_pitch 0.078

# Partition
# Its M7 supply pins take the top's M8 straps.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells spray_core
add_pdn_connect -grid partition -layers {M7 M8}

# PLL
# Two VDDPLL straps on M9 cross the PLL in the gap between the VDD and VSS
# pairs, and the core's M9 straps over it take its VSS pins, so VSS is joined
# in metal and VDDPLL touches nothing else.
set pll [lindex [get_cells -hierarchical -filter "ref_name == pll800"] 0]
set pll_x [ord::dbu_to_microns [lindex [[sta::sta_to_db_inst $pll] getLocation] 0]]
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 7.0 -number_of_straps 2 \
  -offset [expr { $pll_x + 7.5 - $core_x }] -nets VDDPLL
define_pdn_grid -name pll -voltage_domains CORE -macro -cells pll800
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
