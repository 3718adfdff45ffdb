#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell

broken=0
if [[ ${1:-} == --broken ]]; then
  broken=1
  shift
fi
level=${1:-}
shift || true

case $level in
  fit_part)
    netlists=("${@:-$root/build/fit_part/results/asap7/fit_part/base/6_final.v}")
    level_define=()
    length_limit=100  # a chain holds one segment of each of the eight partitions
    ;;
  fit_top)
    if [[ $# -gt 0 ]]; then
      netlists=("$@")
    else
      netlists=("$root/build/fit_top/results/asap7/fit_top/base/6_final.v"
                "$root/build/fit_part/results/asap7/fit_part/base/6_final.v")
    fi
    level_define=(-DLEVEL_TOP)
    length_limit=800
    ;;
  *)
    echo "usage: $0 [--broken] fit_part|fit_top [NETLIST...]" >&2
    exit 2
    ;;
esac

work=${SHIFT_WORK:-$root/build/verif/shift_$level}
[[ $broken == 1 ]] && work=${work}_broken
rm -rf "$work"
mkdir -p "$work"

# NETLISTS
# The kit's models cover the RVT cells only, so the other thresholds are renamed to them.
prepared=()
index=0
for netlist in "${netlists[@]}"; do
  if [[ ! -s $netlist ]]; then
    echo "scan shift: FAIL, netlist $netlist is missing"
    exit 1
  fi
  copy=$work/netlist_$index.v
  index=$((index + 1))
  sed -E 's/_ASAP7_75t_(L|SL|SRAM)\b/_ASAP7_75t_R/g' "$netlist" > "$copy"
  prepared+=("$copy")
done

# CELL MODELS
# Flops and latches get 10 ps on their outputs. The models have no delay, and a flop behind
# a clock buffer would otherwise capture its neighbour's new value in the same time step.
sed -E 's/^(\s*)buf \((QN?), /\1buf #(0.01) (\2, /' "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v > "$work/seq_cells.v"
models=("$cells"/asap7sc7p5t_AO_RVT_TT_*.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_*.v
        "$cells"/asap7sc7p5t_OA_RVT_TT_*.v "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_*.v "$work/seq_cells.v" "$cells/empty.v"
        "$root/tb/sram_fault_pkg.sv" "$root/models/fakeram_256x64.sv" "$root/models/fakeram7_128x64.sv")

# CHAINS
tclsh "$root/tests/scan/scan_chains.tcl" "$level" "$work/chains.txt" "${prepared[@]}" | tee "$work/chains.log" \
  || { echo "scan shift: FAIL, chain trace"; exit 1; }
chains=$(wc -l < "$work/chains.txt")

# SIMULATION
# The broken run shifts with test_mode low. The reset synchronizers then drive their resets
# from the shifted pattern and the ring domain stays on ring_clk, so the chains must fail.
test_mode="1'b1"
[[ $broken == 1 ]] && test_mode="1'b0"
iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb "${level_define[@]}" \
  -DSCAN_CHAINS="$chains" -DCHAIN_FILE="\"$work/chains.txt\"" -DSHIFT_TEST_MODE="$test_mode" \
  "$root/tests/scan/scan_shift_tb.sv" "${models[@]}" "${prepared[@]}" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; echo "scan shift: FAIL, compile error"; exit 1; }

status=0
timeout 3600 vvp -n "$work/shift.vvp" > "$work/shift.log" 2>&1 || status=$?
grep '^scan shift' "$work/shift.log" | head -25

passed=0
[[ $status == 0 ]] && grep -qx 'scan shift: PASS' "$work/shift.log" && passed=1

# The broken run counts only when it ran to its summary and found mismatches. A timeout or a
# crash there says nothing about the bypasses.
if [[ $broken == 1 ]]; then
  mismatches=$(sed -nE 's/^scan shift: .* bits compared, ([0-9]+) mismatches$/\1/p' "$work/shift.log")
  if [[ $passed == 1 || -z $mismatches || $mismatches == 0 ]]; then
    echo "scan shift: FAIL, the broken run did not fail on mismatches (exit $status)"
    exit 1
  fi
  echo "scan shift: the broken run failed, as it must"
  exit 0
fi

# LENGTH AND BALANCE
balanced=1
read -r shortest longest < <(awk 'NR == 1 || $2 < low { low = $2 } $2 > high { high = $2 } END { print low, high }' "$work/chains.txt")
if (( longest > length_limit )); then
  echo "scan chains: FAIL, longest chain of $longest flops, above $length_limit"
  balanced=0
fi
if (( (longest - shortest) * 10 > longest )); then
  echo "scan chains: FAIL, chains of $shortest to $longest flops, beyond 10% of the longest"
  balanced=0
fi
if [[ $passed != 1 ]]; then
  [[ $status == 124 ]] && echo "scan shift: FAIL, timeout"
  echo "scan shift: FAIL"
  exit 1
fi
[[ $balanced == 1 ]] || exit 1
