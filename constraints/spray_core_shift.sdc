# spray_core partition, scan shift mode (ps, fF)

# Scan clock
# The top's clock mux puts scan_clk on our clock pin in shift.
create_clock -name scan_clk -period 10000 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift enable
# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, which would leave every gated register unclocked in
# shift. We hold the scan flops' SE pins high instead of the port, so the gates stay timed. Before the scan flops are
# swapped in there are none, and the port is held.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Cost banks
# The memories have typical views only, so they carry 10%.
set macro_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Port drivers and loads
# Every input is driven by a mid-size buffer and every output carries 10 fF, the top's flop or buffer and a short wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Arrival reference
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# Data ports
# Every register shifts on scan_clk, so the scan segment and the functional ports all take the 2 ns shift budget.
set data_inputs [get_ports {cmd_valid cmd_data[*] chk_ready ack_valid ack_data[*] ll_valid ll_data[*]
                            trk_ready id_valid id_data[*] ctx_ready scan_in[*] scan_en}]
set data_outputs [get_ports {cmd_ready chk_valid chk_data[*] ack_ready trk_valid trk_data[*] id_ready ctx_valid ctx_data[*]
                             st_* scan_out[*]}]
set_input_delay {*}$shift -max 2000 $data_inputs
set_input_delay {*}$shift -min 0 $data_inputs
set_output_delay {*}$shift -max 2000 $data_outputs
set_output_delay {*}$shift -min 0 $data_outputs

# Configuration
# The cfg_ values come from reg_clk registers and are held while the synchronized cfg_toggle announces them. We bound
# them to one core period and drop their hold checks.
set_max_delay 1250 -ignore_clock_latency -from [get_ports cfg_*]
set_false_path -hold -from [get_ports cfg_*]

# Reset
# rst_n and rst_raw_n are asserted asynchronously and released through synchronizers, so they get the same bound.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n rst_raw_n}]
set_false_path -hold -from [get_ports {rst_n rst_raw_n}]
