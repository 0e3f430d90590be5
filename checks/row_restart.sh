#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    *) echo "usage: checks/row_restart.sh [--rtl DIR]" >&2; exit 2 ;;
  esac
done

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
work=build/ownchecks/row_restart
mkdir -p $work
rm -f $work/*.log $work/*.status

# run name, bench, then the bench's plusargs
runs="
macro_workload macro +test=second_reset +case=workload
macro_reset    macro +test=second_reset +case=core_reset
reset_0        row   +test=reset +strip=0
repeat_1       row   +test=repeat_reset +case=row_align_repeat +strip=1 +seed=41
repeat_0       row   +test=repeat_reset +case=row_align_repeat +strip=0 +seed=42
repeat_2       row   +test=repeat_reset +case=row_align_repeat +strip=2 +seed=43
short_1        row   +test=repeat_reset +case=row_align_repeat +strip=1 +held=1 +seed=44
long_0         row   +test=repeat_reset +case=row_align_repeat +strip=0 +held=30 +seed=45
sof_2          row   +test=repeat_reset +case=row_align_repeat +strip=2 +pixels=1 +held=30 +seed=46
tall_0         row   +test=repeat_reset +case=row_align_repeat_tall +strip=0 +held=1 +seed=47
tall_1         row   +test=repeat_reset +case=row_align_repeat_tall +strip=1 +seed=48
tall_2         row   +test=repeat_reset +case=row_align_repeat_tall +strip=2 +pixels=524 +seed=49
"

# both benches, each from its design file
build_bench() {
  local bench=$1 config=$2 top=$3
  local design models=""
  design=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' \
    $config | sed "s|\brtl/|$rtl/|g")
  for macro in $(python3 -c 'import json, sys; print(" ".join(m for m in json.load(open(sys.argv[1]))["macros"] if m.startswith("RM_")))' $config); do
    models="$models $sram/$macro.v"
  done
  echo "building the $bench bench from $rtl"
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --top-module $top --Mdir $work/$bench -o bench \
      $models $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
      $design > $work/$bench.build.log 2>&1; then
    grep -m 10 '%Error' $work/$bench.build.log >&2
    echo "row restart check FAILED, the $bench bench does not build"
    exit 1
  fi
}
build_bench macro designs/barbtail.json barbtail_tb
build_bench row designs/barbtail_row.json barbtail_row_tb

# two runs at a time; a crash, a time-out or a missing verdict fails the run
while read -r name bench options; do
  [ -n "$name" ] || continue
  while [ $(jobs -rp | wc -l) -ge 2 ]; do
    wait -n || true
  done
  echo "running $name on the $bench bench: $options"
  ( code=0; timeout 300 $work/$bench/bench +verilator+quiet $options > $work/$name.log 2>&1 || code=$?
    echo $code > $work/$name.status ) &
done <<< "$runs"
wait

# A run passes only when the last line of the bench, Verilator's own closing lines left out, is BENCH PASS.
status=0
table=""
while read -r name bench options; do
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
  table="$table$(printf '%-15s %s' $name "$result")\n"
done <<< "$runs"

echo
printf '%-15s %s\n' run result
printf "$table"
if [ $status -ne 0 ]; then
  echo "row restart check FAILED"
else
  echo "row restart check passed"
fi
exit $status
