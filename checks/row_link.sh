#!/usr/bin/env bash
# Core resets of one strip that its east neighbour sees while it waits for the first row of a frame that the
# strip has not admitted, with independent feeds (test feeds_reset) and under one readout (test shared_reset).
# Each run passes only when nothing stops and every frame after the dropped ones pairs as without the reset.
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    *) echo "usage: checks/row_link.sh [--rtl DIR]" >&2; exit 2 ;;
  esac
done

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
work=build/ownchecks/row_link
mkdir -p $work
rm -f $work/*.log $work/*.status

# run name, then the bench's plusargs
runs="
feeds_2       +test=feeds_reset +case=row_align_west_ahead +strip=2 +hold=0 +seed=21
feeds_0       +test=feeds_reset +case=row_align_west_ahead_tall +strip=0 +hold=0 +seed=22
feeds_1       +test=feeds_reset +case=row_align_west_ahead +strip=1 +hold=0 +seed=23
feeds_long_0  +test=feeds_reset +case=row_align_west_ahead +strip=0 +hold=1 +seed=24
feeds_long_2  +test=feeds_reset +case=row_align_west_ahead_tall +strip=2 +hold=1 +seed=25
shared_0      +test=shared_reset +case=row_align_stray +strip=0 +seed=26
shared_2      +test=shared_reset +case=row_align_stray +strip=2 +seed=27
shared_1      +test=shared_reset +case=row_align_stray +strip=1 +seed=28
"

design=$(python3 -c 'import json; d = json.load(open("designs/barbtail_row.json")); print(" ".join(d["files"] + d["bench"]["files"]))' |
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
  echo "row link check FAILED, the bench does not build"
  exit 1
fi

# two runs at a time; a crash, a time-out or a missing verdict fails the run
while read -r name options; do
  [ -n "$name" ] || continue
  while [ $(jobs -rp | wc -l) -ge 2 ]; do
    wait -n || true
  done
  echo "running $name: $options"
  ( code=0; timeout 300 $work/obj/bench +verilator+quiet $options > $work/$name.log 2>&1 || code=$?
    echo $code > $work/$name.status ) &
done <<< "$runs"
wait

# A run passes only when the last line of the bench, Verilator's own closing lines left out, is BENCH PASS.
status=0
table=""
while read -r name options; do
  [ -n "$name" ] || continue
  log=$work/$name.log
  code=$(cat $work/$name.status 2> /dev/null || echo missing)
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
    echo "$name:"
    grep -m 3 '^ERROR' $log || true
  fi
  table="$table$(printf '%-13s %s' $name "$result")\n"
done <<< "$runs"

echo
printf '%-13s %s\n' run result
printf "$table"
if [ $status -ne 0 ]; then
  echo "row link check FAILED"
else
  echo "row link check passed"
fi
exit $status
