#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

broken=0
if [[ ${1:-} == --broken ]]; then
  broken=1
  shift
fi
if [[ ${1:-} == -* ]]; then
  echo "usage: $0 [--broken] [NETLIST...]" >&2
  exit 2
fi
netlists=("$@")

work=${XCHECK_WORK:-build/verif/xcheck}
[[ ${#netlists[@]} -gt 0 ]] && work=${work}_netlist
[[ $broken == 1 ]] && work=${work}_broken
rm -rf "$work"
mkdir -p "$work"

macros=(tb/sram_fault_pkg.sv models/fakeram_256x64.sv models/fakeram7_128x64.sv)
for file in "${macros[@]}"; do
  [[ -s $file ]] || { echo "reset xcheck: FAIL, $file is missing"; exit 1; }
done
defines=()

if [[ ${#netlists[@]} -eq 0 ]]; then
  sources=(rtl/fit_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/fit_pkg.sv$'))
  for file in "${sources[@]}"; do
    [[ -s $file ]] || { echo "reset xcheck: FAIL, $file is missing"; exit 1; }
  done

  # ELABORATION
  # Icarus does not read every construct of the RTL, so yosys elaborates it and writes it back
  # as plain Verilog. Registers keep their resets, and a register without one starts unknown.
  # The broken run gives the registers of desc_steer an active-high reset, as if the unit's
  # reset were wired with the wrong polarity, so desc_ready must be unknown while in reset.
  mutation=""
  if [[ $broken == 1 ]]; then
    mutation='setparam -set ALOAD_POLARITY 1 w:u_desc_steer.* %ci1 t:$aldff %i'
  fi
  cat > "$work/elaborate.ys" <<EOS
read_slang --ignore-assertions --top fit_top --blackboxed-module fakeram_256x64 --blackboxed-module fakeram7_128x64 ${macros[*]} ${sources[*]}
hierarchy -top fit_top
proc
opt_clean
memory_collect
bwmuxmap
demuxmap
opt_clean
$mutation
write_verilog -noattr $work/fit_top_rtl.v
EOS
  timeout 900 yosys -q -l "$work/elaborate.log" "$work/elaborate.ys" > /dev/null \
    || { tail -20 "$work/elaborate.log"; echo "reset xcheck: FAIL, elaboration"; exit 1; }
  design=("$work/fit_top_rtl.v")
  echo "reset xcheck: RTL of fit_top"
else
  # NETLISTS
  # The kit's models cover the RVT cells only, so the other thresholds are renamed to them. Flops
  # and latches get 10 ps on their outputs, because a flop behind a clock buffer would otherwise
  # take its neighbour's new value in the same time step. The broken run never asserts
  # core_rst_n, so the core flops stay unknown and the control outputs with them.
  cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  design=()
  index=0
  for netlist in "${netlists[@]}"; do
    if [[ ! -s $netlist ]]; then
      echo "reset xcheck: FAIL, netlist $netlist is missing"
      exit 1
    fi
    copy=$work/netlist_$index.v
    index=$((index + 1))
    sed -E 's/_ASAP7_75t_(L|SL|SRAM)\b/_ASAP7_75t_R/g' "$netlist" > "$copy"
    design+=("$copy")
  done
  sed -E 's/^(\s*)buf \((QN?), /\1buf #(0.01) (\2, /' "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v > "$work/seq_cells.v"
  design+=("$cells"/asap7sc7p5t_AO_RVT_TT_*.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_*.v
           "$cells"/asap7sc7p5t_OA_RVT_TT_*.v "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_*.v "$work/seq_cells.v" "$cells/empty.v")
  [[ $broken == 1 ]] && defines+=(-DNO_CORE_RESET)
  echo "reset xcheck: netlists ${netlists[*]}"
fi

# SIMULATION
iverilog -g2012 -o "$work/xcheck.vvp" -s reset_xcheck_tb "${defines[@]}" tests/xcheck/reset_xcheck_tb.sv \
  "${macros[@]}" "${design[@]}" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; echo "reset xcheck: FAIL, compile error"; exit 1; }

status=0
timeout 1800 vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1 || status=$?
grep '^reset xcheck' "$work/xcheck.log" | head -15

passed=0
[[ $status == 0 ]] && grep -qx 'reset xcheck: PASS' "$work/xcheck.log" && passed=1
# The broken run counts only when it ran to its summary and saw unknown values.
if [[ $broken == 1 ]]; then
  unknown=$(sed -nE 's/^reset xcheck: [0-9]+ samples of .*, ([0-9]+) with an unknown value$/\1/p' "$work/xcheck.log")
  if [[ $passed == 1 || -z $unknown || $unknown == 0 ]]; then
    echo "reset xcheck: FAIL, the broken run did not fail on unknown outputs (exit $status)"
    exit 1
  fi
  echo "reset xcheck: the broken run failed, as it must"
  exit 0
fi
if [[ $passed != 1 ]]; then
  [[ $status == 124 ]] && echo "reset xcheck: FAIL, timeout"
  echo "reset xcheck: FAIL"
  exit 1
fi
