#!/bin/bash
# Four-state Icarus run of the RTL: no control output is unknown after reset
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/xcheck
rm -rf "$work"
mkdir -p "$work"

kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
macros=(model/macros/fakeram7_256x32.sv model/macros/fakeram7_64x28.sv)

# Icarus reads no packed-array parameters, so Yosys elaborates the RTL first
# (proc only, no optimisation). Its muxes merge unknown selects where the
# RTL's if statements would pick a branch, which makes the check stricter.
cat > "$work/cell_stubs.sv" <<'STUB'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
STUB
yosys -q -l "$work/yosys.log" -p "read_slang --empty-blackboxes --blackboxed-module fakeram7_256x32 \
  --blackboxed-module fakeram7_64x28 ${design[*]} ${macros[*]} $work/cell_stubs.sv; hierarchy -top tlr; proc; \
  opt_clean; write_verilog -noattr $work/tlr_elaborated.v" || {
  echo "XCHECK FAIL: Yosys could not elaborate the RTL"
  exit 1
}

# the macros' own models and the kit's RVT clock gate; Icarus says sorry
# about the cells' edge-sensitive ifnone paths, whose timing is not used
if ! iverilog -g2012 -s tlr_xcheck_tb -o "$work/xcheck" "$work/tlr_elaborated.v" "${macros[@]}" "$kit_cells" \
    tests/xcheck_tb.sv > "$work/build.log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$work/build.log" | head -20
  echo "XCHECK FAIL: the bench does not build under Icarus"
  exit 1
fi

timeout 600 vvp -n "$work/xcheck" > "$work/run.log" 2>&1 || true
grep -E "^XCHECK" "$work/run.log" || true
if [ "$(grep -E '^XCHECK' "$work/run.log" | tail -1 | cut -d' ' -f2)" != PASS ]; then
  tail -3 "$work/run.log"
  echo "XCHECK FAIL"
  exit 1
fi
