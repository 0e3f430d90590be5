#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    *) echo "usage: checks/row_cut.sh [--rtl DIR]" >&2; exit 2 ;;
  esac
done

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
work=build/ownchecks/row_cut
mkdir -p $work
rm -f $work/*.log $work/*.status

# case, strip, pixels of frame 1 taken before the reset, seed
runs="
row_cut_paired 2 449 1
row_cut_paired 1 524 2
row_cut_paired 0 1 3
row_cut_short 1 144 4
row_cut_short 2 262 5
row_cut_short 0 16 6
row_cut_unpaired 1 300 7
row_cut_unpaired 2 37 8
row_cut_unpaired 0 9 9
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
  echo "row cut check FAILED, the bench does not build"
  exit 1
fi

# two runs at a time
run() {
  local code=0
  timeout 300 $work/obj/bench +verilator+quiet +test=cut +case=$1 +strip=$2 +pixels=$3 +seed=$4 > $work/$1_$2_$3.log 2>&1 \
    || code=$?
  echo $code > $work/$1_$2_$3.status
}

while read -r name strip pixels seed; do
  [ -n "$name" ] || continue
  while [ $(jobs -rp | wc -l) -ge 2 ]; do
    wait -n || true
  done
  echo "running +test=cut +case=$name +strip=$strip +pixels=$pixels +seed=$seed"
  run $name $strip $pixels $seed &
done <<< "$runs"
wait

# A run passes only when the last line of the bench is BENCH PASS. Verilator's own closing lines begin with a
# dash and are left out. A crash, a time-out or a missing verdict fails the run.
status=0
table=""
while read -r name strip pixels seed; do
  [ -n "$name" ] || continue
  log=$work/${name}_${strip}_${pixels}.log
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
    echo "$name +strip=$strip +pixels=$pixels:"
    grep -m 3 '^ERROR' $log || true
  fi
  table="$table$(printf '%-17s %-5s %-6s %-4s %s' $name $strip $pixels $seed "$result")\n"
done <<< "$runs"

echo
printf '%-17s %-5s %-6s %-4s %s\n' case strip pixels seed result
printf "$table"
if [ $status -ne 0 ]; then
  echo "row cut check FAILED"
else
  echo "row cut check passed"
fi
exit $status
