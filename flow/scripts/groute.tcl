# Global routing stage: routes, repair on routed parasitics and the timing report

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
read_db $::env(BUILD_DIR)/$::env(CTS_ODB)
source $::env(PROJECT_DIR)/flow/scripts/stage_report.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]

# Constraints with the tree built
# The SDC places its port delays at the mean register arrival, which it
# measures on the parasitics already estimated.
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/scripts/constraints.tcl

# Layers
# Signals run on M2 to M7 and the clock from M4 up. M8 and M9 carry supply
# only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

global_route -congestion_report_file $reports/7_1_congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_stage 7_1_groute_before_repair

source $::env(PROJECT_DIR)/flow/scripts/partition_nets.tcl

# Repair on routed parasitics
# Setup is repaired with 10 ps to spare, which detailed routing usually keeps.
# Hold keeps HOLD_MARGIN ps (flow/route.mk).
# Slew gets 15% to spare, since long nets came out of detailed routing up to
# 23% over their global-route estimate.
#
# Each hold repair is followed by a repair of slew and load: in a clean build
# of the top at 3561867, a hold delay cell left driving a data net to 64
# message-state registers gave 475 ps of slew there (limit 320), which no
# later step repaired.
repair_design_all -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 50
repair_design_all -slew_margin 15 -cap_margin 10
global_route -start_incremental
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
# At the top some hold buffers found no free site within the default search
# window of 27 um (DPL-0036), so the window is widened.
detailed_placement -max_displacement {2000 400}
set_placement_padding -global -left 0 -right 0
global_route -end_incremental -congestion_report_file $reports/7_1_congestion_repair.rpt -verbose

# Second hold round
# Legalizing a thousand hold buffers moves clock and memory clock buffers
# too: in route-2 of the top, memory inputs that the first round had
# repaired came out of legalization 19 ps short at the fast corner. A second
# round on the rerouted nets repairs what legalization undid. HOLD_ROUNDS
# (flow/route.mk) gives the number of rounds.
for { set round 2 } { $round <= $::env(HOLD_ROUNDS) } { incr round } {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 50
  repair_design_all -slew_margin 15 -cap_margin 10
  set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
  detailed_placement -max_displacement {2000 400}
  set_placement_padding -global -left 0 -right 0
  global_route -end_incremental -congestion_report_file $reports/7_1_congestion_repair$round.rpt -verbose
}
check_placement -verbose
global_connect
source $::env(PROJECT_DIR)/flow/scripts/supply_pins.tcl

write_db $::env(BUILD_DIR)/7_1_groute.odb
estimate_parasitics -global_routing
report_stage 7_1_groute
