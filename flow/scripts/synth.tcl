# Yosys synthesis of one level, run by ORFS in place of its own synth.tcl

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Synchronizers stay modules of their own, so that no flop of theirs is merged
# with another and the scan swap can find them by module. The front end names
# each copy after its instance (bit_sync$hiiumaa.u_reg.u_sync).
foreach module $::env(SYNCHRONIZER_MODULES) {
  setattr -mod -set keep_hierarchy 1 $module*
}

# Coarse and fine synthesis
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args

# Stop on a memory that would become flops
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Register-group clock gates
# Every group of eight or more flops on one enable gets an ICG. The test
# enable is tied low here and joined to scan_en in the scan stage.
clockgate -pos {*}$::env(CLOCK_GATE_CELL) -tie_lo SE -min_net_size 8
opt -purge

# Flops take the name of the register they hold (Tcl has its own rename)
yosys rename -wire -suffix _reg t:\$_DFF* t:\$_SDFF* t:\$_ALDFF*

# Flops, then logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Parameters on hardened blocks
# The front end hands a black box's local parameters to its instance, and
# OpenROAD's netlist reader takes none, so they are removed.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set instances [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $instances] {
    setparam -unset $name t:$module
  }
}

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
# Source locations name the checkout, so they are dropped
setattr -unset src
setattr -mod -unset src
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
