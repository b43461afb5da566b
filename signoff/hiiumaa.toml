include = "signoff/hiiumaa.limits.toml"
design = "designs/hiiumaa.json"

[files]
synth = "build/hiiumaa/1_synth.v"
odb = "build/hiiumaa/final.odb"
gds = "build/hiiumaa/final.gds"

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
# Feed points (sources.VDD, sources.VSS, sources.VDDPLL) follow the bump map and are added with the power grid.
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram7_256x32 = 1.2
