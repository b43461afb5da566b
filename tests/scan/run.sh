#!/usr/bin/env bash
# Scan shift and capture simulation of a level's final netlist under Verilator
set -euo pipefail

usage() {
  echo "usage: $0 spray_core|hiiumaa [--broken]" >&2
  exit 2
}

cd "$(dirname "$0")/../.."
[ $# -ge 1 ] || usage
level=$1
shift
mode=pass
while [ $# -gt 0 ]; do
  case $1 in
    --broken) mode=broken ;;
    *) usage ;;
  esac
  shift
done
case $level in
  spray_core|hiiumaa) ;;
  *) usage ;;
esac

fail() {
  echo "scan $level: FAIL, $*" >&2
  exit 1
}

# Tools
for tool in verilator yosys perl openroad; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Inputs
root=${BUILD:-build}
build=$root/scan/$level
mkdir -p $build
netlists=($root/$level/final.v)
levels=($level)
if [ $level = hiiumaa ]; then
  netlists+=($root/spray_core/final.v)
  levels+=(spray_core)
fi
for index in "${!levels[@]}"; do
  for file in ${netlists[$index]} $root/${levels[$index]}/scan_chains.txt; do
    [ -s "$file" ] || fail "$file is missing (make final-${levels[$index]})"
  done
done

# Chains of the final netlists
# Each netlist is linked and its chains traced from the ports. The trace
# must give the stitch stage's list, in order.
trace() {
  local part=$1 netlist=$2 name=$3
  PROJECT_DIR=$PWD LEVEL=$part BUILD_DIR=$PWD/$root/$part CORNERS=tt NETLIST=$netlist \
  CHAIN_FILE=$build/${name}_chains.txt INVERTER_FILE=$build/${name}_inverters.txt \
  STITCH_CHAIN_FILE=$root/$part/scan_chains.txt \
    openroad -no_init -exit -threads 1 tests/scan/final_chains.tcl > $build/${name}_trace.log 2>&1
}
chain_files=()
inverter_files=()
for index in "${!levels[@]}"; do
  part=${levels[$index]}
  if ! trace $part ${netlists[$index]} $part; then
    grep -E '^(FAULT|DIFFERENCE|FAIL)' $build/${part}_trace.log | head -20 >&2 || true
    fail "the chains of ${netlists[$index]} do not trace to the stitched list (log $build/${part}_trace.log)"
  fi
  grep -E '^PASS' $build/${part}_trace.log | sed "s/^/scan $level: $part /"
  chain_files+=($build/${part}_chains.txt)
  inverter_files+=($build/${part}_inverters.txt)
done

