# ============================================================================
# handoff_sdc.py    Self-contained hand-off constraints, one a mode and corner
# ============================================================================
# Run as: python3 scripts/handoff_sdc.py CONSTRAINTS_DIR SIGNOFF_DIR LAYOUT OUT_DIR LEVEL
# Writes OUT_DIR/LEVEL.MODE.CORNER.sdc for the modes func and shift and the
# corners slow, typ and fast.

import argparse
import hashlib
import json
import pathlib
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("constraints", type=pathlib.Path)
parser.add_argument("signoff", type=pathlib.Path, help="the level's sign-off run folder")
parser.add_argument("layout", type=pathlib.Path, help="the level's final database")
parser.add_argument("out", type=pathlib.Path)
parser.add_argument("level")
args = parser.parse_args()

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")

RULE = "# " + "=" * 76
SECTION = "# " + "-" * 76
BANNER = re.compile(r"^# (\S+\.sdc)\s{2,}(.+?)\s*$")
SIBLING = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+\.sdc)\]\s*$")
SOURCE = re.compile(r"(^|[;\[{])\s*source\s")
# The port-budget helper, the folder it is found in, and its settings
HELPER = ("set bdm_constraints [file dirname [info script]]",
          "if {[info exists ::env(BDM_CONSTRAINTS)]} {",
          "  set bdm_constraints $::env(BDM_CONSTRAINTS)",
          "}",
          "source [file join $bdm_constraints port_budget.tcl]")
WINDOW = re.compile(r"^set (?:::)?bdm_reference_window ([\d.]+)\s*$")
BUDGET = re.compile(r"\{\*\}\[port_budget (\w+) (input|output) (max|min) ([-\d.]+)\]")
PROPAGATED = ["if {[info exists ::clock_tree_built] && $::clock_tree_built} {",
              "  set_propagated_clock [all_clocks]",
              "}"]
# Words that tie a file to the sign-off tool, the flow or another file
LEFT_OVER = ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_tree_built", "bdm_",
             "port_budget", "info script", "$::")


def stop(message):
    print(f"handoff_sdc.py: {message}", file=sys.stderr)
    sys.exit(1)


def read(name):
    path = args.constraints / name
    try:
        return path.read_text().splitlines()
    except OSError as error:
        stop(f"cannot read {path} ({error})")


def sources(name):
    """The file and every sibling it sources, in reading order."""
    files = [name]
    for line in read(name):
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
# An ECO's run also reads its start database, so the layout is found by
# its digest among the final databases that the run read.
layouts = [name for name in inputs if name.endswith("/6_final.odb")]
if not layouts:
    stop(f"{args.signoff / 'report.json'} names no final database")
if not args.layout.is_file() or digest(args.layout) not in {inputs[name] for name in layouts}:
    stop(f"the sign-off run read {', '.join(layouts)}, none of which is {args.layout}")
# The run records the files that its configuration names, not the siblings
# they source, so a sibling is held to a digest only where one is recorded.
for mode in MODES:
    top = f"{args.level}.{mode}.sdc"
    for name in sources(top):
        key = f"constraints/{name}"
        if (name == top or key in inputs) and inputs.get(key) != digest(args.constraints / name):
            stop(f"the sign-off run read another {key}")


# ----------------------------------------------------------------------------
# Inlined and resolved text of one mode and corner
# ----------------------------------------------------------------------------

def banner(name):
    """The file's description and its lines after the banner."""
    text = read(name)
    match = BANNER.match(text[1]) if len(text) > 2 else None
    if not match or text[0] != RULE or text[2] != RULE or match.group(1) != name:
        stop(f"{name} does not open with its banner")
    body = text[3:]
    while body and not body[0].strip():
        body = body[1:]
    return match.group(2), body


