# ============================================================================
# view_derate.py    Carry the derate into a view's input checks
# ============================================================================
# Run as: python3 scripts/view_derate.py LIB TSV [--out LIB] [--tolerance NS]

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lib", help="view as write_timing_model wrote it")
parser.add_argument("tsv", help="figures of scripts/view_derate.tcl")
parser.add_argument("--out", help="corrected view, by default the view itself")
parser.add_argument("--tolerance", type=float, default=0.002,
                    help="largest difference in ns between the view and the figure without derates")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print("VIEW_DERATE FAIL: " + message)


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

figures = {}
with open(args.tsv) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"VIEW_DERATE FAIL: {args.tsv} line {number} is not a figure: {line.strip()}")
        port, edge, check, clock, plain, derated = fields
        figures[(port, edge, check, clock)] = (float(plain), float(derated))
if not figures:
    sys.exit(f"VIEW_DERATE FAIL: no figures in {args.tsv}")

# ----------------------------------------------------------------------------
# Check tables
# ----------------------------------------------------------------------------

# Only the setup and hold tables are shifted. The clock-to-output tables stay
# as written, because the timing that reads the view derates them as cell
# delays, early and late, which a single shifted table could serve on one
# side only.
checks = {"setup_rising": "setup", "hold_rising": "hold"}
left = {"rising_edge", "min_clock_tree_path", "max_clock_tree_path"}

with open(args.lib) as handle:
    lines = handle.read().split("\n")

pin = related = timing_type = edge = None
used = set()
shifts = []
for index, line in enumerate(lines):
    text = line.strip()
    match = re.match(r'pin\("([^"]+)"\)', text)
    if match:
        pin = match.group(1)
        continue
    if text.startswith("timing()"):
        related = timing_type = edge = None
        continue
    match = re.match(r'related_pin\s*:\s*"([^"]+)"', text)
    if match:
        related = match.group(1)
        continue
    match = re.match(r"timing_type\s*:\s*(\w+)", text)
    if match:
        timing_type = match.group(1)
        if timing_type not in checks and timing_type not in left:
            fail(f"{pin}: timing type {timing_type} is neither a check nor a table left as written")
        continue
    match = re.match(r"(rise|fall)_constraint\(", text)
    if match:
        edge = match.group(1)
        continue
    match = re.match(r'values\("([^"]+)"\)', text)
    if match and edge and timing_type in checks:
        key = (pin, edge, checks[timing_type], related)
        if key not in figures:
            fail(f"no figure for {' '.join(key)}")
            edge = None
            continue
        if "," in match.group(1):
            fail(f"{' '.join(key)} is not a scalar check")
        value = float(match.group(1))
        plain, derated = figures[key]
        if abs(value - plain) > args.tolerance:
            fail(f"{' '.join(key)}: view {value:.5f} ns, {plain:.5f} ns timed without derates")
        shift = derated - plain
        lines[index] = line.replace(match.group(1), f"{value + shift:.5f}")
        used.add(key)
        shifts.append(shift)
        edge = None
    elif match and timing_type in checks:
        fail(f"{pin}: values outside a constraint table")

for key in sorted(set(figures) - used):
    fail(f"figure without a check in the view: {' '.join(key)}")
if not shifts:
    fail("no check tables in the view")

if failures:
    sys.exit(f"VIEW_DERATE FAIL: {len(failures)} problems, {args.lib} left as it was")

lines = [re.sub(r'^(\s*comment\s*:\s*)"";', r'\1"input checks derated by view_derate.py";', line, count=1)
         for line in lines]
with open(args.out or args.lib, "w") as handle:
    handle.write("\n".join(lines))
print(f"VIEW_DERATE {args.lib}: {len(shifts)} checks shifted by {min(shifts):+.3f} to {max(shifts):+.3f} ns")
