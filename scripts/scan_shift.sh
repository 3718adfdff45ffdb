#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell

broken=none
case ${1:-} in
  --broken) broken=all; shift ;;
  --broken-reset) broken=reset; shift ;;
esac
level=${1:-}
shift || true

case $level in
  fit_part)
    netlists=("${@:-$root/build/fit_part/results/asap7/fit_part/eco/6_final.v}")
    level_define=()
    length_limit=100  # a chain holds one segment of each of the eight partitions
    ;;
  fit_top)
    if [[ $# -gt 0 ]]; then
      netlists=("$@")
    else
      netlists=("$root/build/fit_top/results/asap7/fit_top/eco/6_final.v"
                "$root/build/fit_part/results/asap7/fit_part/eco/6_final.v")
    fi
    level_define=(-DLEVEL_TOP)
    length_limit=800
    ;;
  *)
    echo "usage: $0 [--broken|--broken-reset] fit_part|fit_top [NETLIST...]" >&2
    exit 2
    ;;
esac

work=${SHIFT_WORK:-$root/build/verif/shift_$level}
case $broken in
  all) work=${work}_broken ;;
  reset) work=${work}_broken_reset ;;
esac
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

# RESET BYPASS
# --broken-reset keeps test_mode high, so the ring domain still shifts on core_clk. In the copies,
# test_mode is tied low only on the cells between each core_rst_sync_n or ring_rst_sync_n net and
# the test_mode buffers, so every reset_sync output follows its stage2 flop as without the bypass.
if [[ $broken == reset ]]; then
  tclsh /dev/stdin "${prepared[@]}" <<'TCL' | tee "$work/reset_bypass.log" || { echo "scan shift: FAIL, reset bypass not found"; exit 1; }
set found 0
foreach path $argv {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set statements [split $text ";"]
  set module ""
  set modules {}
  set drivers {}
  set loads {}
  set cells {}
  set index -1

  # INSTANCES
  foreach statement $statements {
    incr index
    if {[regexp {(?:^|\s)module\s+(\S+)} $statement -> name]} {
      set module $name
      lappend modules $module
    }
    if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$} $statement -> cell instance body]} continue
    if {$cell in {module input output inout wire assign}} continue
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      set net [string trim $net]
      dict set pins $pin $net
      if {$pin eq "Y"} {
        dict set drivers [list $module $net] $index
      } else {
        dict lappend loads [list $module $net] $index
      }
    }
    dict set cells $index [list $module $cell $pins]
  }

  foreach module $modules {
    # TEST_MODE BUFFERS
    set tree [dict create test_mode 1]
    set pending {test_mode}
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {![dict exists $loads [list $module $net]]} continue
      foreach load [dict get $loads [list $module $net]] {
        lassign [dict get $cells $load] - cell pins
        if {![regexp {^(BUF|HB)} $cell] || ![dict exists $pins Y]} continue
        set output [dict get $pins Y]
        if {![dict exists $tree $output]} {
          dict set tree $output 1
          lappend pending $output
        }
      }
    }

    # MUX CONE
    # Walked back from the synchronized reset as far as flops, ports and the test_mode buffers.
    foreach reset {core_rst_sync_n ring_rst_sync_n} {
      if {![dict exists $drivers [list $module $reset]]} continue
      set ties 0
      set visited {}
      set pending [list [dict get $drivers [list $module $reset]]]
      while {[llength $pending] && [dict size $visited] < 32} {
        set pending [lassign $pending cell_index]
        if {[dict exists $visited $cell_index]} continue
        dict set visited $cell_index 1
        lassign [dict get $cells $cell_index] - cell pins
        if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} $cell]} continue
        dict for {pin net} $pins {
          if {$pin eq "Y"} continue
          if {[dict exists $tree $net]} {
            set statement [lindex $statements $cell_index]
            regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\(1'b0)" statement
            lset statements $cell_index $statement
            incr ties
          } elseif {[dict exists $drivers [list $module $net]]} {
            lappend pending [dict get $drivers [list $module $net]]
          }
        }
      }
      if {[dict size $visited] >= 32 || $ties == 0} {
        puts "reset bypass: none found in $module behind $reset"
        exit 1
      }
      puts "reset bypass: $module $reset, test_mode tied low on $ties pins of [dict size $visited] cells"
      incr found
    }
  }

  set channel [open $path w]
  puts -nonewline $channel [join $statements ";"]
  close $channel
}
if {$found == 0} {
  puts "reset bypass: no synchronized reset in the netlists"
  exit 1
}
TCL
fi

# CHAINS
tclsh "$root/tests/scan/scan_chains.tcl" "$level" "$work/chains.txt" "${prepared[@]}" | tee "$work/chains.log" \
  || { echo "scan shift: FAIL, chain trace"; exit 1; }
chains=$(wc -l < "$work/chains.txt")

# SIMULATION
# --broken shifts with test_mode low. The reset synchronizers then drive their resets from the
# shifted pattern and the ring domain stays on ring_clk, so the chains must fail.
test_mode="1'b1"
[[ $broken == all ]] && test_mode="1'b0"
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
if [[ $broken != none ]]; then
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