def expand(name, corner, settings):
    """Lines of one file with its siblings inlined and its port budgets as numbers."""
    _, text = banner(name)
    lines = []
    at = 0
    while at < len(text):
        line = text[at]
        if text[at:at + len(PROPAGATED)] == PROPAGATED:
            lines += ["# The hand-off describes the routed layout, whose clock trees are built.",
                      "set_propagated_clock [all_clocks]"]
            at += len(PROPAGATED)
            continue
        if tuple(text[at:at + len(HELPER)]) == HELPER:
            if lines and lines[-1].startswith("# The flow reads a copy"):
                lines.pop()
            lines += [f"# Port budgets count from the reference latency of their clock at the {corner}",
                      f"# corner, widened by the window of {settings['window']:g} ns."]
            at += len(HELPER)
            continue
        if re.match(r"set (::)?bdm_reference \{", line):
            rows = [line]
            while " ".join(rows).count("{") > " ".join(rows).count("}"):
                at += 1
                if at >= len(text):
                    stop(f"{name}: unterminated bdm_reference")
                rows.append(text[at])
            at += 1
            body = " ".join(rows)
            for clock, slow, typ, fast in re.findall(r"(\w+)\s+\{slow ([-\d.]+) typ ([-\d.]+) fast ([-\d.]+)\}", body):
                settings["reference"][clock] = {"slow": float(slow), "typ": float(typ), "fast": float(fast)}
            if not settings["reference"]:
                stop(f"{name}: no reference latencies in bdm_reference")
            if lines and lines[-1].startswith("# Reference latenc"):
                lines.pop()
            continue
        window = WINDOW.match(line)
        if window:
            settings["window"] = float(window.group(1))
            at += 1
            continue
        at += 1
        sibling = SIBLING.match(line)
        if sibling:
            lines += [f"# From {sibling.group(1)}", ""]
            lines += expand(sibling.group(1), corner, settings)
            lines += ["", f"# End of {sibling.group(1)}"]
            continue
        if not line.lstrip().startswith("#") and SOURCE.search(line):
            stop(f"{name}: cannot inline '{line.strip()}'")

        def budget(match):
            clock, direction, side, value = match.groups()
            if clock not in settings["reference"] or settings["window"] is None:
                stop(f"{name}: no reference latency of clock {clock} ahead of its port budget")
            latency = settings["reference"][clock][corner]
            sign = 1 if direction == "input" else -1
            guard = settings["window"] if side == "max" else -settings["window"]
            return f"-clock {clock} -{side} {float(value) + sign * latency + guard:.3f}"
        lines.append(BUDGET.sub(budget, line))
    return lines


def generated(mode, corner):
    top = f"{args.level}.{mode}.sdc"
    description, _ = banner(top)
    description = f"{description}, {corner} corner"
    if len(description.split()) >= 10:
        stop(f"{top}: the description '{description}' is too long for a banner")
    name = f"{args.level}.{mode}.{corner}.sdc"
    siblings = sources(top)[1:]
    origin = f"constraints/{top}"
    if siblings:
        origin += f", with {' and '.join(siblings)} inlined where it is sourced,"
    note = (f"Generated by scripts/handoff_sdc.py from {origin} at the {corner} corner. Edit the "
            f"constraints and run make handoff-sdc rather than editing this file. Read it with the "
            f"{corner} Liberty and SPEF views; it sources nothing and needs no variable set.")
    lines = [RULE, f"# {name}    {description}", RULE, ""]
    lines += ["# " + line for line in textwrap.wrap(note, 76)]
    lines += [""] + expand(top, corner, {"reference": {}, "window": None})
    output = "\n".join(lines) + "\n"
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        for word in LEFT_OVER:
            if word in line:
                stop(f"{name} line {number}: '{word}' is left after the rewrite")
        if SOURCE.search(line):
            stop(f"{name} line {number}: a source is left after the rewrite")
    return name, output


args.out.mkdir(parents=True, exist_ok=True)
for mode in MODES:
    for corner in CORNERS:
        name, text = generated(mode, corner)
        (args.out / name).write_text(text)
        print(f"handoff_sdc.py: wrote {args.out / name}")
