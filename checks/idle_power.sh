#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: checks/idle_power.sh [--hold CYCLES | --bad-window] [--case NAME] DATABASE NETLIST SPEF OUTDIR" >&2
  exit 2
}

# Of the --hold quiet cycles after the last transfer the bench measures all but the first 500, so --bad-window leaves
# 700 and must be refused.
hold=2500
case_name=rotate
while [ $# -gt 0 ]; do
  case $1 in
    --hold) [ $# -ge 2 ] || usage; hold=$2; shift 2 ;;
    --bad-window) hold=1200; shift ;;
    --case) [ $# -ge 2 ] || usage; case_name=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -eq 4 ] || usage
arguments=()
for path in "$@"; do
  [[ $path = /* ]] || path=$PWD/$path
  arguments+=("$path")
done
database=${arguments[0]}
netlist=${arguments[1]}
spef=${arguments[2]}
out=${arguments[3]}
cd "$(dirname "$0")/.."

fail() {
  echo "idle power FAILED: $1" >&2
  exit 1
}

[[ $hold =~ ^[0-9]+$ ]] || fail "--hold takes a number of core cycles, not $hold"

# tools and files
for tool in python3 iverilog vvp openroad timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
version=$(iverilog -V 2>&1 | sed -n '1s/^Icarus Verilog version \([0-9]*\).*/\1/p' || true)
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog ${version:-of unknown version} is older than 13"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${PLATFORM_DIR:-}${FLOW_HOME:-}" ] || fail "neither PLATFORM_DIR nor FLOW_HOME is set"
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/ihp-sg13g2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
liberty=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
for file in $database $netlist $spef $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
    $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $liberty tests/cases/$case_name/meta.hex; do
  [ -f $file ] || fail "$file is missing"
done

work=$out/work
mkdir -p $work
rm -f $out/idle_power.txt $out/gate_enables.tsv $work/idle.vcd
start=$(date +%s)

# clock gates and chains
python3 checks/idle_power.py gates $netlist $work/gates.tsv || exit 1
gates=$(( $(wc -l < $work/gates.tsv) - 1 ))
python3 checks/scan_chains.py $netlist --cells $cells/sg13g2_stdcell.v > $work/chains.txt ||
  fail "the scan chains of $netlist do not trace, so the flops cannot be cleared"
longest=$(awk '$3 > longest {longest = $3} END {print longest + 0}' $work/chains.txt)

# memory models and their typical Liberty
models=""
libraries=$liberty
for macro in $(awk '$1 ~ /^RM_IHPSG13_/ {print $1}' $netlist | sort -u); do
  [ -f $sram/verilog/$macro.v ] || fail "no model $sram/verilog/$macro.v"
  [ -f $sram/lib/${macro}_typ_1p20V_25C.lib ] || fail "no typical Liberty for $macro"
  models="$models $sram/verilog/$macro.v"
  libraries="$libraries $sram/lib/${macro}_typ_1p20V_25C.lib"
done

# The flops go through scan_shift_flop, whose 0.1 ns on Q keeps a flop late on the clock tree from taking the new
# value of a flop early on it.
sed -E 's/^(\s*)sg13g2_sdfrbpq_([12]) /\1scan_shift_flop #(.DRIVE(\2)) /' $netlist > $work/netlist.v
others=$(grep -cE '^\s*sg13g2_(\w*df\w*|dl[hl]\w*) ' $work/netlist.v || true)
[ "$others" -eq 0 ] || fail "$others flops or latches in $netlist that scan_shift_flop does not cover"

# compile
# The notes on the cell library's ifnone paths stay in the log.
if ! iverilog -g2012 -DFUNCTIONAL -s idle_power_tb -o $work/idle.vvp checks/idle_power_tb.sv tb/bench_case.sv \
    tb/bench_source.sv tb/bench_boundary_monitor.sv checks/scan_shift_flop.sv $work/netlist.v $models \
    $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
    2> $work/iverilog.log; then
  grep -v 'ifnone with an edge-sensitive path' $work/iverilog.log >&2 || true
  fail "$netlist does not compile"
fi

# simulate
limit=${IDLE_POWER_LIMIT:-3600}
status=0
timeout $limit vvp -n $work/idle.vvp +case=$case_name +hold=$hold +clk_chain=$longest +hclk_chain=$longest \
  +vcd=$work/idle.vcd > $work/simulation.log 2>&1 || status=$?
simulated=$(date +%s)
rm -f $work/idle.vvp
grep -v -e '^WARNING: .*readmemh' -e '^cycle ' $work/simulation.log || true
echo "idle power: simulation took $(( simulated - start )) s"
[ $status -ne 124 ] || fail "the simulation did not finish within $limit s"
[ $status -eq 0 ] || fail "the simulation ended with status $status"
grep -q '^BENCH PASS$' $work/simulation.log || fail "the idle bench failed, see $work/simulation.log"
window=$(sed -n 's/^IDLE WINDOW from \([0-9.]*\) to \([0-9.]*\) ns.*/--start \1 --end \2/p' $work/simulation.log)
[ -n "$window" ] || fail "the simulation reached no idle window"
[ -s $work/idle.vcd ] || fail "the simulation wrote no activity"

# window checks and gate enables
python3 checks/idle_power.py window $work/idle.vcd $work/gates.tsv $out/gate_enables.tsv $work/window.txt \
  $window || exit 1

# power
status=0
IDLE_POWER_OUT=$work IDLE_POWER_LIBERTY="$libraries" IDLE_POWER_DATABASE=$database IDLE_POWER_SPEF=$spef \
  IDLE_POWER_VCD=$work/idle.vcd IDLE_POWER_GATES=$gates \
  openroad -no_init -no_splash -threads 4 -exit checks/idle_power.tcl > $work/openroad.log 2>&1 || status=$?
if [ $status -ne 0 ] || grep -q -e '^\[ERROR' -e '^Error' $work/openroad.log; then
  grep -e 'FAILED' -e 'ERROR' -e '^Error' $work/openroad.log >&2 || true
  fail "the power run ended with status $status, see $work/openroad.log"
fi
# A clock period in the activity that differs from the constraints means the window was not simulated at speed.
if grep -e 'STA-1452' $work/openroad.log >&2; then
  fail "the simulated clocks differ from 8.51 ns and 20 ns"
fi
python3 checks/idle_power.py report $work/power.txt $work/annotation.txt $work/window.txt $work/parasitics.txt \
  $work/nets.txt $out/idle_power.txt || exit 1
echo "idle power: $(( $(date +%s) - start )) s in all, results in $out"
