#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

contexts_values=("$@")
[[ $# -eq 0 ]] && contexts_values=(4 12)
work=build/verif/long_fiber
mkdir -p "$work"

status=0
summary=()
for contexts in "${contexts_values[@]}"; do
  run=$work/contexts_$contexts
  rm -rf "$run"
  mkdir -p "$run"

  # RTL COPY
  # Only the copy's package changes, so the run uses the same RTL at another size.
  cp -r rtl "$run/rtl"
  sed -i -E "s/^(\s*localparam int CONTEXTS\s*=\s*)[0-9]+;/\1$contexts;/" "$run/rtl/fit_pkg.sv"
  if ! grep -qE "localparam int CONTEXTS\s*=\s*$contexts;" "$run/rtl/fit_pkg.sv"; then
    echo "long fiber: FAIL, CONTEXTS not set to $contexts in the copy of fit_pkg"
    exit 1
  fi

  # BUILD
  sources=("$run/rtl/fit_pkg.sv" tb/sram_fault_pkg.sv models/fakeram_256x64.sv models/fakeram7_128x64.sv)
  sources+=($(ls "$run"/rtl/*.sv | grep -v '/fit_pkg.sv$'))
  sources+=(tb/fit_tb.sv)
  if ! timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert -O1 \
       --top-module fit_tb -Mdir "$run/obj" -j 3 "${sources[@]}" > "$run/build.log" 2>&1; then
    tail -20 "$run/build.log"
    echo "long fiber: FAIL, build at CONTEXTS $contexts"
    exit 1
  fi

  # RUN
  result=0
  timeout 600 "$run/obj/Vfit_tb" +test=long_fiber +period_ns=1.25 > "$run/run.log" 2>&1 || result=$?
  lane_rate=$(sed -n 's/^FIGURE long_fiber_lane_coords_per_cycle //p' "$run/run.log")
  all_rate=$(sed -n 's/^FIGURE long_fiber_coords_per_cycle //p' "$run/run.log")
  grep -E '^(CONTEXTS|long_fiber:|BENCH FAIL)' "$run/run.log" | head -10 || true
  if [[ $result != 0 ]] || ! grep -qx 'BENCH PASS' "$run/run.log" || grep -q 'BENCH FAIL' "$run/run.log"; then
    echo "long fiber: FAIL, run at CONTEXTS $contexts does not pass (exit $result, see $run/run.log)"
    status=1
    continue
  fi
  if [[ -z $lane_rate || -z $all_rate ]]; then
    echo "long fiber: FAIL, run at CONTEXTS $contexts printed no rate"
    status=1
    continue
  fi
  summary+=("$(printf 'CONTEXTS %2d  long lane %s  all lanes %s' "$contexts" "$lane_rate" "$all_rate")")
done

# RATES
for line in "${summary[@]}"; do
  echo "long fiber: $line"
done
[[ $status == 0 ]] || exit 1
echo "long fiber: PASS"
