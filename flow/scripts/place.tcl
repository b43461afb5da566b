# Placement stage: repair, legalization and the timing report

source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl
read_db $::env(BUILD_DIR)/5_1_global_place.odb
source $::env(PROJECT_DIR)/flow/scripts/constraints.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

estimate_parasitics -placement
repair_design_all
global_connect
source $::env(PROJECT_DIR)/flow/scripts/supply_pins.tcl

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
write_db $::env(BUILD_DIR)/5_place.odb

# Timing at the slow corner
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end > $reports/5_place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/5_place_paths.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/5_place_internal.rpt
report_design_area > $reports/5_place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_drv.rpt
