#!/usr/bin/env python3
# ============================================================================
# spef_coupling.py    SPEF copy with scaled coupling capacitance
# ============================================================================

import argparse
import sys


def scale_spef(source, target, coupling, scale):
    section = ""
    coupled = 0
    unit_seen = False
    for line in source:
        fields = line.split()
        if fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
            keyword = fields[0]
            section = "cap" if keyword == "*CAP" else keyword
            if keyword == "*C_UNIT" and len(fields) == 3:
                unit_seen = True
                if scale != 1.0:
                    line = f"*C_UNIT {float(fields[1]) * scale:g} {fields[2]}\n"
        elif section == "cap" and len(fields) == 4:
            coupled += 1
            if coupling != 1.0:
                line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * coupling:g}\n"
        target.write(line)
    if not unit_seen:
        raise ValueError("no *C_UNIT line")
    if coupled == 0:
        raise ValueError("no coupling capacitors (two-node *CAP entries)")
    return coupled


def main(argv):
    parser = argparse.ArgumentParser(description="Write a SPEF with its coupling capacitors scaled.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--coupling", type=float, default=1.0,
                        help="factor on every two-node *CAP entry")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="factor on *C_UNIT, which scales every capacitance")
    args = parser.parse_args(argv)
    if args.coupling < 0 or args.scale <= 0:
        parser.error("the coupling factor must not be negative, the scale must be positive")
    try:
        with open(args.source) as source, open(args.target, "w") as target:
            coupled = scale_spef(source, target, args.coupling, args.scale)
    except (OSError, ValueError) as error:
        print(f"SPEF_COUPLING FAIL {args.source}: {error}", file=sys.stderr)
        return 1
    print(f"SPEF_COUPLING {args.target}: {coupled} coupling entries x{args.coupling:g}, "
          f"C_UNIT x{args.scale:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
