#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

limit=8.0
while [ $# -gt 0 ]; do
  case $1 in
    --limit) limit=$2; shift 2 ;;
    *) echo "usage: checks/throughput.sh [--limit CYCLES_PER_POINT]" >&2; exit 2 ;;
  esac
done

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
work=build/ownchecks/throughput
mkdir -p $work

bench=$(python3 -c 'import json; print(" ".join(json.load(open("designs/barbtail.json"))["bench"]["files"]))')
models=$(python3 -c 'import json; print(" ".join(m for m in json.load(open("designs/barbtail.json"))["macros"]))' |
  sed "s|\([A-Za-z0-9_]*\)|$sram/\1.v|g")
rtl=$(ls rtl/*.sv | grep -v -e '/barbtail_pkg.sv$' -e '/barbtail.sv$' -e '/barbtail_row.sv$' | tr '\n' ' ')

# The bench cannot set the parameter, so every variant is built from a copy of the top level whose default is changed.
status=0
table=""
for multipliers in 6 8 12; do
  variant=$work/multipliers_$multipliers
  mkdir -p $variant
  sed "s/parameter int NUM_MULTIPLIERS = [0-9]*/parameter int NUM_MULTIPLIERS = $multipliers/" rtl/barbtail.sv > $variant/barbtail.sv
  if ! grep -q "parameter int NUM_MULTIPLIERS = $multipliers\$" $variant/barbtail.sv; then
    echo "no NUM_MULTIPLIERS default found in rtl/barbtail.sv" >&2
    exit 1
  fi

  echo "building the bench with NUM_MULTIPLIERS = $multipliers"
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --top-module barbtail_tb --Mdir $variant/obj -o bench \
      $models $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
      rtl/barbtail_pkg.sv $rtl $variant/barbtail.sv $bench > $variant/build.log 2>&1; then
    grep -m 10 '%Error' $variant/build.log >&2
    exit 1
  fi

  $variant/obj/bench +test=workload +period_ns=8.51 > $variant/workload.log 2>&1 || true
  figure=$(sed -n 's/^FIGURE cycles_per_point \([0-9.]*\)$/\1/p' $variant/workload.log)
  verdict=$(grep -o -m 1 'BENCH PASS\|BENCH FAIL' $variant/workload.log || echo "no verdict")
  result=ok
  if [ -z "$figure" ]; then
    figure=missing
    result=missing
  elif ! awk -v value="$figure" -v limit="$limit" 'BEGIN { exit !(value <= limit) }'; then
    result="over limit"
  fi
  if [ "$verdict" != "BENCH PASS" ]; then
    result="bench failed"
  fi
  if [ "$result" != ok ]; then
    status=1
  fi
  table="$table$(printf '%-16s %-17s %-11s %s' $multipliers "$figure" "$verdict" "$result")\n"
done

echo
printf '%-16s %-17s %-11s %s\n' NUM_MULTIPLIERS cycles_per_point bench result
printf "$table"
if [ $status -ne 0 ]; then
  echo "throughput check FAILED (limit $limit cycles per point)"
else
  echo "throughput check passed (limit $limit cycles per point)"
fi
exit $status
