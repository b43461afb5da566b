#!/usr/bin/env bash
# Read-back of the hand-off views of both levels

check=check-views
source "$(dirname "$0")/../targets/common.sh" "$@"

for tool in openroad sta klayout sha256sum perl; do
  command -v $tool > /dev/null || fail "$tool not found"
done
handoff=${HANDOFF_DIR:-build/handoff}
[ -d "$handoff" ] || fail "no hand-off folder $handoff"

levels=(hiiumaa spray_core)
modes=(func shift)
read_gds=1
openroad_sessions=1
sta_sessions=1
session_timeout=${SESSION_TIMEOUT:-1200}
slack_limit_ps=1

# Hand-off copy with one view replaced, whose checksum the manifest takes
broken_copy() {
  local file=$1
  local source=$2
  broken=$out/handoff
  rm -rf $broken
  mkdir -p $broken
  for view in "$handoff"/*; do
    ln -s "$(realpath "$view")" $broken/
  done
  rm $broken/$file $broken/manifest.tsv
  cp $source $broken/$file
  local sum
  sum=$(sha256sum $broken/$file | cut -d' ' -f1)
  awk -F'\t' -v OFS='\t' -v file=$file -v sum=$sum '$1 == file { $8 = sum } { print }' \
    "$handoff/manifest.tsv" > $broken/manifest.tsv
}

# sta sessions on one SDC, run and judged apart so that two can run at once
run_sta() {
  local name=$1
  local level=$2
  local mode=$3
  local sdc=$4
  env LEVEL=$level STAGE=sdc MODE=$mode SDC_FILE=$sdc HANDOFF_DIR=$handoff OUT=$out PROJECT_DIR=$PROJECT_DIR \
    FLOW_HOME=$FLOW_HOME timeout $session_timeout sta -no_init -no_splash -threads 4 -exit tests/views/check_views.tcl \
    > $out/$name.log 2>&1
  echo $? > $out/$name.status
}

# Worst slack of a top session: corner, kind and start and end points
slack_line() {
  grep -E "^REPORT $check hiiumaa slack $2 $3 $4: -?[0-9]+\.[0-9]+ ps from \S+ to \S+$" $out/$1.log | head -1
}

variant_break=${VIEWS_BREAK:-lef}
[[ $variant_break =~ ^(lef|sdc-name|sdc-delay)$ ]] || fail "unknown VIEWS_BREAK $variant_break, expected lef, sdc-name or sdc-delay"
[ $variant = broken ] && [ $variant_break != lef ] && out=$out-$variant_break
mkdir -p $out
rm -f $out/*.status

# Broken copies
# Each replaces one view of the top and runs only the sessions that read it.
# With lef, the top's LEF loses the pin ll_valid. With sdc-name, the top's
# functional SDC names a partition pin that does not exist. With sdc-delay,
# the port delay on the worst path of the project's SDC moves by 5 ps.
if [ $variant = broken ] && [ $variant_break = sdc-name ]; then
  sdc=$out/hiiumaa.sdc
  sed 's/^\(set_case_analysis 0 \[get_pins {u_spray\/chk_data\)\[121\]}\]$/\1[221]}]/' "$handoff/hiiumaa.sdc" > $sdc
  grep -q 'u_spray/chk_data\[221\]' $sdc || fail "no case analysis on u_spray/chk_data[121] in $handoff/hiiumaa.sdc to rename"
  broken_copy hiiumaa.sdc $sdc
  echo "$check: u_spray/chk_data[121] renamed to u_spray/chk_data[221] in $broken/hiiumaa.sdc"
  handoff=$broken
  levels=(hiiumaa)
  modes=(func)
  read_gds=0
  openroad_sessions=0
elif [ $variant = broken ] && [ $variant_break = sdc-delay ]; then
  run_sta hiiumaa_sdc_func_project hiiumaa func $PROJECT_DIR/constraints/hiiumaa.sdc
  [ "$(cat $out/hiiumaa_sdc_func_project.status)" = 0 ] || fail "the project SDC session failed (log $out/hiiumaa_sdc_func_project.log)"
  moved=
  for corner in ss ff; do
    for kind in setup hold; do
      read -r start end <<< "$(slack_line hiiumaa_sdc_func_project func $corner $kind | sed -E 's/.* from (\S+) to (\S+)$/\1 \2/')"
      side=max
      [ $kind = hold ] && side=min
      for port in $start $end; do
        [ -z "$moved" ] || break
        pattern="^set_(input|output)_delay \S+ -clock \[get_clocks \{\S+\}\] -$side .*\[get_ports \{\Q$port\E\}\]$"
        [ "$(perl -ne "print if /$pattern/" "$handoff/hiiumaa.sdc" | wc -l)" = 1 ] || continue
        perl -pe "s/^(set_\w+_delay )(\S+)/\$1 . sprintf('%.4f', \$2 + 5)/e if /$pattern/" "$handoff/hiiumaa.sdc" > $out/hiiumaa.sdc
        moved="$side delay of $port, on the worst $kind path at $corner,"
      done
    done
  done
  [ -n "$moved" ] || fail "no worst path of the top starts or ends at a port with one delay of its side"
  broken_copy hiiumaa.sdc $out/hiiumaa.sdc
  echo "$check: the $moved moved by 5 ps in $broken/hiiumaa.sdc"
  handoff=$broken
  levels=(hiiumaa)
  modes=(func)
  read_gds=0
  openroad_sessions=0
elif [ $variant = broken ]; then
  grep -q '^  PIN ll_valid$' "$handoff/hiiumaa.lef" || fail "$handoff/hiiumaa.lef has no pin ll_valid to remove"
  mkdir -p $out
  perl -0pe 's/^  PIN ll_valid\n.*?^  END ll_valid\n//ms' "$handoff/hiiumaa.lef" > $out/hiiumaa.lef
  grep -q 'PIN ll_valid' $out/hiiumaa.lef && fail "pin ll_valid is still in the broken LEF"
  broken_copy hiiumaa.lef $out/hiiumaa.lef
  echo "$check: pin ll_valid removed from the top's LEF in $broken"
  handoff=$broken
  levels=(hiiumaa)
  modes=(func)
  read_gds=0
  sta_sessions=0
fi

failures=0
verdict() {
  echo "$1"
  [[ $1 == FAIL* ]] && failures=$((failures + 1))
  return 0
}

# Manifest
# Every view of both levels is listed once, with its level, corner, mode,
# run, commit and checksum.
manifest=$handoff/manifest.tsv
manifest_failures=$failures
declare -A expected listed
for level in hiiumaa spray_core; do
  expected[$level.gds]="$level gds - -"
  expected[$level.lef]="$level lef - -"
  for corner in ss tt ff; do
    expected[${level}_$corner.lib]="$level liberty $corner func"
  done
  expected[$level.v]="$level verilog - -"
  expected[$level.spef]="$level spef - -"
  expected[$level.sdc]="$level sdc - func"
  expected[${level}_shift.sdc]="$level sdc - shift"
done
if [ ! -r $manifest ]; then
  verdict "FAIL $check manifest: cannot read $manifest"
else
  header=$(head -1 $manifest)
  [ "$header" = "$(printf 'file\tlevel\tview\tcorner\tmode\trun\tcommit\tsha256')" ] ||
    verdict "FAIL $check manifest: unexpected header: $header"
  while IFS=$'\t' read -r file level view corner mode run commit sum extra; do
    if [ -z "$sum" ] || [ -n "$extra" ]; then
      verdict "FAIL $check manifest: unparsed line for ${file:-an empty name}"
      continue
    fi
    if [ -z "${expected[$file]:-}" ]; then
      verdict "FAIL $check manifest: $file is not a hand-off view"
      continue
    fi
    [ -n "${listed[$file]:-}" ] && verdict "FAIL $check manifest: $file is listed twice"
    listed[$file]=1
    if [ -n "${listed_run:-}" ] && [ "$run $commit" != "$listed_run $listed_commit" ]; then
      verdict "FAIL $check manifest: $file is of run $run ($commit), the others of $listed_run ($listed_commit)"
    fi
    listed_run=$run
    listed_commit=$commit
    [ "$level $view $corner $mode" = "${expected[$file]}" ] ||
      verdict "FAIL $check manifest: $file is given as $level $view $corner $mode, not ${expected[$file]}"
    [[ $commit =~ ^[0-9a-f]{40}$ ]] || verdict "FAIL $check manifest: $file has no commit ($commit)"
    [ -n "$run" ] && [ "$run" != "-" ] || verdict "FAIL $check manifest: $file has no run"
    if [ ! -r "$handoff/$file" ]; then
      verdict "FAIL $check manifest: cannot read $handoff/$file"
    elif [ "$(sha256sum "$handoff/$file" | cut -d' ' -f1)" != "$sum" ]; then
      verdict "FAIL $check manifest: the checksum of $file differs from the manifest"
    fi
  done < <(tail -n +2 $manifest)
  for file in "${!expected[@]}"; do
    [ -n "${listed[$file]:-}" ] || verdict "FAIL $check manifest: $file is not listed"
  done
  if [ $failures -eq $manifest_failures ]; then
    verdict "PASS $check manifest: ${#listed[@]} views of run $listed_run (commit ${listed_commit:0:12}), every checksum matches"
  fi
fi

# GDS
# One top cell of the level's name and of its LEF's size, and at the top the
# partition's layout, merged in at the partition's size.
lef_size() {
  sed -n 's/^  SIZE \([0-9.]*\) BY \([0-9.]*\) ;$/0.000 0.000 \1 \2/p' "$1" | head -1 |
    awk '{ printf "%.3f %.3f %.3f %.3f", $1, $2, $3, $4 }'
}
if [ $read_gds = 1 ]; then
  for level in "${levels[@]}"; do
    gds=$handoff/$level.gds
    cells=$level
    [ $level = hiiumaa ] && cells="hiiumaa spray_core"
    if ! klayout -b -rd gds="$gds" -rd cells="$cells" -r tests/views/gds_cells.py > $out/${level}_gds.log 2>&1; then
      verdict "FAIL $check $level gds: klayout cannot read $gds (log $out/${level}_gds.log)"
      continue
    fi
    gds_failures=$failures
    tops=$(awk '$1 == "top" { print $2 }' $out/${level}_gds.log | xargs)
    [ "$tops" = "$level" ] || verdict "FAIL $check $level gds: top cells '$tops', not $level"
    for cell in $cells; do
      size=$(lef_size $handoff/$cell.lef)
      extent=$(awk -v cell=$cell '$1 == "cell" && $2 == cell { $1 = ""; $2 = ""; print }' $out/${level}_gds.log | xargs)
      [ -n "$size" ] || verdict "FAIL $check $level gds: no SIZE in $handoff/$cell.lef"
      [ "$extent" = "$size" ] || verdict "FAIL $check $level gds: $cell spans '$extent' um, its LEF '$size'"
    done
    if [ $failures -eq $gds_failures ]; then
      verdict "PASS $check $level gds: top cell $level, $cells as large as their LEF"
    fi
  done
fi

# OpenROAD sessions
# The netlist sessions come first, since the views session holds the LEF
# pins to the ports of the linked netlist. Every part that a session must
# judge needs a verdict of its own.
sessions=0
session() {
  local name=$1
  local level=$2
  local parts=$3
  shift 3
  local log=$out/$name.log
  env "$@" HANDOFF_DIR=$handoff OUT=$out PROJECT_DIR=$PROJECT_DIR FLOW_HOME=$FLOW_HOME \
    timeout $session_timeout openroad -no_init -exit -threads 4 tests/views/check_views.tcl > $log 2>&1
  local status=$?
  sessions=$((sessions + 1))
  local verdicts
  verdicts=$(grep -E "^(PASS|FAIL|REPORT) $check" $log)
  if [ -n "$verdicts" ]; then
    while IFS= read -r line; do
      verdict "$line"
    done <<< "$verdicts"
  fi
  if [ $status -eq 124 ]; then
    verdict "FAIL $check $name: openroad did not finish within $session_timeout s (log $log)"
  elif ! grep -qE "^(PASS|FAIL) $check" <<< "$verdicts"; then
    verdict "FAIL $check $name: no verdict from openroad (log $log)"
  elif [ $status -ne 0 ] && ! grep -q "^FAIL" <<< "$verdicts"; then
    verdict "FAIL $check $name: openroad exited with $status (log $log)"
  fi
  local part
  IFS=, read -ra parts <<< "$parts"
  for part in "${parts[@]}"; do
    grep -qE "^(PASS|FAIL) $check $level $part( [a-z]+)?:" <<< "$verdicts" ||
      verdict "FAIL $check $name: no verdict on $part (log $log)"
  done
}

if [ $openroad_sessions = 1 ]; then
  for level in "${levels[@]}"; do
    rm -f $out/${level}_ports.txt
    for mode in "${modes[@]}"; do
      session ${level}_netlist_$mode $level "link $mode,spef $mode,sdc $mode" LEVEL=$level STAGE=netlist MODE=$mode
    done
    parts=lef,liberty
    [ $level = hiiumaa ] && parts=lef,interface,liberty
    session ${level}_views $level $parts LEVEL=$level STAGE=views
  done
fi

# sta sessions
# Each hand-off SDC is read alone in sta with the hand-off netlist, SPEF and
# Liberty. At the top, the worst setup and hold slacks at SS and FF must lie
# within $slack_limit_ps ps of those that the project's SDC gives, which
# finds its reference pins in the same way.
judge_sta() {
  local name=$1
  local level=$2
  local part=$3
  local log=$out/$name.log
  local status
  status=$(cat $out/$name.status 2>/dev/null || echo none)
  sessions=$((sessions + 1))
  local verdicts
  verdicts=$(grep -E "^(PASS|FAIL|REPORT) $check" $log 2>/dev/null)
  if [ -n "$verdicts" ]; then
    while IFS= read -r line; do
      verdict "$line"
    done <<< "$verdicts"
  fi
  if [ "$status" = 124 ]; then
    verdict "FAIL $check $name: sta did not finish within $session_timeout s (log $log)"
  elif ! grep -qE "^(PASS|FAIL) $check $level $part:" <<< "$verdicts"; then
    verdict "FAIL $check $name: no verdict on $part (log $log)"
  elif [ "$status" != 0 ] && ! grep -q "^FAIL" <<< "$verdicts"; then
    verdict "FAIL $check $name: sta exited with $status (log $log)"
  fi
}

compare_slacks() {
  local mode=$1
  local corner kind alone project
  for corner in ss ff; do
    for kind in setup hold; do
      alone=$(slack_line hiiumaa_sdc_$mode $mode $corner $kind | sed -E 's/.*: (-?[0-9.]+) ps from .*/\1/')
      project=$(slack_line hiiumaa_sdc_${mode}_project $mode $corner $kind | sed -E 's/.*: (-?[0-9.]+) ps from .*/\1/')
      if [ -z "$alone" ] || [ -z "$project" ]; then
        verdict "FAIL $check hiiumaa timing $mode $corner $kind: a worst slack is missing (hand-off SDC\
 '${alone:-none}', project SDC '${project:-none}')"
        continue
      fi
      line=$(awk -v a=$alone -v p=$project -v limit=$slack_limit_ps -v label="$check hiiumaa timing $mode $corner $kind" \
        'BEGIN { d = a - p; if (d < 0) d = -d; result = (d > limit) ? "FAIL" : "PASS"
                 printf "%s %s: hand-off SDC %.3f ps, project SDC %.3f ps, %.3f ps apart (limit %g ps)\n", result, label, a, p, d, limit }')
      if [[ $line =~ ^(PASS|FAIL)\  ]]; then
        verdict "$line"
      else
        verdict "FAIL $check hiiumaa timing $mode $corner $kind: slacks $alone and $project ps not compared"
      fi
    done
  done
}

