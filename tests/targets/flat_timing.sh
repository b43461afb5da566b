#!/usr/bin/env bash
# Flat timing of both levels in each mode at SS and FF, one sta session each

check=flat-timing
source "$(dirname "$0")/common.sh" "$@"

command -v sta > /dev/null || fail "sta not found"
mkdir -p $out
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
sdc_dir=${SDC_DIR:-constraints}
top_netlist=${TOP_NETLIST:-build/hiiumaa/final.v}
partition_netlist=${PARTITION_NETLIST:-build/spray_core/final.v}
modes=(func shift)
corners=(ss ff)

# A session reads, links and times the flat layout in about a minute, so one
# that runs past the timeout is stopped and fails.
session_timeout=${SESSION_TIMEOUT:-1200}

# Broken copy
# Every LVT and SLVT cell of the partition is swapped for its RVT twin, which
# is slower at the same footprint. Setup at SS in the functional mode must
# then fail.
if [ $variant = broken ]; then
  [ -s "$partition_netlist" ] || fail "cannot read $partition_netlist"
  perl -pe 's/^(\s*(?!FILLER|DECAP|TAPCELL)\w+)_ASAP7_75t_(L|SL)(\s)/${1}_ASAP7_75t_R${3}/' \
    "$partition_netlist" > $out/spray_core.v
  echo "$check: $(grep -cE '^\s*\w+_ASAP7_75t_(L|SL)\s' "$partition_netlist") partition cells swapped to RVT"
  partition_netlist=$out/spray_core.v
  modes=(func)
  corners=(ss)
fi

failures=0
sessions=0
for mode in "${modes[@]}"; do
  sdc=$sdc_dir/hiiumaa.sdc
  [ $mode = shift ] && sdc=$sdc_dir/hiiumaa_shift.sdc
  for corner in "${corners[@]}"; do
    log=$out/${mode}_$corner.log
    CHECK=$check CORNER=$corner MODE=$mode TOP_NETLIST=$top_netlist PARTITION_NETLIST=$partition_netlist \
    TOP_SPEF=${TOP_SPEF:-build/hiiumaa/final.spef} PARTITION_SPEF=${PARTITION_SPEF:-build/spray_core/final.spef} \
    SDC_FILE=$sdc MACRO_LIBS="$kit/fakeregfile_128x64.lib $kit/fakeram7_256x32.lib macros/pll800/pll800_%corner%.lib" \
      timeout $session_timeout sta -no_init -no_splash -threads 4 -exit tests/targets/flat_timing.tcl > $log 2>&1
    status=$?
    sessions=$((sessions + 1))
    lines=$(grep -E "^(PASS|FAIL) $check" $log)
    if [ $status -eq 124 ]; then
      last=$(grep "^$check: " $log | tail -1)
      lines="FAIL $check $mode $corner: sta did not finish within $session_timeout s (last step: ${last:-none}, log $log)"
    elif [ -z "$lines" ]; then
      lines="FAIL $check $mode $corner: no verdict from sta (log $log)"
    elif [ $status -ne 0 ] && ! grep -q "^FAIL" <<< "$lines"; then
      lines="FAIL $check $mode $corner: sta exited with $status (log $log)"
    fi
    echo "$lines"
    grep -q "^FAIL" <<< "$lines" && failures=$((failures + 1))
  done
done

if [ $failures -gt 0 ]; then
  echo "FAIL $check: $failures of $sessions sessions with negative slack or no result"
  exit 1
fi
echo "PASS $check: $sessions sessions, no negative setup slack at SS or hold slack at SS and FF"
