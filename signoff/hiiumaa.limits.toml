# Hiiumaa-ASE top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000                    # twice the top's own planned 20,000

[limits]
ir_drop_pct = 2.0                # 2.5% per rail, less the 0.5% held inside spray_core

[routing]
top_layer = "M7"                 # signals M1 to M7
top_supply_layer = "M9"          # power M8 and M9

[timing]
max_delay_ns = 1.25              # crossings and asynchronous inputs, one core_clk period

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ref_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["ack_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["ll_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["chk_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_chunks_per_kcycle"   # full rate of two 800 Gb/s ports at 256-byte chunks is 976.6
min = 977

[[goal]]
figure = "bench_acks_per_kcycle"
min = 977

[[goal]]
figure = "die_area_um2"              # outline of RTL freeze: 242.784 x 151.74 um, 1.6:1 at 52% flat utilization
min = 36840.0
max = 36840.1

[[goal]]
figure = "die_aspect_ratio"          # rectangle, 1.6:1
value = "die_width_um / die_height_um"
min = 1.5999
max = 1.6001
