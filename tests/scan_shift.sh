#!/usr/bin/env bash
# Scan shift simulation of the stitched design: tests/scan_shift.sh [DATABASE_OR_NETLIST] [CHAIN_LIST]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/build/tlr/final.odb}
chains=${2:-$root/build/tlr/scan_chains.txt}
work=${SCAN_SHIFT_WORK:-$root/build/scan_shift}
macros=${SCAN_SHIFT_MACROS:-$root/model/macros/fakeram7_256x32.sv $root/model/macros/fakeram7_64x28.sv}
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM

for file in "$design" "$chains" $macros; do
  if [[ ! -f $file ]]; then
    echo "scan-shift: FAIL, $file is missing"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# netlist without the physical-only cells
case $design in
  *.odb)
    cat >"$work/write_netlist.tcl" <<EOF
read_db $design
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [\$inst getMaster]
  set signal 0
  foreach mterm [\$master getMTerms] {
    if {[\$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!\$signal} {
    dict set physical [\$master getName] 1
  }
}
write_verilog -remove_cells [dict keys \$physical] $work/netlist.v
EOF
    openroad -exit -no_init "$work/write_netlist.tcl" >"$work/write_netlist.log" 2>&1 || {
      tail -5 "$work/write_netlist.log"
      echo "scan-shift: FAIL, no netlist written from $design"
      exit 1
    }
    netlist=$work/netlist.v
    ;;
  *.v)
    netlist=$design
    ;;
  *)
    echo "scan-shift: FAIL, $design is neither a database nor a netlist"
    exit 1
    ;;
esac

# Cell models come from the kit's Liberty through Yosys, because their flops
# update in the nonblocking region. The kit's own Verilog flops update in the
# active region and race the zero-delay clock tree buffers.
libraries=$(ls "$liberty"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_2*.lib*)
yosys -q -l "$work/cells.log" -p "$(for lib in $libraries; do echo "read_liberty -ignore_miss_func $lib;"; done) write_verilog -noattr $work/cells.v" || {
  echo "scan-shift: FAIL, no cell models from the Liberty files"
  exit 1
}

# Liberty gives the clock gates no function, so they get a latch model here.
for gate in $(grep -o '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$netlist" | sort -u); do
  cat >>"$work/cells.v" <<EOF
module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done

# chain lengths and a probe on every flop, in chain order
awk '
  /^#/ { next }
  NF != 4 || $1 < last || $2 != count[$1] + 0 { print "scan-shift: bad line in the chain list: " $0 > "/dev/stderr"; exit 1 }
  {
    last = $1
    name = $3
    gsub(/\\/, "", name)
    count[$1]++
    probe[total++] = "dut.\\" name " .QN"
  }
  END {
    print "task load_chains;"
    print "  begin"
    offset = 0
    for (chain = 0; chain < 16; chain++) {
      print "    length[" chain "] = " count[chain] + 0 ";"
      print "    first[" chain "] = " offset ";"
      offset += count[chain]
    }
    print "  end"
    print "endtask"
    print "wire [" total - 1 ":0] flop_qn;"
    for (i = 0; i < total; i++)
      print "assign flop_qn[" i "] = " probe[i] ";"
  }' "$chains" >"$work/chains.vh" || {
  echo "scan-shift: FAIL, the chain list cannot be read"
  exit 1
}

iverilog -g2012 -o "$work/scan_shift.vvp" -I "$work" -s scan_shift_tb \
  "$root/tests/scan_shift_tb.sv" "$netlist" "$work/cells.v" $macros >"$work/compile.log" 2>&1 || {
  tail -20 "$work/compile.log"
  echo "scan-shift: FAIL, the netlist and testbench do not compile"
  exit 1
}
if ! timeout 3600 vvp -n "$work/scan_shift.vvp" | tee "$work/simulation.log"; then
  echo "scan-shift: FAIL, the simulation stopped"
  exit 1
fi

if ! grep -q '^scan-shift: 16 passed, 0 failed$' "$work/simulation.log"; then
  echo "scan-shift: FAIL"
  exit 1
fi
