#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: checks/scan_shift.sh NETLIST" >&2
  exit 2
fi
netlist=$1
[[ $netlist = /* ]] || netlist=$PWD/$netlist
cd "$(dirname "$0")/.."

fail() {
  echo "scan shift FAILED: $1" >&2
  exit 1
}

# tools and files
for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# The kit's flop model clocks through the delayed outputs of its timing checks, and Icarus drives those only from
# version 13 on, so an older one would show every chain unknown.
version=$(iverilog -V 2>&1 | sed -n '1s/^Icarus Verilog version \([0-9]*\).*/\1/p' || true)
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog ${version:-of unknown version} is older than 13"

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in $netlist $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  [ -f $file ] || fail "$file is missing"
done

work=build/scan/$(basename $netlist .v)
mkdir -p $work
start=$(date +%s)

# chains
python3 checks/scan_chains.py $netlist --cells $cells/sg13g2_stdcell.v > $work/chains.txt ||
  fail "the chains of $netlist do not trace from scan_in to scan_out"
echo "scan shift: chain lengths $(awk '{print $3}' $work/chains.txt | paste -sd ' ') in $netlist"
awk '$4 == 1 {print "scan shift: chain " $2 " inverts its data"}' $work/chains.txt
lengths=$(awk '{printf "+length%d=%d +inverted%d=%d ", $2, $3, $2, $4}' $work/chains.txt)

# memory models
models=""
for macro in $(awk '$1 ~ /^RM_IHPSG13_/ {print $1}' $netlist | sort -u); do
  [ -f $sram/$macro.v ] || fail "no model $sram/$macro.v"
  models="$models $sram/$macro.v"
done

# Every flop is simulated through scan_shift_flop, which delays the kit model's Q, because the kit model alone loses
# bits at flops whose clock passes more buffers than their neighbour's.
sed -E 's/^(\s*)sg13g2_sdfrbpq_([12]) /\1scan_shift_flop #(.DRIVE(\2)) /' $netlist > $work/netlist.v
flops=$(grep -c '^\s*scan_shift_flop ' $work/netlist.v || true)
traced=$(awk '{total += $3} END {print total}' $work/chains.txt)
[ "$flops" -eq "$traced" ] || fail "$traced flops on the chains, of which only $flops are sg13g2_sdfrbpq_1 or _2"

# compile
# Icarus notes every ifnone path of the cell library, so those notes go to the log only.
if ! iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o $work/shift.vvp checks/scan_shift_tb.sv checks/scan_shift_flop.sv \
    $work/netlist.v $models $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
    2> $work/iverilog.log; then
  grep -v 'ifnone with an edge-sensitive path' $work/iverilog.log >&2 || true
  fail "$netlist does not compile"
fi

# shift
limit=${SCAN_SHIFT_LIMIT:-1800}
status=0
timeout $limit vvp -n $work/shift.vvp $lengths > $work/shift.log 2>&1 || status=$?
cat $work/shift.log
echo "scan shift: $(( $(date +%s) - start )) s for $netlist"
if [ $status -eq 124 ]; then
  fail "the simulation did not finish within $limit s"
fi
grep -q '^scan shift passed: ' $work/shift.log || fail "$netlist"
[ $status -eq 0 ] || fail "the simulation ended with status $status"
echo "scan shift passed: $netlist"
