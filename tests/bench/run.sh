#!/usr/bin/env bash
# Register port bench in Verilator, on the RTL or on a register block whose core-restart edge is a level
set -euo pipefail

cd "$(dirname "$0")/../.."
build=build/bench
mode=pass
case ${1:-} in
  "") ;;
  --expect-fail-on-restart-level) mode=fail ;;
  *) echo "usage: $0 [--expect-fail-on-restart-level]" >&2; exit 2 ;;
esac

if ! command -v verilator > /dev/null; then
  echo "reg_port_tb: FAIL, verilator not found" >&2
  exit 1
fi

# Files and runs
# The design's files, the macros' models and the bench's runs come from the sign-off
# configuration, so this is the build that the mutant check makes.
mapfile -t config < <(python3 - <<'EOF'
import json, tomllib
design = json.load(open("designs/hiiumaa.json"))
config = tomllib.load(open("signoff/hiiumaa.toml", "rb"))
benches = [bench for bench in config["extra_bench"] if bench["top"] == "reg_port_tb"]
if len(benches) != 1:
    raise SystemExit("reg_port_tb is not listed once under [[extra_bench]]")
models = [model for macro in config["macro"] for model in macro.get("model", [])]
print(" ".join(design["files"]))
print(" ".join(models + benches[0]["files"]))
print(str(design["clocks"][0]["period_ns"]))
for plusargs in benches[0]["plusargs"]:
    print(plusargs)
EOF
)
if [ ${#config[@]} -lt 4 ]; then
  echo "reg_port_tb: FAIL, no runs read from signoff/hiiumaa.toml" >&2
  exit 1
fi
read -ra rtl <<< "${config[0]}"
read -ra others <<< "${config[1]}"
period=${config[2]}
runs=("${config[@]:3}")

# Broken register block
# core_running_last held low makes every cycle of a running core look like a restart, so the
# configuration is sent again every three cycles.
work=$build/$mode
rm -rf $work
mkdir -p $work
if [ $mode = fail ]; then
  mkdir -p $work/rtl
  cp rtl/*.sv $work/rtl/
  perl -0777 -i -pe '$count = s/if \(!pll_rst_n\)(\s+core_running_last <= )/if (pll_rst_n)$1/g;
    END { exit($count == 1 ? 0 : 1) }' $work/rtl/reg_block.sv || {
    echo "reg_port_tb: FAIL, the reset of core_running_last was not found once in rtl/reg_block.sv" >&2
    exit 1
  }
  rtl=("${rtl[@]/#rtl\//$work/rtl/}")
fi

# Build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
  --top-module reg_port_tb -Mdir $work/obj -o reg_port_tb \
  "${rtl[@]}" macros/cells/*.v macros/cells/*.sv "${others[@]}" > $work/build.log 2>&1 || {
  echo "reg_port_tb: FAIL, the build stopped (see $work/build.log)" >&2
  exit 1
}

# Runs
# A run passes as in sign-off: it prints BENCH PASS, no BENCH FAIL, and ends without error.
passed=0
failed=0
for index in "${!runs[@]}"; do
  read -ra plusargs <<< "${runs[$index]}"
  log=$work/run_$index.log
  status=0
  $work/obj/reg_port_tb "${plusargs[@]}" +period_ns=$period > $log 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' $log && ! grep -q 'BENCH FAIL' $log; then
    passed=$((passed + 1))
    echo "reg_port_tb ${runs[$index]}: $(grep '^register port:' $log || echo 'no summary line'), BENCH PASS"
  else
    failed=$((failed + 1))
    echo "reg_port_tb ${runs[$index]}: $(grep -m1 'BENCH FAIL' $log || tail -1 $log)"
  fi
done

if [ $mode = pass ] && [ $failed -eq 0 ]; then
  echo "reg_port_tb: PASS, $passed of ${#runs[@]} runs"
elif [ $mode = fail ] && [ $passed -eq 0 ]; then
  echo "reg_port_tb: PASS, every run fails on the broken register block, as it must"
else
  echo "reg_port_tb: FAIL, $passed runs passed and $failed failed in mode $mode" >&2
  exit 1
fi
