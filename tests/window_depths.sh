#!/bin/bash
# Top-level testbench at the window depths that the sign-off bench cannot set
set -euo pipefail
cd "$(dirname "$0")/.."

depths=${WINDOW_DEPTHS:-"6 7 12"}
runs="workload random credits packing_rate deadline_wrap deadline_stall"
work=build/window_depths
rm -rf "$work"
mkdir -p "$work"

mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Verilator takes no UDP, so the clock gate gets a plain latch model here
cat > "$work/clock_gate_cell.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  logic enabled;
  always_latch
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
MODEL

# the bench with the depth set on its instance
for depth in $depths; do
  mkdir -p "$work/$depth"
  files=()
  for file in "${bench[@]}"; do
    if [ "$file" = tb/tlr_tb.sv ]; then
      sed -E "s/^(\s*)tlr dut \(/\1tlr #(.WINDOW_SECTORS($depth)) dut (/" "$file" > "$work/$depth/tlr_tb.sv"
      if ! grep -q "WINDOW_SECTORS($depth)) dut (" "$work/$depth/tlr_tb.sv"; then
        echo "window_depths: no instance dut of tlr found in $file"
        exit 1
      fi
      files+=("$work/$depth/tlr_tb.sv")
    else
      files+=("$file")
    fi
  done
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique -j 4 --top-module tlr_tb --Mdir "$work/$depth/obj" -o bench \
    "${design[@]}" model/macros/*.sv "$work/clock_gate_cell.sv" "${files[@]}" > "$work/$depth/build.log" 2>&1 || {
      grep -m 5 "%Error" "$work/$depth/build.log" || tail -5 "$work/$depth/build.log"
      echo "window_depths: build at $depth sectors failed"
      exit 1
    }
done

# A run passes when its last line of its own is BENCH PASS and nothing failed
failed=0
printf "%-8s %-14s %-8s %s\n" depth run result cycles_per_flit
for depth in $depths; do
  for run in $runs; do
    log="$work/$depth/$run.log"
    status=0
    timeout 300 "$work/$depth/obj/bench" +verilator+seed+1 "+test=$run" "+period_ns=$period" > "$log" 2>&1 || status=$?
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1 || true)
    rate=$(awk '$1 == "FIGURE" && $2 ~ /cycles_per_flit$/ && (worst == "" || $3 > worst) {worst = $3} END {print worst}' "$log")
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
      result=pass
    else
      result=FAIL
      failed=1
    fi
    printf "%-8s %-14s %-8s %s\n" "$depth" "$run" "$result" "${rate:--}"
    if [ "$result" = FAIL ]; then
      grep -m 3 -E 'BENCH FAIL|%Error|Assertion failed' "$log" || echo "  last line: $last"
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "WINDOW DEPTHS FAIL"
  exit 1
fi
echo "WINDOW DEPTHS PASS"
