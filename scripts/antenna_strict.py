#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py    Antenna ratios under a stricter copy of the kit's deck
# ============================================================================
"""Runs the kit's KLayout antenna deck on a final GDS with a driver's
diffusion counted as protection only on the layers that already join it to
the gate, and lists every gate above the rule's limit by net.

The kit's deck takes a diode's presence from the complete net, so a gate
whose driver is reached only through a higher metal passes the lower metal
steps. The copy made here sets each step's ratio to zero only where the net
holds diffusion at that step, and reads every ratio against the limit for
gates without a diode. The copy is written under the work folder at each
run and is never kept in the repository.

Each marker is traced in the layout to the pin it reaches and mapped to the
database next to the GDS. The level passes when no gate is above the
project's allowance.

Usage: antenna_strict.py LEVEL --gds GDS [--top-cell NAME] [--odb ODB]
       [--sub CELL=ODB] [--work DIR] [--timeout S] [--report-only]
"""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

import klayout.db as kdb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_DECK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout",
                        "tech", "drc", "rule_decks", "antenna.drc")

RULE_LIMIT = 200.0
ALLOWED = 220.0

# Stricter deck, as edits of the kit's text
# Each edit must match exactly once, so that a changed kit deck stops the
# check instead of leaving the kit's own protection rule in place.
DECK_EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", lambda m: "0"),
    (r"\{ var =>", lambda m: '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", lambda m: "area(d) > 0.16 ? 0 : " + m.group(0)),
    (r"(?m)^ *script_dir = .*$", None),
]

# Layer steps of the deck, in process order, with the cumulative ratio each reads
METALS = [("Metal1", "m1"), ("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"), ("Metal5", "m5"),
          ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]
VIAS = [("Via1", "v1"), ("Via2", "v2"), ("Via3", "v3"), ("Via4", "v4"), ("TopVia1", "tv1"),
        ("TopVia2", "tv2")]
STEPS = {}
for index, (name, short) in enumerate(METALS):
    for rule in ("b", "e"):
        STEPS[f"Ant.{rule}_{name}"] = (index, "m1_ratio" if index == 0 else f"sum_m1_{short}", f"{short}_ratio")
for index, (name, short) in enumerate(VIAS):
    for rule in ("d", "f"):
        STEPS[f"Ant.{rule}_{name}"] = (index + 0.5, "sum_v1" if index == 0 else f"sum_v1_{short}",
                                       f"{short}_ratio")

# GDS layers for the trace from a gate to its pin
TRACE_LAYERS = [("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29),
                ("Metal3", 30), ("Via3", 49), ("Metal4", 50), ("Via4", 66), ("Metal5", 67),
                ("TopVia1", 125), ("TopMetal1", 126), ("TopVia2", 133), ("TopMetal2", 134)]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Deck and run
# ----------------------------------------------------------------------------

def make_deck(kit_deck, path):
    if not os.path.isfile(kit_deck):
        raise CheckError(f"kit deck missing: {kit_deck}")
    text = open(kit_deck).read()
    script_dir = os.path.dirname(os.path.abspath(kit_deck))
    for pattern, edit in DECK_EDITS:
        if edit is None:
            edit = lambda m: f"script_dir = '{script_dir}'"
        text, count = re.subn(pattern, edit, text)
        if count != 1:
            raise CheckError(f"kit deck changed: {pattern} matched {count} times, not once")
    with open(path, "w") as out:
        out.write(text)


def run_deck(deck, gds, top_cell, report, log, timeout):
    klayout = shutil.which("klayout")
    if klayout is None:
        raise CheckError("klayout not found")
    if os.path.exists(report):
        os.remove(report)
    command = [klayout, "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top_cell}",
               "-rd", f"report={report}", "-rd", "threads=1"]
    start = time.time()
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"klayout timed out after {timeout} s (log {log})")
    if status != 0:
        raise CheckError(f"klayout ended with status {status} (log {log})")
    if not os.path.isfile(report):
        raise CheckError(f"klayout wrote no report (log {log})")
    return time.time() - start


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def parse_report(path, top_cell):
    try:
        root = ET.parse(path).getroot()
    except (ET.ParseError, OSError) as error:
        raise CheckError(f"report unreadable: {path}: {error}")
    categories = {node.findtext("name") for node in root.iter("category") if node.findtext("name")}
    missing = [step for step in STEPS if step.startswith(("Ant.b_", "Ant.d_")) and step not in categories]
    if root.find("items") is None or missing:
        raise CheckError(f"report incomplete: {path}: no items section or no category {missing[:3]}")
    if root.findtext("top-cell") != top_cell:
        raise CheckError(f"report is of cell {root.findtext('top-cell')}, not {top_cell}")

    markers = []
    for item in root.find("items").iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell")
        polygon, ratios = None, {}
        for value in item.iter("value"):
            text = value.text or ""
            shape = re.fullmatch(r"(?:polygon|box): \(([-\d.,;]+)\)", text)
            number = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if shape:
                points = [tuple(float(c) for c in p.split(",")) for p in shape.group(1).split(";")]
                polygon = points
            elif number:
                ratios[number.group(1)] = float(number.group(2))
            else:
                raise CheckError(f"report value not understood: {text!r}")
        if not category or not cell or polygon is None:
            raise CheckError(f"report item without category, cell or shape in {path}")
        step = STEPS.get(category)
        ratio = None
        if step is not None:
            if step[1] not in ratios:
                raise CheckError(f"report item of {category} without {step[1]}")
            ratio = ratios[step[1]]
        markers.append({"category": category, "cell": cell, "polygon": polygon, "ratio": ratio,
                        "ratios": ratios})
    return markers


