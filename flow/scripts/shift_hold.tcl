# Shift-mode hold stage: long clock wires, then hold repair with the shift
# SDC, after the clock tree
#
# In shift, scan_clk reaches the core clock's registers through the core
# clock mux and the register clock's through the register clock mux, whose
# trees differ. The clock tree stage repairs hold in the functional mode
# only, and in route-3 of the top 4 endpoints at the slow corner and 61 at
# the fast one missed hold in shift, by up to 90 ps: scan hops between the
# two clocks' registers, the snapshot request synchronizer's input and
# registers that only shift times. This stage repairs them with the shift
# SDC on placement parasitics, with SHIFT_HOLD_MARGIN ps to spare for
# routing. Functional timing is repaired again at global route.

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
read_db $::env(BUILD_DIR)/6_cts.odb
source $::env(PROJECT_DIR)/flow/scripts/stage_report.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]

set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
source $::env(PROJECT_DIR)/flow/scripts/constraints.tcl
estimate_parasitics -placement

# Long clock wires (see clock_feed.tcl), then any clock buffer left too weak
# for its loads. clock_drive.tcl only lends its procedures here, so its own
# steps are switched off.
# The register clock's port and the PLL's output carry a clock only in the
# functional mode, so they get one while the wires are fed: in route-4 the
# register clock's wire from its port to the clock mux was 136 um long.
set ::env(CLOCK_DRIVE) 0
set ::env(CLOCK_LEAVES) 0
set pll_output [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == pll800"] -filter "name == clk_out"]
create_clock -name feed_register_clock -period 10000 [get_ports reg_clk]
create_clock -name feed_pll_clock -period 10000 $pll_output
set_propagated_clock [get_clocks {feed_register_clock feed_pll_clock}]
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/scripts/clock_drive.tcl
source $::env(PROJECT_DIR)/flow/scripts/clock_feed.tcl
clock_drive_upsize
delete_clock [get_clocks {feed_register_clock feed_pll_clock}]
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/scripts/partition_nets.tcl
report_stage 6_2_shift_before_repair

repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -max_buffer_percent 10
# A hold delay cell can be left driving a wide net (see groute.tcl).
repair_design_all -slew_margin 15 -cap_margin 10

set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement -max_displacement {2000 400}
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect
source $::env(PROJECT_DIR)/flow/scripts/supply_pins.tcl
write_db $::env(BUILD_DIR)/6_2_shift.odb

estimate_parasitics -placement
report_stage 6_2_shift
