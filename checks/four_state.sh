#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    *) echo "usage: checks/four_state.sh [--rtl DIR]" >&2; exit 2 ;;
  esac
done

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
work=build/ownchecks/four_state
mkdir -p $work
status=0

for design in barbtail barbtail_row; do
  files="$rtl/barbtail_pkg.sv $(ls $rtl/*.sv | grep -v -e '/barbtail_pkg.sv$' -e '/barbtail_row.sv$' | tr '\n' ' ')"
  driver=checks/four_state_tb.sv
  if [ $design = barbtail_row ]; then
    files="$files $rtl/barbtail_row.sv"
    driver=checks/four_state_row_tb.sv
  fi
  top=$(basename $driver .sv)
  macros=$(python3 -c 'import json, sys; print(" ".join(m for m in json.load(open(sys.argv[1]))["macros"] if m.startswith("RM_")))' \
    designs/$design.json)
  models=""
  for macro in $macros; do
    models="$models $sram/$macro.v"
  done

  # Icarus notes every ifnone path of the cell library and every constant select in an always_comb, so
  # those notes go to the log only
  if ! iverilog -g2012 -DFUNCTIONAL -s $top -o $work/$design.vvp $driver $files \
      $models $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
      2> $work/$design.iverilog.log; then
    grep -v -e 'ifnone with an edge-sensitive path' -e 'constant selects in always_\* processes' \
      $work/$design.iverilog.log >&2
    echo "four-state check FAILED: $design does not compile" >&2
    exit 1
  fi

  echo "four-state simulation of $design"
  if ! vvp -n $work/$design.vvp | tee $work/$design.log; then
    status=1
  fi
  if ! grep -q '^[0-9]* passed, 0 failed$' $work/$design.log; then
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "four-state check FAILED"
else
  echo "four-state check passed"
fi
exit $status