def gates_of(markers):
    """Markers of one gate shape joined; ratio and first step over its layer steps"""
    gates = {}
    for marker in markers:
        key = (marker["cell"], tuple(marker["polygon"]))
        gate = gates.setdefault(key, {"cell": marker["cell"], "polygon": marker["polygon"], "ratio": None,
                                      "first": None, "categories": [], "ratios": marker["ratios"]})
        gate["categories"].append(marker["category"])
        if marker["ratio"] is not None and (gate["ratio"] is None or marker["ratio"] > gate["ratio"]):
            gate["ratio"] = marker["ratio"]
        step = STEPS.get(marker["category"], (-1,))
        if gate["first"] is None or step[0] < STEPS.get(gate["first"], (-1,))[0]:
            gate["first"] = marker["category"]
    for gate in gates.values():
        xs = [p[0] for p in gate["polygon"]]
        ys = [p[1] for p in gate["polygon"]]
        gate["box"] = (min(xs), min(ys), max(xs), max(ys))
        gate["x"] = round((min(xs) + max(xs)) / 2, 3)
        gate["y"] = round((min(ys) + max(ys)) / 2, 3)
    return list(gates.values())


# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

def map_gates(gates, databases, work):
    """Instance chains from the databases, by openroad"""
    if not databases:
        return [[] for _ in gates]
    query = os.path.join(work, "nets_query.json")
    answer = os.path.join(work, "nets_answer.json")
    json.dump({"databases": databases, "gates": [{"cell": g["cell"], "x": g["x"], "y": g["y"]} for g in gates]},
              open(query, "w"))
    if os.path.exists(answer):
        os.remove(answer)
    openroad = shutil.which("openroad")
    if openroad is None:
        raise CheckError("openroad not found")
    command = [openroad, "-python", "-exit", "-no_splash", "-no_init",
               os.path.join(ROOT, "scripts", "antenna_nets.py"), query, answer]
    with open(os.path.join(work, "nets.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(answer):
        raise CheckError(f"net lookup failed (log {os.path.join(work, 'nets.log')})")
    chains = json.load(open(answer))
    if len(chains) != len(gates):
        raise CheckError("net lookup answered for a different number of gates")
    return chains


def trace_pins(gds, gates, chains, window):
    """Pins of each chain that the gate's own shapes reach in the layout"""
    layout = kdb.Layout()
    layout.read(gds)
    dbu = layout.dbu
    indexes = {name: layout.find_layer(number, 0) for name, number in TRACE_LAYERS}
    for gate, chain in zip(gates, chains):
        if not chain:
            continue
        cell = layout.cell(gate["cell"])
        if cell is None:
            raise CheckError(f"marker cell {gate['cell']} not in the GDS")
        x0, y0, x1, y1 = gate["box"]
        area = kdb.DBox(x0 - window, y0 - window, x1 + window, y1 + window).to_itype(dbu)

        def region(index):
            if index is None:
                return kdb.Region()
            shapes = kdb.Region(kdb.RecursiveShapeIterator(layout, cell, index, area, True))
            return shapes.merged()

        shapes = {name: region(index) for name, index in indexes.items()}
        seed = kdb.Region(kdb.DBox(x0, y0, x1, y1).to_itype(dbu))
        net = {name: kdb.Region() for name in shapes}
        net["GatPoly"] = shapes["GatPoly"].interacting(seed)
        if net["GatPoly"].is_empty():
            raise CheckError(f"no gate poly at marker {gate['x']}, {gate['y']} of {gate['cell']}")
        order = [name for name, _ in TRACE_LAYERS]
        grown = True
        while grown:
            grown = False
            for lower, upper in zip(order, order[1:]):
                for source, target in ((lower, upper), (upper, lower)):
                    joined = net[target] | shapes[target].interacting(net[source])
                    if joined.count() > net[target].count():
                        net[target] = joined
                        grown = True

        def touches(pin):
            for layer, a, b, c, d in pin["shapes"]:
                box = kdb.Region(kdb.DBox(a, b, c, d).to_itype(dbu))
                if layer in net and not net[layer].interacting(box).is_empty():
                    return True
            return False

        for entry in walk(chain):
            for pin in entry["pins"]:
                pin["reached"] = touches(pin)


def walk(chain):
    for entry in chain:
        yield entry
        yield from walk(entry.get("inside", []))


def nearest(pin, x, y):
    best = None
    for _, a, b, c, d in pin["shapes"]:
        distance = max(a - x, x - c, 0) + max(b - y, y - d, 0)
        best = distance if best is None else min(best, distance)
    return best if best is not None else float("inf")


def resolve(gate, chain):
    """Outer pin, innermost gate pin and how they were found"""
    levels = []
    for entry in walk(chain):
        if not entry["pins"]:
            continue
        reached = [pin for pin in entry["pins"] if pin.get("reached")]
        how = "traced"
        if len(reached) != 1:
            reached = sorted(entry["pins"], key=lambda pin: nearest(pin, gate["x"], gate["y"]))[:1]
            how = "nearest pin"
        levels.append({"instance": entry["instance"], "master": entry["master"], "pin": reached[0], "how": how})
    return levels


# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------

def describe_net(pin, label):
    drivers = ", ".join(f"{d['name']} ({d['master']}) at {d['x']:.2f},{d['y']:.2f} {d['distance']:.1f} um"
                        for d in pin["drivers"]) or "none"
    diodes = sorted(pin["diodes"], key=lambda d: d["distance"])
    diode = f"{diodes[0]['name']} {diodes[0]['distance']:.1f} um" if diodes else "none"
    wire = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(pin["wire"].items())) or "none"
    lines = [f"      {label} {pin['net']}: driver {drivers}",
             f"      {label} {pin['net']}: nearest diode {diode}, loads {pin['loads']}, routed um {wire}"]
    for driver in pin["drivers"]:
        if "inside" in driver:
            lines.extend(describe_net(driver["inside"], f"driven in {driver['name'].split('/')[0]}"))
    return lines


def per_layer(ratios):
    shown = []
    for name, short in METALS:
        value = ratios.get(f"{short}_ratio", 0.0)
        if value >= 1.0:
            shown.append(f"{name} {value:.1f}")
    return ", ".join(shown)


def check(args):
    level = args.level
    work = os.path.join(args.work, level)
    os.makedirs(work, exist_ok=True)
    report = os.path.join(args.work, f"{level}.lyrdb")
    lines = [f"Antenna check of {level}: {args.gds} (cell {args.top_cell})"]

    if not os.path.isfile(args.gds):
        raise CheckError(f"GDS missing: {args.gds}")
    databases = {}
    if args.odb:
        databases[args.top_cell] = args.odb
    for pair in args.sub:
        cell, _, path = pair.partition("=")
        databases[cell] = path
    for cell, path in databases.items():
        if not os.path.isfile(path):
            raise CheckError(f"database of {cell} missing: {path}")

    if args.report_only:
        lines.append(f"Report read again: {report}")
    else:
        deck = os.path.join(work, "antenna_strict.drc")
        make_deck(args.deck, deck)
        seconds = run_deck(deck, args.gds, args.top_cell, report, os.path.join(work, "klayout.log"),
                           args.timeout)
        lines.append(f"Deck {deck} from {args.deck}, {seconds / 60:.1f} min")
    markers = parse_report(report, args.top_cell)
    gates = gates_of(markers)
    chains = map_gates(gates, databases, work)
    trace_pins(args.gds, gates, chains, args.window)

    # Gate shapes joined by the pin they reach
    pins = {}
    for gate, chain in zip(gates, chains):
        levels = resolve(gate, chain)
        key = (gate["cell"],) + tuple(f"{lv['instance']}/{lv['pin']['pin']}" for lv in levels) \
            if levels else (gate["cell"], gate["x"], gate["y"])
        entry = pins.setdefault(key, {"gates": [], "levels": levels})
        entry["gates"].append(gate)

    rows = []
    for entry in pins.values():
        gates_here = entry["gates"]
        ratio = max((g["ratio"] for g in gates_here if g["ratio"] is not None), default=None)
        first = min((g["first"] for g in gates_here), key=lambda c: STEPS.get(c, (-1,))[0])
        rows.append((ratio, first, gates_here, entry["levels"]))
    rows.sort(key=lambda row: -(row[0] if row[0] is not None else float("inf")))

    above, band, unrated = [], [], []
    lines.append(f"{'ratio':>8}  {'first step':<16} {'cell':<10} {'x':>9} {'y':>9}  net  gate pin")
    for ratio, first, gates_here, levels in rows:
        gate = gates_here[0]
        if levels:
            outer = levels[0]
            inner = levels[-1]
            net = outer["pin"]["net"]
            where = f"{inner['instance']}/{inner['pin']['pin']} ({inner['master']}, {inner['how']})"
            if len(levels) > 1:
                where = f"{outer['instance']}/{outer['pin']['pin']} > " + where
        else:
            net, where = "?", "no instance found"
        if gate["cell"] != args.top_cell:
            where += f", in every instance of {gate['cell']}"
        shown = f"{ratio:8.2f}" if ratio is not None else f"{'-':>8}"
        lines.append(f"{shown}  {first:<16} {gate['cell']:<10} {gate['x']:9.2f} {gate['y']:9.2f}  {net}  {where}"
                     f"  [{len(gates_here)} shapes; {per_layer(gate['ratios'])}]")
        for position, lv in enumerate(levels):
            label = "net" if position == 0 else f"in {lv['instance'].split('/')[0]}"
            lines.extend(describe_net(lv["pin"], label))
        record = (ratio, net, where)
        if ratio is None:
            unrated.append(record)
        elif ratio > args.allowed:
            above.append(record)
        elif ratio >= args.limit:
            band.append(record)

    largest = max((row[0] for row in rows if row[0] is not None), default=0.0)
    nets_above = len({r[1] for r in above})
    nets_band = len({r[1] for r in band})
    verdict = "FAIL" if above or unrated else "PASS"
    lines.append(f"ANTENNA_STRICT {verdict} {level} largest {largest:.2f}: {len(above)} gates above "
                 f"{args.allowed:g} on {nets_above} nets, {len(band)} from {args.limit:g} to {args.allowed:g} "
                 f"on {nets_band} nets, {len(unrated)} without ratio ({len(markers)} markers, "
                 f"{len(gates)} gate shapes)")
    return verdict, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top-cell")
    parser.add_argument("--odb", help="database of the top cell, 6_final.odb next to the GDS by default")
    parser.add_argument("--sub", action="append", default=[], help="CELL=ODB of a cell below the top")
    parser.add_argument("--deck", default=KIT_DECK)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "antenna_strict"))
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--window", type=float, default=50.0, help="um around a gate for its trace")
    parser.add_argument("--limit", type=float, default=RULE_LIMIT)
    parser.add_argument("--allowed", type=float, default=ALLOWED)
    parser.add_argument("--report-only", action="store_true", help="read the kept report again")
    args = parser.parse_args()
    args.top_cell = args.top_cell or args.level

    # KLayout reads a relative report path from the GDS's folder
    args.gds, args.work, args.deck = (os.path.abspath(path) for path in (args.gds, args.work, args.deck))
    args.odb = os.path.abspath(args.odb or os.path.join(os.path.dirname(args.gds), "6_final.odb"))
    args.sub = [f"{cell}={os.path.abspath(path)}" for cell, _, path in (pair.partition("=") for pair in args.sub)]

    os.makedirs(args.work, exist_ok=True)
    listing = os.path.join(args.work, f"{args.level}.rpt")
    try:
        verdict, lines = check(args)
    except CheckError as error:
        verdict, lines = "FAIL", [f"ANTENNA_STRICT FAIL {args.level}: {error}"]
    with open(listing, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
