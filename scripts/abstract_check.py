# ============================================================================
# abstract_check.py    Outline, pins and corners of a level's abstract views
# ============================================================================
# Run as: python3 scripts/abstract_check.py LEF --size W H --supply-layer LAYER
#         [--supply-pins N] [--clip] [--ports NETLIST] [--libs SLOW TYP FAST]

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--size", nargs=2, type=float, required=True)
parser.add_argument("--supply-layer", required=True)
parser.add_argument("--supply-pins", type=int)
parser.add_argument("--clip", action="store_true", help="clip OBS to the outline, in place")
parser.add_argument("--ports", help="final netlist, whose top module's ports must all be pins")
parser.add_argument("--libs", nargs="*", default=[])
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

with open(args.lef) as handle:
    lines = handle.read().splitlines()

macro = None
size = None
pins = {}
pin = None
layer = None
in_obs = False
obs_lines = []
for number, line in enumerate(lines):
    words = line.split()
    if not words:
        continue
    if words[0] == "MACRO":
        macro = words[1]
    elif words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        pin = {"direction": None, "use": None, "ports": []}
        pins[words[1]] = pin
    elif words[0] == "DIRECTION" and pin is not None:
        pin["direction"] = words[1]
    elif words[0] == "USE" and pin is not None:
        pin["use"] = words[1]
    elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
        pin = None
    elif words[0] == "OBS":
        in_obs = True
    elif words[0] == "END" and in_obs and len(words) == 1:
        in_obs = False
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        rect = tuple(float(word) for word in words[1:5])
        if in_obs:
            obs_lines.append((number, layer, rect))
        elif pin is not None:
            pin["ports"].append((layer, rect))

if macro is None or size is None:
    sys.exit("FAIL no MACRO or SIZE in " + args.lef)
width, height = args.size
print("MACRO %s SIZE %.3f BY %.3f, %d pins" % (macro, size[0], size[1], len(pins)))
if abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3:
    fail("SIZE %.3f x %.3f, expected %.3f x %.3f" % (size[0], size[1], width, height))


def inside(rect):
    return rect[0] >= -1e-6 and rect[1] >= -1e-6 and rect[2] <= width + 1e-6 and rect[3] <= height + 1e-6


# Obstructions past the outline
outside = [entry for entry in obs_lines if not inside(entry[2])]
if outside and args.clip:
    for number, obs_layer, rect in outside:
        x0, y0 = max(rect[0], 0.0), max(rect[1], 0.0)
        x1, y1 = min(rect[2], width), min(rect[3], height)
        indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
        if x1 > x0 and y1 > y0:
            lines[number] = "%sRECT  %g %g %g %g ;" % (indent, x0, y0, x1, y1)
        else:
            lines[number] = None
    lines = [line for line in lines if line is not None]
    with open(args.lef, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("clipped %d OBS rectangles to the outline" % len(outside))
elif outside:
    for number, obs_layer, rect in outside[:5]:
        fail("OBS on %s at line %d past the outline: %s" % (obs_layer, number + 1, rect))

# Pins
supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
signal = {name: pin for name, pin in pins.items() if name not in supply}
for name, pin in pins.items():
    if not pin["ports"]:
        fail("pin %s has no shape" % name)
    for port_layer, rect in pin["ports"]:
        if not inside(rect):
            fail("pin %s on %s past the outline: %s" % (name, port_layer, rect))

supply_ports = [(name, port) for name, pin in supply.items() for port in pin["ports"]]
print("supply pins: %s, %d shapes" % (" ".join(sorted(supply)), len(supply_ports)))
for name, (port_layer, rect) in supply_ports[:12]:
    print("  %-4s %-10s %9.3f %9.3f %9.3f %9.3f" % (name, port_layer, *rect))
if len(supply_ports) > 12:
    print("  and %d more" % (len(supply_ports) - 12))
if not supply_ports or (args.supply_pins is not None and len(supply_ports) != args.supply_pins):
    fail("%d supply pin shapes, expected %s" % (len(supply_ports), args.supply_pins or "some"))
wrong = [name for name, (port_layer, rect) in supply_ports if port_layer != args.supply_layer]
if wrong:
    fail("supply pin shapes off %s: %s" % (args.supply_layer, " ".join(wrong)))

if args.ports:
    with open(args.ports) as handle:
        text = handle.read()
    found = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(macro), text, re.S)
    if found is None:
        sys.exit("FAIL no module %s in %s" % (macro, args.ports))
    ports = set()
    for direction, low_high, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
            found.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if low_high:
                first, last = (int(value) for value in re.findall(r"\d+", low_high))
                for bit in range(min(first, last), max(first, last) + 1):
                    ports.add("%s[%d]" % (name, bit))
            else:
                ports.add(name)
    missing = sorted(ports - set(pins))
    extra = sorted(set(signal) - ports)
    print("netlist ports: %d, signal pins: %d" % (len(ports), len(signal)))
    if missing:
        fail("%d ports without a pin: %s" % (len(missing), " ".join(missing[:10])))
    if extra:
        fail("%d pins without a port: %s" % (len(extra), " ".join(extra[:10])))

# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------

# Operating point of each corner, as named in the view's file name
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}


def read_view(path):
    voltage = temperature = None
    arcs = {}
    pin_name = related = edge = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*nom_voltage\s*:\s*([-\d.]+)", line)
            if match:
                voltage = float(match.group(1))
            match = re.match(r"\s*nom_temperature\s*:\s*([-\d.]+)", line)
            if match:
                temperature = float(match.group(1))
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin_name, related, edge = match.group(1), None, None
            match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
            if match:
                related = match.group(1)
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match:
                edge = match.group(1)
            match = re.match(r'\s*values\s*\(\s*"([^"]+)"', line)
            if match and edge == "rising_edge" and (pin_name, related) not in arcs:
                arcs[(pin_name, related)] = float(match.group(1).split(",")[0])
                edge = None
    return voltage, temperature, arcs


views = {}
for path in args.libs:
    corner = re.search(r"_(slow|typ|fast)\.lib$", path)
    if corner is None:
        sys.exit("FAIL no corner in the name of " + path)
    views[corner.group(1)] = read_view(path)
    voltage, temperature, arcs = views[corner.group(1)]
    print("%-4s %s: nom_voltage %s, nom_temperature %s, %d clock-to-output arcs"
          % (corner.group(1), path, voltage, temperature, len(arcs)))
    if (voltage, temperature) != CORNERS[corner.group(1)]:
        fail("%s is at %s V, %s C, expected %s V, %s C" % (path, voltage, temperature, *CORNERS[corner.group(1)]))
    if not arcs:
        fail("%s has no clock-to-output arc" % path)

# Clock-to-output of the same arcs at every corner, smallest load
if len(views) > 1:
    common = set.intersection(*(set(view[2]) for view in views.values()))
    if not common:
        fail("no clock-to-output arc in every view")
    order = [corner for corner in ("slow", "typ", "fast") if corner in views]
    shown = sorted(common)[:3]
    print("clock-to-output, rise at the smallest load (ns): " + "  ".join(order))
    for key in shown:
        print("  %-24s %-9s %s" % (key[0], key[1], "  ".join("%7.4f" % views[corner][2][key] for corner in order)))
    backwards = [key for key in common
                 if any(views[first][2][key] <= views[second][2][key] for first, second in zip(order, order[1:]))]
    if backwards:
        fail("%d of %d arcs not slower at the slower corner, first %s" % (len(backwards), len(common), backwards[0]))

if failures:
    print("ABSTRACT FAIL %s (%d)" % (macro, len(failures)))
    sys.exit(1)
print("ABSTRACT PASS %s" % macro)
