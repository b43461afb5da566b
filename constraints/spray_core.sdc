# spray_core partition, functional mode (ps, fF)

# Core clock
create_clock -name core_clk -period 1250 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode pin
# Shift enable low holds every flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival core_clk]

# Commands, chunks, acknowledgments and link load
# These pass straight through the top, so each budget is the top's plus 50 ps for its port buffer and the wire to our pin.
# Flat timing of route-3 at the fast corner read hold at our command registers 15.6 ps worse than this level alone did,
# where the top's tree reaches our pin later than its own registers at that corner. Hold is therefore repaired against
# inputs that arrive 20 ps before the reference.
set_input_delay {*}$core -max 650 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core -min -20 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core -max 650 [get_ports cmd_ready]
set_output_delay {*}$core -min 0 [get_ports cmd_ready]

set_input_delay {*}$core -max 550 [get_ports chk_ready]
set_input_delay {*}$core -min -20 [get_ports chk_ready]
set_output_delay {*}$core -max 550 [get_ports {chk_valid chk_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {chk_valid chk_data[*]}]

set_input_delay {*}$core -max 675 [get_ports {ack_valid ack_data[*]}]
set_input_delay {*}$core -min -20 [get_ports {ack_valid ack_data[*]}]
set_output_delay {*}$core -max 675 [get_ports ack_ready]
set_output_delay {*}$core -min 0 [get_ports ack_ready]

set_input_delay {*}$core -max 500 [get_ports {ll_valid ll_data[*]}]
set_input_delay {*}$core -min -20 [get_ports {ll_valid ll_data[*]}]

# Tracker, free IDs, context and counters
# These face the top's registers a few tens of microns away, so each side gets half the period.
set top_inputs [get_ports {trk_ready id_valid id_data[*] ctx_ready}]
set top_outputs [get_ports {trk_valid trk_data[*] id_ready ctx_valid ctx_data[*] st_*}]
set_input_delay {*}$core -max 625 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs
set_output_delay {*}$core -max 625 $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

# Configuration
# The cfg_ values come from reg_clk registers and are held while the synchronized cfg_toggle announces them. We bound
# them to one core period and drop their hold checks.
set_max_delay 1250 -ignore_clock_latency -from [get_ports cfg_*]
set_false_path -hold -from [get_ports cfg_*]

# Reset
# rst_n and rst_raw_n are asserted asynchronously and released through synchronizers, so they get the same bound.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n rst_raw_n}]
set_false_path -hold -from [get_ports {rst_n rst_raw_n}]

# Scan chain segment
# With shift enable low the chain carries no data, but the flops' scan inputs stay timed. scan_in gets the budget of the
# top's registers, so that hold is repaired on the first flop of each chain, which shift needs. scan_out is bounded to one
# core period and timed in shift. Until scan flops are swapped in, scan_in is unread and scan_out tied low.
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]]} {
  set_input_delay {*}$core -max 625 [get_ports scan_in[*]]
  set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
  set_max_delay 1250 -ignore_clock_latency -to [get_ports scan_out[*]]
}
