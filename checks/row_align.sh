#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    *) echo "usage: checks/row_align.sh [--rtl DIR]" >&2; exit 2 ;;
  esac
done

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
work=build/ownchecks/row_align
mkdir -p $work
rm -f $work/*.log $work/*.status

# test, case, reset strip (- for none), pixels without sof (- for none), seed
runs="
stray row_align_stray - 3 1
stray row_align_stray - 1 2
stray row_align_restart 0 2 3
stray row_align_restart 1 4 4
stray row_align_restart 2 3 5
east_ahead row_align_east_ahead 1 - 6
east_ahead row_align_east_ahead 0 - 7
east_ahead row_align_east_ahead_tall 2 - 8
east_ahead row_align_east_ahead_tall 1 - 9
west_ahead row_align_west_ahead 0 - 10
west_ahead row_align_west_ahead 1 - 11
west_ahead row_align_west_ahead_tall 2 - 12
"

design=$(python3 -c 'import json, sys; d = json.load(open("designs/barbtail_row.json")); print(" ".join(d["files"] + d["bench"]["files"]))' |
  sed "s|\brtl/|$rtl/|g")
models=""
for macro in $(python3 -c 'import json; print(" ".join(m for m in json.load(open("designs/barbtail_row.json"))["macros"] if m.startswith("RM_")))'); do
  models="$models $sram/$macro.v"
done

echo "building the row bench from $rtl"
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module barbtail_row_tb --Mdir $work/obj -o bench \
    $models $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
    $design > $work/build.log 2>&1; then
  grep -m 10 '%Error' $work/build.log >&2
  echo "row align check FAILED, the bench does not build"
  exit 1
fi

# two runs at a time
run() {
  local log=$work/$1_$3_$5
  local options="+test=$1 +case=$2 +seed=$5"
  [ "$3" = - ] || options="$options +strip=$3"
  [ "$4" = - ] || options="$options +stray=$4"
  local code=0
  timeout 240 $work/obj/bench +verilator+quiet $options > $log.log 2>&1 || code=$?
  echo $code > $log.status
}

while read -r test name strip stray seed; do
  [ -n "$test" ] || continue
  while [ $(jobs -rp | wc -l) -ge 2 ]; do
    wait -n || true
  done
  echo "running +test=$test +case=$name +strip=$strip +stray=$stray +seed=$seed"
  run $test $name $strip $stray $seed &
done <<< "$runs"
wait

# A run passes only when the last line of the bench is BENCH PASS. Verilator's own closing lines begin with a
# dash and are left out. A crash, a time-out or a missing verdict fails the run.
status=0
table=""
while read -r test name strip stray seed; do
  [ -n "$test" ] || continue
  log=$work/${test}_${strip}_${seed}.log
  code=$(cat ${log%.log}.status 2> /dev/null || echo missing)
  last=$(grep -v '^- ' $log 2> /dev/null | tail -n 1 || true)
  if [ "$code" = 0 ] && [ "$last" = "BENCH PASS" ]; then
    result=pass
  else
    status=1
    result=$(grep -m 1 -o 'BENCH FAIL.*' $log || true)
    if [ "$code" = 124 ]; then
      result="timed out"
    elif [ -z "$result" ]; then
      result="no verdict, exit status $code"
    fi
    echo "$test +case=$name +strip=$strip +seed=$seed:"
    grep -m 3 '^ERROR' $log || true
  fi
  table="$table$(printf '%-11s %-26s %-5s %-5s %-4s %s' $test $name $strip $stray $seed "$result")\n"
done <<< "$runs"

echo
printf '%-11s %-26s %-5s %-5s %-4s %s\n' test case strip stray seed result
printf "$table"
if [ $status -ne 0 ]; then
  echo "row align check FAILED"
else
  echo "row align check passed"
fi
exit $status
