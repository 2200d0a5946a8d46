#!/bin/sh
# ============================================================================
# run.sh    Builds and runs the soft-output stall test
# ============================================================================

set -e

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
RTL=${RTL:-$ROOT/rtl}
WORK=${1:-${WORK:-$ROOT/build/so_stall}}
PDK=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
SRAM=$PDK/sg13g2_sram/verilog
CELLS=$PDK/sg13g2_stdcell/verilog

mkdir -p "$WORK"

# Vectors
python3 "$HERE/make_cases.py" "$WORK/cases.hex" "$RTL" || { echo "SO_STALL FAIL: vectors"; exit 1; }

# File list of the partition
FILES=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(sys.argv[2] + "/" + f.split("/", 1)[1] for f in design["files"]))
' "$ROOT/designs/bdm_part.json" "$RTL") || { echo "SO_STALL FAIL: file list"; exit 1; }

# Build
verilator --binary --timing --assert -DFUNCTIONAL --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -O2 --threads 1 -j 2 \
  --top-module tb_so_stall -Mdir "$WORK/obj" \
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" \
  $FILES "$HERE/tb_so_stall.sv" > "$WORK/build.log" 2>&1 \
  || { tail -20 "$WORK/build.log"; echo "SO_STALL FAIL: build"; exit 1; }

# Run
# The error limit is raised so that the run goes on past an assertion of the
# RTL and the bench shows the word lost with it. Any error message still
# fails the test.
status=0
timeout 300 "$WORK/obj/Vtb_so_stall" +cases="$WORK/cases.hex" +verilator+error+limit+1000 \
  > "$WORK/run.log" 2>&1 || status=$?
grep -v "^- " "$WORK/run.log" || true
if grep -q "%Error" "$WORK/run.log"; then
  echo "SO_STALL FAIL: error messages in the run"; exit 1
fi
[ "$status" -ne 124 ] || { echo "SO_STALL FAIL: time-out"; exit 1; }
[ "$status" -eq 0 ] || { echo "SO_STALL FAIL: simulation exit status $status"; exit 1; }
grep -q "^SO_STALL PASS" "$WORK/run.log" \
  || { grep -q "^SO_STALL FAIL" "$WORK/run.log" || echo "SO_STALL FAIL: no result"; exit 1; }
