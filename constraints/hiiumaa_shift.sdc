# Hiiumaa-ASE top level, scan shift mode (ps, fF)

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Reference clock
# The PLL is held in reset during shift, but ref_clk keeps running into its reference pin.
create_clock -name ref_clk -period 10000 [get_ports ref_clk]

# Forwarded clocks
# In shift the clock muxes put scan_clk on both forwarded ports. As in the functional mode, they are created once the
# tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name core_clk_north -source [get_ports scan_clk] -divide_by 1 [get_ports core_clk_north]
  create_generated_clock -name core_clk_east -source [get_ports scan_clk] -divide_by 1 [get_ports core_clk_east]
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode pins
# Test mode high puts scan_clk on every register through the clock muxes and holds the PLL in reset.
set_case_analysis 1 [get_ports scan_mode]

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

# Reserved descriptor bits
# The partition ties chk_data[127:121] low, and its timing view gives those pins no arc. We hold them at 0 so that the
# ports are timed as the constants they are.
set partition [get_cells -hierarchical -filter "ref_name == spray_core"]
foreach bit {121 122 123 124 125 126 127} {
  set_case_analysis 0 [get_pins -of_objects $partition -filter "name == chk_data\[$bit\]"]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Memories and PLL
# The memories have typical views only, and the PLL's views come from the clocking team's figures, so both carry 10%.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32 */pll800}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Port drivers and loads
# Every input is driven by a mid-size buffer and every output carries 10 fF, a neighbour's port flop and a short wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Arrival reference
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# Scan chains
# The tester drives scan_in and samples scan_out with 2 ns on each side of the 10 ns shift cycle.
set_input_delay {*}$shift -max 2000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$shift -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$shift -max 2000 [get_ports scan_out[*]]
set_output_delay {*}$shift -min 0 [get_ports scan_out[*]]

# Functional ports
# Every register runs on scan_clk here, so the functional ports are timed against it with the same 2 ns budget.
set functional_inputs [get_ports {cmd_valid cmd_data[*] cpl_ready chk_ready ack_valid ack_data[*] ll_valid ll_data[*]
                                  reg_req reg_we reg_addr[*] reg_wdata[*]}]
set functional_outputs [get_ports {cmd_ready cpl_valid cpl_data[*] chk_valid chk_data[*] ack_ready reg_ack reg_rdata[*]}]
set_input_delay {*}$shift -max 2000 $functional_inputs
set_input_delay {*}$shift -min 0 $functional_inputs
set_output_delay {*}$shift -max 2000 $functional_outputs
set_output_delay {*}$shift -min 0 $functional_outputs

# Resets
# Both resets are asserted asynchronously and released through synchronizers, so we bound them to one core period
# and drop their hold checks.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# PLL lock
# Lock has no timing arc and is synchronized where it is read, so it is bounded like a reset.
set pll [get_cells -hierarchical -filter "ref_name == pll800"]
set pll_lock [get_pins -of_objects $pll -filter "name == lock"]
set_max_delay 1250 -ignore_clock_latency -from $pll_lock
set_false_path -hold -from $pll_lock

# PLL divider and reset
# The PLL has no timing arcs on div and rst, which change only while it is held in reset. We bound them to one core period
# so that their wires stay short.
set_max_delay 1250 -ignore_clock_latency -to [get_pins -of_objects $pll -filter "name =~ div* || name == rst"]

# Partition configuration and reset
# In a capture cycle the cfg_ registers and the partition's registers run on scan_clk at both ends, so those paths keep
# their hold checks here, unlike in the functional mode. The asynchronous rst_n gets the reset's bound without hold.
set partition_config [get_pins -of_objects $partition -filter "name =~ cfg_*"]
set_max_delay 1250 -ignore_clock_latency -to $partition_config
set partition_reset [get_pins -of_objects $partition -filter "name == rst_n"]
set_max_delay 1250 -ignore_clock_latency -to $partition_reset
set_false_path -hold -to $partition_reset
