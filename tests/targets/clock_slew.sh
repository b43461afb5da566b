#!/usr/bin/env bash
# Clock-tree slew of both levels in each mode and corner, one sta session each

check=clock-slew
source "$(dirname "$0")/common.sh" "$@"

command -v sta > /dev/null || fail "sta not found"
mkdir -p $out
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
sdc_dir=${SDC_DIR:-constraints}

# Inputs and views by level
# The top is linked flat with the partition's netlist and parasitics, as the
# sign-off times it. The abstract is cut from the placed partition and does
# not carry its final clock tree.
declare -A netlist spef macro_libs
netlist[hiiumaa]=${TOP_NETLIST:-build/hiiumaa/final.v}
netlist[spray_core]=${PARTITION_NETLIST:-build/spray_core/final.v}
spef[hiiumaa]=${TOP_SPEF:-build/hiiumaa/final.spef}
spef[spray_core]=${PARTITION_SPEF:-build/spray_core/final.spef}
macro_libs[hiiumaa]="$kit/fakeregfile_128x64.lib $kit/fakeram7_256x32.lib macros/pll800/pll800_%corner%.lib"
macro_libs[spray_core]="$kit/fakeregfile_128x64.lib"

# Limits by corner
# The specification's only clock slew limit is the clock-pin slew at TT.
declare -A limit
limit[ss]=${CLOCK_SLEW_LIMIT_SS_PS:-}
limit[tt]=${CLOCK_SLEW_LIMIT_TT_PS:-60}
limit[ff]=${CLOCK_SLEW_LIMIT_FF_PS:-}

levels=(${CLOCK_SLEW_LEVELS:-spray_core hiiumaa})
modes=(func shift)
corners=(ss tt ff)

# A session takes about a minute, so one that runs past the timeout is
# stopped and fails.
session_timeout=${SESSION_TIMEOUT:-1200}

# Broken copy
# Every clock-tree buffer of the partition is swapped for the weakest hold
# buffer, HB1xp67, which has the same pins. Its TT session must then fail.
if [ $variant = broken ]; then
  [ -s "${netlist[spray_core]}" ] || fail "cannot read ${netlist[spray_core]}"
  perl -pe 's/^(\s*)BUFx\w+_ASAP7_75t_(R|L|SL)(\s+clkbuf_\S+\s*\()/${1}HB1xp67_ASAP7_75t_R${3}/' \
    "${netlist[spray_core]}" > $out/spray_core.v
  swapped=$(grep -c '^\s*HB1xp67_ASAP7_75t_R clkbuf_' $out/spray_core.v || true)
  [ "$swapped" -gt 0 ] || fail "no clock-tree buffer found to swap in ${netlist[spray_core]}"
  echo "$check: $swapped clock-tree buffers of the partition swapped for HB1xp67"
  netlist[spray_core]=$out/spray_core.v
  levels=(spray_core)
  modes=(func)
  corners=(tt)
fi

failures=0
sessions=0
for level in "${levels[@]}"; do
  for mode in "${modes[@]}"; do
    sdc=$sdc_dir/$level.sdc
    [ $mode = shift ] && sdc=$sdc_dir/${level}_shift.sdc
    for corner in "${corners[@]}"; do
      log=$out/${level}_${mode}_$corner.log
      CORNER=$corner LEVEL=$level MODE=$mode LIMIT_PS=${limit[$corner]} NETLIST=${netlist[$level]} \
      SPEF=${spef[$level]} SDC_FILE=$sdc MACRO_LIBS="${macro_libs[$level]}" \
      TOP_NETLIST=${netlist[hiiumaa]} PARTITION_NETLIST=${netlist[spray_core]} \
      TOP_SPEF=${spef[hiiumaa]} PARTITION_SPEF=${spef[spray_core]} \
        timeout $session_timeout sta -no_init -no_splash -threads 4 -exit tests/targets/clock_slew.tcl > $log 2>&1
      status=$?
      sessions=$((sessions + 1))
      line=$(grep -E "^(PASS|FAIL|REPORT) $check" $log | tail -1)
      if [ $status -eq 124 ]; then
        last=$(grep "^$check: " $log | tail -1)
        line="FAIL $check $level $mode $corner: sta did not finish within $session_timeout s (last step: ${last:-none}, log $log)"
      elif [ -z "$line" ]; then
        line="FAIL $check $level $mode $corner: no verdict from sta (log $log)"
      elif [ $status -ne 0 ] && [[ $line != FAIL* ]]; then
        line="FAIL $check $level $mode $corner: sta exited with $status (log $log)"
      fi
      echo "$line"
      [[ $line == FAIL* ]] && failures=$((failures + 1))
    done
  done
done

if [ $failures -gt 0 ]; then
  echo "FAIL $check: $failures of $sessions sessions failed"
  exit 1
fi
echo "PASS $check: $sessions sessions, none over its limit"
