#!/bin/bash
# Proves rtl/tlr_crc.sv (or the file given) equal to the single-tree CRC of
# tests/cases/crc_reference.sv, registers included, with Yosys's equiv passes. Matched registers are cut,
# so each output and each next state is proven over one cycle.
set -u
cd "$(dirname "$0")/.."
design=${1:-rtl/tlr_crc.sv}
work=${CRC_EQUIVALENCE_DIR:-build/crc_equivalence}
mkdir -p "$work"

cat > "$work/equivalence.ys" <<SCRIPT
read_slang tests/cases/crc_reference.sv --top tlr_crc_reference
design -stash reference
read_slang $design rtl/tlr_crc_part.sv rtl/tlr_crc_sum.sv --top tlr_crc
design -copy-from reference -as reference tlr_crc_reference
rename tlr_crc design
proc
opt_clean
equiv_make reference design equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_status -assert
SCRIPT

if ! timeout 300 yosys -q -l "$work/equivalence.log" "$work/equivalence.ys" > /dev/null 2>&1; then
    echo "crc equivalence: FAIL $design, see $work/equivalence.log"
    grep -E "ERROR|unproven" "$work/equivalence.log" | head -5
    exit 1
fi
proven=$(grep -Eo "Of those cells [0-9]+ are proven and 0 are unproven" "$work/equivalence.log")
if [ -z "$proven" ]; then
    echo "crc equivalence: FAIL no proof summary in $work/equivalence.log"
    exit 1
fi
echo "crc equivalence: PASS $design ($proven)"
