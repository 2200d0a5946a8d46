#!/bin/sh
# ============================================================================
# run.sh    Builds and runs the four-state reset test
# ============================================================================

set -e

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
RTL=${RTL:-$ROOT/rtl}
WORK=${1:-${WORK:-$ROOT/build/reset_x}}
PDK=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
SRAM=$PDK/sg13g2_sram/verilog
CELLS=$PDK/sg13g2_stdcell/verilog

mkdir -p "$WORK"

# File list of the top
FILES=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(sys.argv[2] + "/" + f.split("/", 1)[1] for f in design["files"]))
' "$ROOT/designs/bdm_top.json" "$RTL") || { echo "RESET_X FAIL: file list"; exit 1; }

# Build
# Icarus prints many "sorry" notes on the kit's specify blocks and on
# sensitivity lists, which do not change the result, so only the exit code
# decides and those notes are left out of the listing.
iverilog -g2012 -DFUNCTIONAL -o "$WORK/tb_reset_x.vvp" -s tb_reset_x \
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" \
  $FILES "$HERE/tb_reset_x.sv" > "$WORK/build.log" 2>&1 \
  || { grep -v "sorry: ifnone\|sorry: constant selects" "$WORK/build.log" \
         | grep "error:\|sorry:\|syntax error\|error(s)" | head -20
       echo "RESET_X FAIL: build"; exit 1; }

# Run
vvp -n "$WORK/tb_reset_x.vvp" > "$WORK/run.log" 2>&1 || true

# Assertions in the RTL may fire on unknown state at power-up. From the
# assertion of the resets on, every assertion message is a failure.
awk '
  /^resets asserted/ { armed = 1 }
  /^ERROR:/          { if (armed) failures++; else early++ }
  armed              { print }
  END {
    if (early) printf "%d assertion messages before reset, not counted\n", early
    if (failures) printf "RESET_X FAIL: %d assertion messages after reset\n", failures
    exit failures ? 1 : 0
  }
' "$WORK/run.log"
grep -q "^RESET_X PASS\|^RESET_X FAIL" "$WORK/run.log" \
  || { echo "RESET_X FAIL: simulation ended without a result"; exit 1; }
grep -q "^RESET_X PASS" "$WORK/run.log"