# Chain lengths
# A chain's length counts its own rows, and a row naming the partition
# instance counts the partition's segment of the same chain.
lengths=($(awk '
  FNR == 1 { file++ }
  /^#/ { next }
  file == 2 { partition[$1]++; next }
  $3 == "u_spray" { through[$1] = 1; next }
  { own[$1]++ }
  END {
    for (i = 0; i < 8; i++)
      printf "%d ", own[i] + (through[i] ? partition[i] : 0)
  }' "${chain_files[@]}"))
[ ${#lengths[@]} -eq 8 ] || fail "the traced chains are not eight"
inverters=($(awk '{ count[$1] += $2 } END { for (i = 0; i < 8; i++) printf "%d ", count[i] }' "${inverter_files[@]}"))
plusargs=()
for i in "${!lengths[@]}"; do
  [ "${lengths[$i]}" -gt 0 ] || fail "chain $i is empty"
  plusargs+=(+length$i=${lengths[$i]} +inverted$i=$(((lengths[i] + inverters[i]) % 2)))
done
echo "scan $level: chain lengths ${lengths[*]}, inverters ${inverters[*]}"

# Broken copy
# Chain 3 of the final netlist is cut short by one flop: the SI of its 101st
# flop is moved from what the 100th flop's QN drives to the 99th flop's QN.
# The trace must then find chain 3 forked, and the bench, given the lengths
# of the netlist as built, must report chain 3 one flop short with the
# opposite polarity.
if [ $mode = broken ]; then
  broken_chain=3
  names=($(awk -v chain=$broken_chain '$1 == chain && $2 >= 98 && $2 <= 100 { gsub(/\\/, "", $3); print $3 }' \
    $build/${level}_chains.txt))
  [ ${#names[@]} -eq 3 ] || fail "chain $broken_chain is too short to break"
  BEFORE=${names[0]} TARGET=${names[2]} perl -0777 -ne '
    sub pin {
      my ($name, $pin) = @_;
      my $id = $name =~ /^[A-Za-z_]\w*$/ ? "\Q$name\E" : "\\\\\Q$name\E";
      /\n\s*\w+\s+$id\s+\(([^;]*)\);/ or die "no instance $name\n";
      my $connections = $1;
      $connections =~ /\.$pin\(([^()]*)\)/ or die "no pin $pin on $name\n";
      return ($1, $connections);
    }
    my ($net) = pin($ENV{BEFORE}, "QN");
    my ($old, $connections) = pin($ENV{TARGET}, "SI");
    (my $rewired = $connections) =~ s/\.SI\(\Q$old\E\)/.SI($net)/;
    s/\Q$connections\E/$rewired/;
    print STDERR "scan: SI of $ENV{TARGET} moved from $old to $net\n";
    print;
  ' ${netlists[0]} > $build/broken.v
  netlists[0]=$build/broken.v
  if trace $level $build/broken.v broken; then
    fail "the trace of the broken copy passed"
  fi
  grep '^FAULT' $build/broken_trace.log
  faults=$(grep -c '^FAULT chain' $build/broken_trace.log || true)
  grep -q "^FAULT chain $broken_chain: forks after " $build/broken_trace.log && [ "$faults" -eq 1 ] ||
    fail "the trace of the broken copy did not find chain $broken_chain forked alone (log $build/broken_trace.log)"
  echo "scan $level: the trace of the broken copy finds chain $broken_chain forked after ${names[0]}"
fi

# Cell models
# The cell models are made from the Liberty functions by yosys. That leaves
# out the clock gates, whose model is the team's own, and the tap and filler
# cells, which have no function. The LVT and SLVT cells have the same
# functions as the RVT ones, so their models are the RVT ones under the
# other names.
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
cells=$build/cells_$mode
rm -rf $cells
mkdir -p $cells
read_libraries=()
for kind in AO OA SIMPLE INVBUF SEQ; do
  file=$(ls $libraries/asap7sc7p5t_${kind}_RVT_TT_nldm_*.lib* 2> /dev/null | head -1)
  [ -n "$file" ] || fail "no $kind library in $libraries"
  case $file in
    *.gz) zcat $file > $cells/$kind.lib ;;
    *) cp $file $cells/$kind.lib ;;
  esac
  read_libraries+=("read_liberty -ignore_miss_func $cells/$kind.lib;")
done
yosys -q -p "${read_libraries[*]} write_verilog -noattr $cells/R_cells.v" > $cells/yosys.log 2>&1 ||
  fail "yosys could not read the cell libraries (log $cells/yosys.log)"
rm $cells/*.lib
for cell in TAPCELL FILLER FILLERxp5; do
  printf 'module %s_ASAP7_75t_R;\nendmodule\n' $cell >> $cells/R_cells.v
done
cp macros/cells/ICGx1_ASAP7_75t_R.sv $cells/R_gate.sv
for flavour in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $cells/R_cells.v > $cells/${flavour}_cells.v
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $cells/R_gate.sv > $cells/${flavour}_gate.sv
done
defines=()
if [ $level = hiiumaa ]; then
  defines+=(-DTOP)
fi

# Compile
# Every register starts at a random value, since the two-state simulation
# has no unknowns.
start=$SECONDS
sources=($cells/*_cells.v $cells/*_gate.sv macros/pll800/pll800.v macros/sram/*.v "${netlists[@]}"
  tests/scan/scan_tb.sv)
rm -rf $build/obj_$mode
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-assign unique \
     --x-initial unique --top-module scan_tb --Mdir $build/obj_$mode -o scan_sim "${defines[@]}" "${sources[@]}" \
     > $build/compile_$mode.log 2>&1; then
  grep -E '%Error' $build/compile_$mode.log | head -20 >&2 || true
  fail "compile error (full log $build/compile_$mode.log)"
fi
compiled=$SECONDS

# Simulate
log=$build/scan_$mode.log
status=0
$build/obj_$mode/scan_sim "${plusargs[@]}" +verilator+rand+reset+2 +verilator+seed+1 > $log 2>&1 || status=$?
grep -E '^(PASS|FAIL|capture)' $log || true
echo "scan $level: compile $((compiled - start)) s, simulation $((SECONDS - compiled)) s, log $log"

# Verdict
if [ $mode = pass ]; then
  if [ $status -eq 0 ] && grep -q '^PASS: ' $log && ! grep -q '^FAIL' $log; then
    echo "scan $level: PASS"
    exit 0
  fi
  fail "see $log"
fi
expected="^FAIL chain $broken_chain: ${lengths[$broken_chain]} flops expected, .* the pattern arrives after $((lengths[broken_chain] - 1)) cycles"
others=$(grep -c '^FAIL chain' $log || true)
if grep -qE "$expected" $log && [ "$others" -eq 1 ]; then
  echo "scan $level: the broken copy fails on chain $broken_chain as expected"
  exit 0
fi
fail "the broken copy was not caught as chain $broken_chain one flop short"
