include = "signoff/spray_core.limits.toml"
design = "designs/spray_core.json"

[files]
synth = "build/spray_core/1_synth.v"
odb = "build/spray_core/final.odb"
gds = "build/spray_core/final.gds"

[timing]
max_delay_ns = 1.25

# Modes
[[mode]]
name = "func"
sdc = ["constraints/spray_core.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spray_core_shift.sdc"]

# Port budgets
# The top's interfaces keep its budgets plus 50 ps for its port buffer and wire.
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["chk_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["ack_*"]
modes = ["func"]
input_ns = [0.0, 0.675]
output_ns = [0.0, 0.675]

[[timing.port]]
name = ["ll_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

# Ports toward the top's registers take half the period each way. The scan
# inputs are timed so in both modes, so that the flow repairs their hold.
[[timing.port]]
name = ["trk_*", "id_*", "ctx_*", "st_*", "scan_in*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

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

# Cost banks
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["macros/sram/fakeregfile_128x64.v"]

# The top's macros, which the bench runs around the partition
[[macro]]
name = "fakeram7_256x32"
model = ["macros/sram/fakeram7_256x32.v"]

[[macro]]
name = "pll800"
model = ["macros/pll800/pll800.v"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_raw_n"]
modes = ["func"]
reason = "the core reset clears the reset and toggle synchronizers, and the lock-qualified one the port enables; both are released through the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_toggle"]
reason = "the configuration update toggle comes from a reg_clk register"

[[crossing]]
scheme = "qualified"
from = ["cfg_bias", "cfg_age_interval", "cfg_ecn_weight", "cfg_hash_seed"]
reason = "held configuration from reg_clk registers, loaded when the synchronized toggle changes"

# Reserved bits
[[allow]]
what = "constant_output"
names = [
  "chk_data[121]", "chk_data[122]", "chk_data[123]", "chk_data[124]", "chk_data[125]", "chk_data[126]", "chk_data[127]",
]
reason = "reserved descriptor bits, which are zero"

[[allow]]
what = "unread_input"
names = [
  "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]",
  "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]",
  "cmd_data[64]", "cmd_data[65]", "cmd_data[66]", "cmd_data[67]", "cmd_data[68]", "cmd_data[69]", "cmd_data[70]", "cmd_data[71]",
  "cmd_data[72]", "cmd_data[73]", "cmd_data[74]", "cmd_data[75]", "cmd_data[76]", "cmd_data[77]", "cmd_data[78]", "cmd_data[79]",
  "ack_data[44]", "ack_data[45]", "ack_data[46]", "ack_data[47]", "ack_data[48]", "ack_data[49]", "ack_data[50]", "ack_data[51]",
  "ack_data[52]", "ack_data[53]", "ack_data[54]", "ack_data[55]", "ack_data[56]", "ack_data[57]", "ack_data[58]", "ack_data[59]",
  "ack_data[60]", "ack_data[61]", "ack_data[62]", "ack_data[63]", "ll_data[6]", "ll_data[7]", "ll_data[16]", "ll_data[17]",
  "ll_data[18]", "ll_data[19]", "ll_data[20]", "ll_data[21]", "ll_data[22]", "ll_data[23]", "ll_data[24]", "ll_data[25]",
  "ll_data[26]", "ll_data[27]", "ll_data[28]", "ll_data[29]", "ll_data[30]", "ll_data[31]",
]
reason = "reserved bits of the command, acknowledgment and link-load words, which are ignored"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and the chain segment are inserted after synthesis, and scan_en low keeps every flop on its functional input"

[power]
workload = "test=workload,period_ns=10"
# The full-load window of the workload run, for the worst drop
from_ns = "load_start_ns"
to_ns = "load_end_ns"
# The grid is fed at the partition's own supply pins on M7, where the top's straps land, so no sources are given.
# The memories draw their own Liberty power (up to 4.4 mW a bank at full load), at or above the 1.2 mW that the drop
# budget assumes for each. power.macro_mw would add to that figure, not replace it, so none is given.