if [ $sta_sessions = 1 ]; then
  for level in "${levels[@]}"; do
    for mode in "${modes[@]}"; do
      sdc=$handoff/$level.sdc
      project=$PROJECT_DIR/constraints/$level.sdc
      if [ $mode = shift ]; then
        sdc=$handoff/${level}_shift.sdc
        project=$PROJECT_DIR/constraints/${level}_shift.sdc
      fi
      if [ $level = hiiumaa ]; then
        run_sta hiiumaa_sdc_$mode hiiumaa $mode $sdc &
        [ -e $out/hiiumaa_sdc_${mode}_project.status ] ||
          run_sta hiiumaa_sdc_${mode}_project hiiumaa $mode $project
        wait
        judge_sta hiiumaa_sdc_$mode hiiumaa "alone $mode"
        judge_sta hiiumaa_sdc_${mode}_project hiiumaa "alone $mode"
        compare_slacks $mode
      else
        run_sta ${level}_sdc_$mode $level $mode $sdc
        judge_sta ${level}_sdc_$mode $level "alone $mode"
      fi
    done
  done
fi

if [ $failures -gt 0 ]; then
  echo "FAIL $check: $failures faults in the manifest, GDS and $sessions sessions"
  exit 1
fi
echo "PASS $check: manifest, GDS and $sessions sessions without a fault"
