#!/bin/sh
# ============================================================================
# run.sh    Partition BIST write hold, on the RTL and a broken copy
# ============================================================================

set -e

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
RTL=${RTL:-$ROOT/rtl}
WORK=${1:-${WORK:-$ROOT/build/bist_hold}}
PDK=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
SRAM=$PDK/sg13g2_sram/verilog
CELLS=$PDK/sg13g2_stdcell/verilog

rm -rf "$WORK" && mkdir -p "$WORK"

# Build and run on one copy of the RTL
bench() {
  name=$1
  rtl=$2
  files=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(sys.argv[2] + "/" + f.split("/", 1)[1] for f in design["files"]))
' "$ROOT/designs/bdm_part.json" "$rtl") || { echo "BIST_HOLD FAIL: file list"; exit 1; }
  verilator --binary --timing -DFUNCTIONAL --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -O1 \
    --top-module tb_bist_hold -Mdir "$WORK/$name/obj" \
    "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" \
    $files "$HERE/tb_bist_hold.sv" > "$WORK/$name/build.log" 2>&1 \
    || { tail -20 "$WORK/$name/build.log"; echo "BIST_HOLD FAIL: build of $name"; exit 1; }
  # The RTL's own checks report and go on, so the bench's counts decide.
  "$WORK/$name/obj/Vtb_bist_hold" +verilator+error+limit+100000 > "$WORK/$name/run.log" 2>&1 || true
  grep "^BIST_HOLD" "$WORK/$name/run.log" | sed "s/^/$name: /"
}

# Design
mkdir -p "$WORK/rtl"
bench rtl "$RTL"
grep -q "^BIST_HOLD PASS" "$WORK/rtl/run.log" && ! grep -q "%Error" "$WORK/rtl/run.log" \
  || { grep "%Error" "$WORK/rtl/run.log" | head -5; echo "BIST_HOLD FAIL on the RTL"; exit 1; }

# The same RTL with BIST busy left out of the write hold must fail.
mkdir -p "$WORK/no_busy_hold"
cp -r "$RTL" "$WORK/no_busy_hold/rtl"
sed -i 's/assign bist_hold    = bist_clear | bist_busy;/assign bist_hold    = bist_clear;/' "$WORK/no_busy_hold/rtl/wr_ctrl.sv"
if cmp -s "$RTL/wr_ctrl.sv" "$WORK/no_busy_hold/rtl/wr_ctrl.sv"; then
  echo "BIST_HOLD FAIL: write hold not found in wr_ctrl.sv"; exit 1
fi
bench no_busy_hold "$WORK/no_busy_hold/rtl"
grep -q "^BIST_HOLD FAIL" "$WORK/no_busy_hold/run.log" \
  || { echo "BIST_HOLD FAIL: the copy without the busy hold passes"; exit 1; }

echo "BIST_HOLD PASS"
