include = "signoff/hiiumaa.limits.toml"
design = "designs/hiiumaa.json"

[files]
synth = "build/hiiumaa/1_synth.v"
odb = "build/hiiumaa/final.odb"
gds = "build/hiiumaa/final.gds"

# Register port bench
[[extra_bench]]
top = "reg_port_tb"
files = ["model/hiiumaa_model.sv", "tests/bench/reg_port_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +pll_div=3"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hiiumaa.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hiiumaa_shift.sdc"]

# The reference clock keeps running into the PLL in shift.
[[timing.clock]]
name = ["ref_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Shift budgets
# In shift every data port is timed against scan_clk with 2 ns outside.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Bitmap and context banks
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["macros/sram/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["macros/sram/fakeram7_256x32.v"]

# PLL
[[macro]]
name = "pll800"
lef = "macros/pll800/pll800.lef"
lib = { slow = "macros/pll800/pll800_ss.lib", typical = "macros/pll800/pll800_tt.lib", fast = "macros/pll800/pll800_ff.lib" }
model = ["macros/pll800/pll800.v"]

# Partition
[[macro]]
name = "spray_core"
lef = "build/spray_core/abstract/spray_core.lef"
gds = "build/spray_core/final.gds"
lib = { slow = "build/spray_core/abstract/spray_core_ss.lib", typical = "build/spray_core/abstract/spray_core_tt.lib", fast = "build/spray_core/abstract/spray_core_ff.lib" }

# Crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n", "u_clock_reset.u_pll.lock"]
to = ["u_spray.rst_n", "u_spray.rst_raw_n"]
reason = "the partition releases its own resets through synchronizers, which its own sign-off checks"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_spray.scan_in"]
modes = ["func"]
reason = "the scan inputs go straight to the partition's chains, which take them only in shift, when scan_en selects the scan path"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_pll.lock"]
to = ["u_reg_block.u_lock_sync.*"]
reason = "PLL lock for the status register"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n", "u_clock_reset.u_pll.lock"]
modes = ["func"]
reason = "each reset, and loss of lock for the core, is asserted asynchronously and released through the synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from = ["snapshot_request_reg", "snapshot_ack_reg", "core_ready_reg", "u_clock_reset.u_core_reset_sync.rst_n_out_reg"]
reason = "snapshot request and acknowledge toggles, and the core's ready and reset status for the register block"

[[crossing]]
scheme = "qualified"
from = ["snapshot[*]_reg"]
reason = "counter snapshot held in the core and copied once the synchronized acknowledge toggle returns"

[[crossing]]
scheme = "other"
from = ["cfg_bias[*]_reg", "cfg_age_interval[*]_reg", "cfg_ecn_weight[*]_reg", "cfg_hash_seed[*]_reg", "cfg_toggle_reg"]
to = ["u_spray.cfg_*"]
reason = "held configuration and its toggle go to the partition, whose own sign-off checks the toggle synchronizer and the qualified values"

# Reserved and unused bits
[[allow]]
what = "constant_output"
names = [
  "cpl_data[42]", "cpl_data[43]", "cpl_data[44]", "cpl_data[45]", "cpl_data[46]", "cpl_data[47]", "cpl_data[48]", "cpl_data[49]",
  "cpl_data[50]", "cpl_data[51]", "cpl_data[52]", "cpl_data[53]", "cpl_data[54]", "cpl_data[55]", "cpl_data[56]", "cpl_data[57]",
  "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]",
]
reason = "reserved completion bits, which are zero"

[[allow]]
what = "unread_input"
names = [
  "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "no register field reaches above bit 15 of the write data"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are inserted after synthesis, and scan_en low keeps every flop on its functional input"

[power]
workload = "test=workload"
# The full-load window of the workload run, for the worst drop
from_ns = "load_start_ns"
to_ns = "load_end_ns"
# Bump feed points, written by signoff/bump_sources.py
sources.VDD = [["M9", 12.160, 8.370], ["M9", 12.160, 15.870], ["M9", 12.160, 45.870], ["M9", 12.160, 53.370], ["M9", 12.160, 60.870], ["M9", 12.160, 90.870], ["M9", 12.160, 98.370], ["M9", 12.160, 105.870], ["M9", 12.160, 135.870], ["M9", 12.160, 143.370], ["M9", 34.660, 23.370], ["M9", 34.660, 30.870], ["M9", 34.660, 38.370], ["M9", 34.660, 68.370], ["M9", 34.660, 75.870], ["M9", 34.660, 83.370], ["M9", 34.660, 113.370], ["M9", 34.660, 120.870], ["M9", 34.660, 128.370], ["M9", 57.160, 8.370], ["M9", 57.160, 15.870], ["M9", 57.160, 45.870], ["M9", 57.160, 53.370], ["M9", 57.160, 60.870], ["M9", 57.160, 90.870], ["M9", 57.160, 98.370], ["M9", 57.160, 105.870], ["M9", 57.160, 135.870], ["M9", 57.160, 143.370], ["M9", 79.660, 23.370], ["M9", 79.660, 30.870], ["M9", 79.660, 38.370], ["M9", 79.660, 68.370], ["M9", 79.660, 75.870], ["M9", 79.660, 83.370], ["M9", 79.660, 113.370], ["M9", 79.660, 120.870], ["M9", 79.660, 128.370], ["M9", 102.160, 8.370], ["M9", 102.160, 15.870], ["M9", 102.160, 45.870], ["M9", 102.160, 53.370], ["M9", 102.160, 60.870], ["M9", 102.160, 90.870], ["M9", 102.160, 98.370], ["M9", 102.160, 105.870], ["M9", 102.160, 135.870], ["M9", 102.160, 143.370], ["M9", 124.660, 23.370], ["M9", 124.660, 30.870], ["M9", 124.660, 38.370], ["M9", 124.660, 68.370], ["M9", 124.660, 75.870], ["M9", 124.660, 83.370], ["M9", 124.660, 113.370], ["M9", 124.660, 120.870], ["M9", 124.660, 128.370], ["M9", 147.160, 8.370], ["M9", 147.160, 15.870], ["M9", 147.160, 45.870], ["M9", 147.160, 53.370], ["M9", 147.160, 60.870], ["M9", 147.160, 90.870], ["M9", 147.160, 98.370], ["M9", 147.160, 105.870], ["M9", 147.160, 135.870], ["M9", 147.160, 143.370], ["M9", 169.660, 23.370], ["M9", 169.660, 30.870], ["M9", 169.660, 38.370], ["M9", 169.660, 68.370], ["M9", 169.660, 75.870], ["M9", 169.660, 83.370], ["M9", 169.660, 113.370], ["M9", 169.660, 120.870], ["M9", 169.660, 128.370], ["M9", 192.160, 8.370], ["M9", 192.160, 15.870], ["M9", 192.160, 45.870], ["M9", 192.160, 53.370], ["M9", 192.160, 60.870], ["M9", 192.160, 90.870], ["M9", 192.160, 98.370], ["M9", 192.160, 105.870], ["M9", 192.160, 135.870], ["M9", 192.160, 143.370], ["M9", 214.660, 23.370], ["M9", 214.660, 30.870], ["M9", 214.660, 38.370], ["M9", 214.660, 68.370], ["M9", 214.660, 75.870], ["M9", 214.660, 83.370], ["M9", 214.660, 113.370], ["M9", 214.660, 120.870], ["M9", 214.660, 128.370], ["M9", 237.160, 8.370], ["M9", 237.160, 15.870], ["M9", 237.160, 45.870], ["M9", 237.160, 53.370], ["M9", 237.160, 60.870], ["M9", 237.160, 90.870], ["M9", 237.160, 98.370], ["M9", 237.160, 105.870], ["M9", 237.160, 135.870], ["M9", 237.160, 143.370]]
sources.VSS = [["M9", 16.160, 23.370], ["M9", 16.160, 30.870], ["M9", 16.160, 38.370], ["M9", 16.160, 68.370], ["M9", 16.160, 75.870], ["M9", 16.160, 83.370], ["M9", 16.160, 113.370], ["M9", 16.160, 120.870], ["M9", 16.160, 128.370], ["M9", 38.660, 8.370], ["M9", 38.660, 15.870], ["M9", 38.660, 45.870], ["M9", 38.660, 53.370], ["M9", 38.660, 60.870], ["M9", 38.660, 90.870], ["M9", 38.660, 98.370], ["M9", 38.660, 105.870], ["M9", 38.660, 135.870], ["M9", 38.660, 143.370], ["M9", 61.160, 23.370], ["M9", 61.160, 30.870], ["M9", 61.160, 38.370], ["M9", 61.160, 68.370], ["M9", 61.160, 75.870], ["M9", 61.160, 83.370], ["M9", 61.160, 113.370], ["M9", 61.160, 120.870], ["M9", 61.160, 128.370], ["M9", 83.660, 8.370], ["M9", 83.660, 15.870], ["M9", 83.660, 45.870], ["M9", 83.660, 53.370], ["M9", 83.660, 60.870], ["M9", 83.660, 90.870], ["M9", 83.660, 98.370], ["M9", 83.660, 105.870], ["M9", 83.660, 135.870], ["M9", 83.660, 143.370], ["M9", 106.160, 23.370], ["M9", 106.160, 30.870], ["M9", 106.160, 38.370], ["M9", 106.160, 68.370], ["M9", 106.160, 75.870], ["M9", 106.160, 83.370], ["M9", 106.160, 113.370], ["M9", 106.160, 120.870], ["M9", 106.160, 128.370], ["M9", 128.660, 8.370], ["M9", 128.660, 15.870], ["M9", 128.660, 45.870], ["M9", 128.660, 53.370], ["M9", 128.660, 60.870], ["M9", 128.660, 90.870], ["M9", 128.660, 98.370], ["M9", 128.660, 105.870], ["M9", 128.660, 135.870], ["M9", 128.660, 143.370], ["M9", 151.160, 23.370], ["M9", 151.160, 30.870], ["M9", 151.160, 38.370], ["M9", 151.160, 68.370], ["M9", 151.160, 75.870], ["M9", 151.160, 83.370], ["M9", 151.160, 113.370], ["M9", 151.160, 120.870], ["M9", 151.160, 128.370], ["M9", 173.660, 8.370], ["M9", 173.660, 15.870], ["M9", 173.660, 45.870], ["M9", 173.660, 53.370], ["M9", 173.660, 60.870], ["M9", 173.660, 90.870], ["M9", 173.660, 98.370], ["M9", 173.660, 105.870], ["M9", 173.660, 135.870], ["M9", 173.660, 143.370], ["M9", 196.160, 23.370], ["M9", 196.160, 30.870], ["M9", 196.160, 38.370], ["M9", 196.160, 68.370], ["M9", 196.160, 75.870], ["M9", 196.160, 83.370], ["M9", 196.160, 113.370], ["M9", 196.160, 120.870], ["M9", 196.160, 128.370], ["M9", 218.660, 8.370], ["M9", 218.660, 15.870], ["M9", 218.660, 45.870], ["M9", 218.660, 53.370], ["M9", 218.660, 60.870], ["M9", 218.660, 90.870], ["M9", 218.660, 98.370], ["M9", 218.660, 105.870], ["M9", 218.660, 135.870], ["M9", 218.660, 143.370]]
sources.VDDPLL = [["M9", 113.820, 6.516], ["M9", 113.820, 12.596], ["M9", 113.820, 18.676], ["M9", 120.820, 18.676], ["M9", 120.820, 24.756], ["M9", 120.820, 30.836]]
# End of bump feed points
# The memories draw their own Liberty power (up to 4.4 mW a bank at full load), at or above the 1.2 mW that the drop
# budget assumes for each. power.macro_mw would add to that figure, not replace it, so none is given.
