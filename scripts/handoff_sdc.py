# ============================================================================
# handoff_sdc.py    Hand-off constraints with resolved port budget references
# ============================================================================
# Run as: python3 scripts/handoff_sdc.py CONSTRAINTS_DIR SIGNOFF_DIR LAYOUT OUT_DIR LEVEL

import argparse
import hashlib
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("constraints", type=pathlib.Path)
parser.add_argument("signoff", type=pathlib.Path, help="the level's sign-off run folder")
parser.add_argument("layout", type=pathlib.Path, help="the level's final database")
parser.add_argument("out", type=pathlib.Path)
parser.add_argument("level")
args = parser.parse_args()

HELPER_SOURCE = re.compile(r"^source /opt/signoff/sdc\.tcl\s*$")
ARRIVAL = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\s*$")
SIBLING = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+\.sdc)\]\s*$")
REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^}]+)\}\]")
PROPAGATED = ["if {[info exists ::clock_tree_built] && $::clock_tree_built} {",
              "  set_propagated_clock [all_clocks]",
              "}"]
CORNERS = ("slow", "typ", "fast")


def stop(message):
    print(f"handoff_sdc.py: {message}", file=sys.stderr)
    sys.exit(1)


def sources(name):
    """The file and every sibling it sources, in reading order."""
    files = [name]
    for line in (args.constraints / name).read_text().splitlines():
        match = SIBLING.match(line)
        if match:
            files += sources(match.group(1))
    return files


# ----------------------------------------------------------------------------
# Sign-off run of this layout and these constraints
# ----------------------------------------------------------------------------

def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


try:
    inputs = json.loads((args.signoff / "report.json").read_text())["inputs"]
except (OSError, ValueError, KeyError) as error:
    stop(f"no inputs in {args.signoff / 'report.json'} ({error})")
layouts = [name for name in inputs if name.endswith("/6_final.odb")]
if len(layouts) != 1:
    stop(f"{args.signoff / 'report.json'} names {len(layouts)} final databases")
if not args.layout.is_file() or digest(args.layout) != inputs[layouts[0]]:
    stop(f"the sign-off run timed {layouts[0]}, which differs from {args.layout}")
for mode in ("func", "shift"):
    name = f"constraints/{args.level}.{mode}.sdc"
    if inputs.get(name) != digest(args.constraints / f"{args.level}.{mode}.sdc"):
        stop(f"the sign-off run read another {name}")


# ----------------------------------------------------------------------------
# References as the sign-off runs applied them
# ----------------------------------------------------------------------------

# The sign-off times each corner in a session of its own, so the register
# nearest the mean arrival is chosen afresh at each corner.
def references(mode):
    found = {}
    timing = args.signoff / "timing" / mode
    if not timing.is_dir():
        stop(f"no sign-off timing of mode {mode} in {timing}")
    for folder in sorted(timing.iterdir()):
        corner = folder.name.split("_")[0]
        if corner not in CORNERS:
            stop(f"corner {folder.name} in {timing} is not one of {', '.join(CORNERS)}")
        effective = folder / "effective.sdc"
        if not effective.is_file():
            stop(f"missing {effective}")
        pins = {}
        for line in effective.read_text().splitlines():
            match = REFERENCE.search(line)
            if match:
                pins.setdefault(match.group(1), set()).add(match.group(2))
        for clock, names in pins.items():
            if len(names) != 1:
                stop(f"{effective}: clock {clock} has {len(names)} reference pins")
            found.setdefault(clock, {})[corner] = names.pop()
    for clock, corners in found.items():
        missing = [corner for corner in CORNERS if corner not in corners]
        if missing:
            stop(f"mode {mode}: no reference of clock {clock} at {', '.join(missing)}")
    return found


modes = {}
for mode in ("func", "shift"):
    for name in sources(f"{args.level}.{mode}.sdc"):
        modes.setdefault(name, {})[mode] = references(mode)


# ----------------------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------------------

def resolved(name, variable, clock):
    choices = {mode: table.get(clock) for mode, table in modes[name].items()}
    if None in choices.values():
        stop(f"{name}: clock {clock} has no reference pin in sign-off mode "
             + ", ".join(mode for mode, pins in choices.items() if pins is None))
    first = next(iter(choices.values()))
    if any(pins != first for pins in choices.values()):
        stop(f"{name}: the modes {', '.join(choices)} that read it chose different reference pins for {clock}")
    width = max(len(corner) for corner in CORNERS)
    lines = [f"set {variable}_reference {{"]
    lines += [f"  {corner:<{width}} {{{first[corner]}}}" for corner in CORNERS]
    lines += ["}",
              f"set {variable} [list -clock {clock} -reference_pin "
              f"[get_pins [dict get ${variable}_reference $::bdm_corner]]]"]
    return lines


def rewrite(name):
    text = (args.constraints / name).read_text().splitlines()
    lines = []
    at = 0
    while at < len(text):
        line = text[at]
        if text[at:at + len(PROPAGATED)] == PROPAGATED:
            lines += ["# The hand-off describes the routed layout, whose clock trees are built.",
                      "set_propagated_clock [all_clocks]"]
            at += len(PROPAGATED)
            continue
        if HELPER_SOURCE.match(line):
            lines += [
                "# Port budgets count from the clock pin of the register that the sign-off",
                "# run found nearest the mean clock arrival, which differs by corner. Set",
                "# bdm_corner to the corner of the Liberty and SPEF views read (slow, typ",
                "# or fast) first. Resolved by handoff_sdc.py from the sign-off runs.",
                "if {![info exists ::bdm_corner] || $::bdm_corner ni {slow typ fast}} {",
                "  error \"set bdm_corner to slow, typ or fast before reading the constraints\"",
                "}"]
        else:
            match = ARRIVAL.match(line)
            if match:
                lines += resolved(name, *match.groups())
            else:
                lines.append(line)
        at += 1
    output = "\n".join(lines) + "\n"
    for word in ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_tree_built"):
        if word in output:
            stop(f"{name}: '{word}' is left after the rewrite")
    return output


args.out.mkdir(parents=True, exist_ok=True)
for name in modes:
    (args.out / name).write_text(rewrite(name))
    print(f"handoff_sdc.py: wrote {args.out / name}")
