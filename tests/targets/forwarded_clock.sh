#!/usr/bin/env bash
# Phase of the forwarded core clocks against their port registers at SS and FF, one sta session each

check=forwarded-clock
source "$(dirname "$0")/common.sh" "$@"

command -v sta > /dev/null || fail "sta not found"
mkdir -p $out
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
sdc_dir=${SDC_DIR:-constraints}
top_netlist=${TOP_NETLIST:-build/hiiumaa/final.v}
window_pct=${FORWARDED_CLOCK_WINDOW_PCT:-5}
corners=(ss ff)
session_timeout=${SESSION_TIMEOUT:-1200}

# Broken copy
# Both forwarded clock buffers of the top are fed from the PLL output, ahead
# of the tree, as if the copies were taken at the clock root. Each copy then
# leaves hundreds of ps ahead of its port registers, so the SS offsets must be
# negative and fail.
if [ $variant = broken ]; then
  [ -s "$top_netlist" ] || fail "cannot read $top_netlist"
  perl -0777 -ne '
    /\bpll800\s+\S+\s*\(.*?\.clk_out\(([^()]*)\)/s or die "no pll800 clk_out net\n";
    $root = $1;
    $count = s/(\.A\()[^()]*(\),\s*\.Y\(core_clk_(?:north|east)\)\))/$1$root$2/g;
    $count == 2 or die "found $count forwarded clock buffers, expected 2\n";
    print;
  ' "$top_netlist" > $out/hiiumaa.v || fail "cannot rewire the forwarded clock buffers in $top_netlist"
  echo "$check: core_clk_north and core_clk_east buffers moved to the PLL output"
  top_netlist=$out/hiiumaa.v
  corners=(ss)
fi

failures=0
rows=()
for corner in "${corners[@]}"; do
  log=$out/func_$corner.log
  CHECK=$check CORNER=$corner WINDOW_PCT=$window_pct TOP_NETLIST=$top_netlist \
  PARTITION_NETLIST=${PARTITION_NETLIST:-build/spray_core/final.v} \
  TOP_SPEF=${TOP_SPEF:-build/hiiumaa/final.spef} PARTITION_SPEF=${PARTITION_SPEF:-build/spray_core/final.spef} \
  SDC_FILE=$sdc_dir/hiiumaa.sdc MACRO_LIBS="$kit/fakeregfile_128x64.lib $kit/fakeram7_256x32.lib macros/pll800/pll800_%corner%.lib" \
    timeout $session_timeout sta -no_init -no_splash -threads 4 -exit tests/targets/forwarded_clock.tcl > $log 2>&1
  status=$?
  lines=$(grep -E "^(PASS|FAIL) $check" $log)
  verdicts=$(grep -cE "^(PASS|FAIL) $check $corner core_clk_" $log)
  if [ $status -eq 124 ]; then
    last=$(grep "^$check: " $log | tail -1)
    lines="FAIL $check $corner: sta did not finish within $session_timeout s (last step: ${last:-none}, log $log)"
  elif [ -z "$lines" ]; then
    lines="FAIL $check $corner: no verdict from sta (log $log)"
  elif [ $status -ne 0 ] && ! grep -q "^FAIL" <<< "$lines"; then
    lines="FAIL $check $corner: sta exited with $status (log $log)"
  elif [ $verdicts -ne 2 ] && ! grep -q "^FAIL" <<< "$lines"; then
    lines="FAIL $check $corner: $verdicts verdicts for 2 forwarded clocks (log $log)"
  fi
  echo "$lines"
  failures=$((failures + $(grep -c "^FAIL" <<< "$lines")))
  while read -r row; do
    rows+=("$row")
  done < <(grep -E "^core_clk_\w+ +$corner " $log)
done

# Table
# Times are core_clk rise arrivals in ps, each midway between early and late.
printf "%-15s %-6s %8s %6s %6s %6s %8s %8s %8s %8s\n" copy corner port regs top part mean min max offset
for row in "${rows[@]}"; do
  echo "$row"
done

if [ $failures -gt 0 ]; then
  echo "FAIL $check: $failures forwarded clock verdicts outside the +-$window_pct% window or without a result"
  exit 1
fi
echo "PASS $check: both forwarded clocks within +-$window_pct% of the period of their port registers' mean at SS and FF"
