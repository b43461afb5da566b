#!/usr/bin/env bash
# Idle against full-load standard-cell power of the final netlist at TT

check=idle-power
source "$(dirname "$0")/common.sh" "$@"

# Inputs
top_netlist=${TOP_NETLIST:-build/hiiumaa/final.v}
partition_netlist=${PARTITION_NETLIST:-build/spray_core/final.v}
top_spef=${TOP_SPEF:-build/hiiumaa/final.spef}
partition_spef=${PARTITION_SPEF:-build/spray_core/final.spef}
sdc=${SDC:-constraints/hiiumaa.sdc}
limit_pct=${IDLE_LIMIT_PCT:-15}
for tool in verilator yosys sta perl; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$top_netlist" "$partition_netlist" "$top_spef" "$partition_spef" "$sdc" tb/hiiumaa_tb.sv \
    model/hiiumaa_model.sv macros/pll800/pll800.v macros/sram/fakeregfile_128x64.v macros/sram/fakeram7_256x32.v \
    macros/cells/ICGx1_ASAP7_75t_R.sv; do
  [ -s "$file" ] || fail "cannot read $file"
done
mkdir -p $out

# Cell models
# Liberty functions give the models, as in the scan check. The clock gate is
# the project's own model, and the LVT and SLVT cells are the RVT ones renamed.
cells=$out/cells
if [ ! -s $cells/SL_gate.sv ]; then
  mkdir -p $cells
  read_libraries=()
  for kind in AO OA SIMPLE INVBUF SEQ; do
    file=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_${kind}_RVT_TT_nldm_*.lib* 2> /dev/null | head -1)
    [ -n "$file" ] || fail "no $kind library under $FLOW_HOME"
    case $file in
      *.gz) zcat $file > $cells/$kind.lib ;;
      *) cp $file $cells/$kind.lib ;;
    esac
    read_libraries+=("read_liberty -ignore_miss_func $cells/$kind.lib;")
  done
  yosys -q -p "${read_libraries[*]} write_verilog -noattr $cells/R_cells.v" > $cells/yosys.log 2>&1 ||
    fail "yosys could not read the cell libraries (log $cells/yosys.log)"
  rm $cells/*.lib
  : > $cells/physical.v
  for flavour in R L SL; do
    for name in TAPCELL FILLER FILLERxp5; do
      printf 'module %s_ASAP7_75t_%s;\nendmodule\n' $name $flavour >> $cells/physical.v
    done
  done
  cp macros/cells/ICGx1_ASAP7_75t_R.sv $cells/R_gate.sv
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $cells/R_cells.v > $cells/${flavour}_cells.v
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $cells/R_gate.sv > $cells/${flavour}_gate.sv
  done
fi

# Compile
# The simulation is built again only when a source or an option changes.
# Yosys names most nets and cells with a leading underscore, which Verilator
# leaves out of the dump unless told, and read_vcd would then find activity
# on fewer than half the pins.
sources=($cells/*_cells.v $cells/*_gate.sv $cells/physical.v macros/pll800/pll800.v macros/sram/fakeregfile_128x64.v
  macros/sram/fakeram7_256x32.v "$partition_netlist" "$top_netlist" model/hiiumaa_model.sv tb/hiiumaa_tb.sv
  tests/targets/power_bench.sv)
compile_options=(--binary --timing --trace --trace-underscore -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
  --x-assign unique --x-initial unique --top-module power_bench)
(sha256sum "${sources[@]}" | awk '{ print $1 }'; echo "${compile_options[*]}") | sha256sum > $out/sources.sha.new
if ! cmp -s $out/sources.sha.new $out/sources.sha || [ ! -x $out/obj/power_sim ]; then
  rm -rf $out/obj $out/sources.sha
  started=$SECONDS
  if ! verilator "${compile_options[@]}" --Mdir $out/obj -o power_sim "${sources[@]}" > $out/compile.log 2>&1; then
    grep -E '%Error' $out/compile.log | head -10
    fail "compile error (log $out/compile.log)"
  fi
  mv $out/sources.sha.new $out/sources.sha
  echo "$check: compiled in $((SECONDS - started)) s"
fi
rm -f $out/sources.sha.new

# Workload run
# Registers and memories start at all ones. From zeros the netlist raises
# chk_valid and cpl_valid before the core is ready (the scan flops have only
# QN), and some random starts trip the free-list fault after reset.
run_options=(+test=workload +period_ns=10 +verilator+rand+reset+1)
$out/obj/power_sim "${run_options[@]}" > $out/workload.log 2>&1
grep -q '^BENCH PASS' $out/workload.log && ! grep -q 'BENCH FAIL' $out/workload.log ||
  fail "the workload run does not pass on the netlist (log $out/workload.log)"
figure() {
  local value
  value=$(awk -v name=$1 '$1 == "FIGURE" && $2 == name { print $3 }' $out/workload.log | tail -1)
  [ -n "$value" ] || fail "the workload run printed no FIGURE $1"
  echo $value
}
idle_from=$(figure idle_start_ns)
idle_to=$(figure idle_end_ns)
load_from=$(figure load_start_ns)
load_to=$(figure load_end_ns)

# Broken input
# The idle window is dumped from the full-load window, as if the bench had
# never gone idle. The ratio is then 100%, and the check must fail on it.
# Tying the clock gates on instead would load every gated register on
# every edge and stop the workload itself.
if [ $variant = broken ]; then
  idle_from=$load_from
  idle_to=$load_to
fi
echo "$check: idle window $idle_from to $idle_to ns, load window $load_from to $load_to ns"

# Window dumps
pids=()
for window in idle load; do
  from=$([ $window = idle ] && echo $idle_from || echo $load_from)
  to=$([ $window = idle ] && echo $idle_to || echo $load_to)
  $out/obj/power_sim "${run_options[@]}" +dump_file=$out/$window.vcd +dump_from_ns=$from +dump_to_ns=$to \
    > $out/dump_$window.log 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait $pid
done
for window in idle load; do
  grep -q '^DUMP END' $out/dump_$window.log && [ -s $out/$window.vcd ] ||
    fail "no $window dump (log $out/dump_$window.log)"
done

# Real variables
# read_vcd has no case for a real value and takes an identifier that begins
# with '#' for a time stamp, so it stops on the bench's real variables. We
# drop them from the dumps, since no cell pin carries one.
for window in idle load; do
  sed -i -E '/^\s*\$var real /d; /^r/d' $out/$window.vcd || fail "cannot edit the $window dump"
done

# Power
# Each window's session reads the flat layout and its dump and sums the
# groups in about 2 minutes, so one that runs past the timeout is stopped
# and fails.
session_timeout=${SESSION_TIMEOUT:-1200}
pids=()
for window in idle load; do
  CHECK=$check CORNER=tt WINDOW=$window VCD_FILE=$out/$window.vcd TOP_NETLIST=$top_netlist \
  PARTITION_NETLIST=$partition_netlist TOP_SPEF=$top_spef PARTITION_SPEF=$partition_spef SDC_FILE=$sdc \
  MACRO_LIBS="$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib macros/pll800/pll800_tt.lib" \
    timeout $session_timeout sta -no_init -no_splash -exit tests/targets/window_power.tcl > $out/power_$window.log 2>&1 &
  pids+=($!)
done
statuses=()
for pid in "${pids[@]}"; do
  wait $pid
  statuses+=($?)
done

# Figures of both windows
# A window whose session failed, timed out or printed no number fails the
# check here, before any ratio is formed.
declare -A standard_cells
index=0
for window in idle load; do
  log=$out/power_$window.log
  status=${statuses[$index]}
  index=$((index + 1))
  if [ $status -eq 124 ]; then
    last=$(grep "^$check: " $log | tail -1)
    fail "sta did not finish the $window window within $session_timeout s (last step: ${last:-none}, log $log)"
  fi
  grep "^FAIL" $log && exit 1
  line=$(grep "^WINDOW $window " $log)
  [ -n "$line" ] || fail "no power figure for the $window window (log $log)"
  [ $status -eq 0 ] || fail "sta exited with $status in the $window window (log $log)"
  echo "$line"
  value=$(awk '{ print $4 }' <<< "$line")
  [[ $value =~ ^[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$ ]] || fail "the $window window's standard-cell power '$value' is not a number (log $log)"
  standard_cells[$window]=$value
done

# Report by level and group
# Every window must give every group, or the report would hide a gap.
report=$out/power_report.txt
{
  echo "Standard-cell power at TT by level and group, mW"
  echo "top netlist        $top_netlist"
  echo "partition netlist  $partition_netlist"
  echo "idle window        $idle_from to $idle_to ns"
  echo "full-load window   $load_from to $load_to ns"
  echo
  cat $out/power_idle.log $out/power_load.log | awk '
    $1 == "GROUP" && NF == 5 && $5 ~ /^[0-9]+(\.[0-9]+)?$/ { value[$3, $4, $2] = $5; seen[$3, $4, $2] = 1 }
    END {
      split("hiiumaa spray_core", levels, " ")
      split("clock_ungated clock_gated registers combinational leakage", groups, " ")
      split("memories pll", macros, " ")
      label["clock_ungated"] = "clock tree ahead of the gates"
      label["clock_gated"] = "gated clock tree"
      label["registers"] = "registers"
      label["combinational"] = "combinational"
      label["leakage"] = "leakage"
      label["memories"] = "memories"
      label["pll"] = "PLL"
      printf "%-11s %-30s %9s %11s\n", "level", "group", "idle", "full load"
      for (l = 1; l <= 2; l++) {
        for (g = 1; g <= 5; g++) {
          for (w = 1; w <= 2; w++) {
            window = w == 1 ? "idle" : "load"
            if (!((levels[l], groups[g], window) in seen)) {
              printf "FAIL idle-power: no %s %s figure for the %s window\n", levels[l], groups[g], window
              exit 1
            }
            cells[levels[l], window] += value[levels[l], groups[g], window]
            all[window] += value[levels[l], groups[g], window]
          }
          printf "%-11s %-30s %9.3f %11.3f\n", levels[l], label[groups[g]],
            value[levels[l], groups[g], "idle"], value[levels[l], groups[g], "load"]
        }
        printf "%-11s %-30s %9.3f %11.3f\n", levels[l], "standard cells", cells[levels[l], "idle"], cells[levels[l], "load"]
      }
      printf "%-11s %-30s %9.3f %11.3f\n", "both", "standard cells", all["idle"], all["load"]
      for (l = 1; l <= 2; l++) {
        for (m = 1; m <= 2; m++) {
          for (w = 1; w <= 2; w++) {
            window = w == 1 ? "idle" : "load"
            if (!((levels[l], macros[m], window) in seen)) {
              printf "FAIL idle-power: no %s %s figure for the %s window\n", levels[l], macros[m], window
              exit 1
            }
          }
          if (macros[m] == "pll" && levels[l] != "hiiumaa")
            continue
          printf "%-11s %-30s %9.3f %11.3f\n", levels[l], label[macros[m]],
            value[levels[l], macros[m], "idle"], value[levels[l], macros[m], "load"]
        }
      }
    }'
} > $report
grep '^FAIL' $report && exit 1
cat $report

echo >> $report
awk -v idle=${standard_cells[idle]} -v load=${standard_cells[load]} -v limit=$limit_pct -v variant=$variant '
  BEGIN {
    if (load <= 0) {
      print "FAIL idle-power: full-load standard-cell power is zero"
      exit 1
    }
    ratio = 100 * idle / load
    verdict = ratio <= limit ? "PASS" : "FAIL"
    printf "%s idle-power%s: idle %.3f mW is %.1f%% of full load %.3f mW (standard cells, TT, netlist activity), limit %s%%\n",
      verdict, variant == "broken" ? " (idle window under load)" : "", idle, ratio, load, limit
    exit verdict == "PASS" ? 0 : 1
  }' | tee -a $report
