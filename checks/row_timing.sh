#!/bin/bash
set -u -o pipefail
cd "$(dirname "$0")/.."

: "${PLATFORM_DIR:?PLATFORM_DIR is not set}"
: "${PDK_ROOT:?PDK_ROOT is not set}"
build=${BUILD:-build}
row_timing_dir=${ROW_TIMING_DIR:-$build/rowtiming}
macro_views=${ROW_TIMING_MACRO_VIEWS:-$build/barbtail/views}
export ROW_TIMING_MACRO_NETLIST=${ROW_TIMING_MACRO_NETLIST:-$macro_views/barbtail.v}
export ROW_TIMING_ROW_NETLIST=${ROW_TIMING_ROW_NETLIST:-$build/barbtail_row/6_final.v}
export ROW_TIMING_SDC=constraints/barbtail_row_func.sdc
row_database=${ROW_TIMING_ROW_DATABASE:-$build/barbtail_row/6_final.odb}

if [ $# -eq 0 ]; then
  echo "usage: $0 CORNER..." >&2
  exit 2
fi

failed=0
for corner in "$@"; do
  # the bad input compares against another corner's Liberty view
  views_corner=${ROW_TIMING_VIEWS_CORNER:-$corner}
  work=$row_timing_dir/$corner
  if [ "$views_corner" != "$corner" ]; then
    work=$row_timing_dir/${corner}_against_$views_corner
  fi
  mkdir -p "$work"
  rm -f "$work"/*.txt "$work"/*.spef
  export ROW_TIMING_CORNER=$corner ROW_TIMING_WORK=$work
  export ROW_TIMING_ROW_SPEF=$work/barbtail_row_$corner.spef
  export ROW_TIMING_MACRO_SPEF=$macro_views/barbtail_$corner.spef
  export ROW_TIMING_MACRO_LIBERTY=$macro_views/barbtail_$views_corner.lib
  echo "row timing: flat at $corner against $ROW_TIMING_MACRO_LIBERTY"

  # row parasitics, extracted as for the macro's views
  if [ ! -f "$row_database" ]; then
    echo "row timing: $row_database does not exist"
    failed=1
    continue
  fi
  if ! VIEWS_DATABASE=$row_database VIEWS_DIR=$work VIEWS_CORNER=$corner \
      openroad -no_init -no_splash -exit -threads 2 -log "$work/row_parasitics.log" flow/views_parasitics.tcl \
      > /dev/null; then
    echo "row timing: the row's extraction failed, see $work/row_parasitics.log"
    failed=1
    continue
  fi
  mv "$work/barbtail_$corner.spef" "$ROW_TIMING_ROW_SPEF"

  # flat and Liberty sessions
  for view in flat liberty; do
    if ! ROW_TIMING_VIEW=$view sta -no_splash -threads 2 -exit checks/row_timing.tcl 2>&1 | tee "$work/$view.log"; then
      echo "row timing: the $view run at $corner failed, see $work/$view.log"
      failed=1
      break
    fi
  done
done
exit $failed
