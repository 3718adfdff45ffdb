#!/usr/bin/env bash
set -euo pipefail

# Usage: views.sh DATABASE OUT SPEF PARTITION_LEF
database=$1
out=$2
spef=$3
part_lef=$4
threads=${NUM_CORES:-4}

mkdir -p "$out/sdc"
sed '/set_driving_cell/d' constraints/fit_top/flow.sdc > "$out/sdc/flow.sdc"

run_view() {
  local log=$1
  shift
  if ! env "$@" VIEW_DB="$database" VIEW_OUT="$out" VIEW_SPEF="$spef" PART_LEF="$part_lef" \
      openroad -no_splash -exit -threads "$threads" flow/fit_top/views.tcl > "$out/$log.log" 2>&1; then
    tail -20 "$out/$log.log"
    exit 1
  fi
}

# TIMING AND ABSTRACT VIEWS
for corner in slow fast typical; do
  run_view "$corner" VIEW_CORNER="$corner"
done

# MODE CONSTRAINTS
for mode in func shift bist; do
  run_view "sdc_$mode" VIEW_CORNER=slow VIEW_MODE="$mode"
done

# LAYOUT, NETLIST AND PARASITICS
# One set of extraction rules serves every ASAP7 corner, so the three SPEF names link one file.
results=$(dirname "$database")
cp "$results/6_final.gds" "$out/fit_top.gds"
cp "$results/6_final.v" "$out/fit_top.v"
for corner in slow fast typical; do
  ln -f "$spef" "$out/fit_top_$corner.spef"
done
