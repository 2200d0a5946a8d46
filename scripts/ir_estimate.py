# ============================================================================
# ir_estimate.py    Static drop and current density of the top grid
# ============================================================================

# Usage: openroad -python -exit -no_splash scripts/ir_estimate.py FLOORPLAN.odb PART.lef [POWER_MW]
#
# Only the top's own TopMetal1 and TopMetal2 straps and the TopVia2 cuts
# between them are solved. Each partition draws its current at the points
# where the TopMetal2 straps cross its TopMetal1 pins, and the top logic
# draws its share at the crossings in the strip and the spine. Supply taps
# are ideal sources. The partition's own straps are left out, so the
# figures are an upper bound for the top's share.

import re
import sys

import numpy
import odb

# ----------------------------------------------------------------------------
# Limits and load
# ----------------------------------------------------------------------------

SUPPLY_V      = 1.2
POWER_MW      = float(sys.argv[3]) if len(sys.argv) > 3 else 180.0
RAIL_CURRENT  = POWER_MW / 1000.0 / SUPPLY_V
DENSITY_SCALE = 1.25
DROP_LIMIT_MV = 14.4    # top share, 1.2% at the workload power

# Current is shared out by the logic cells of the first synthesis, 8,296 at
# the top and 25,295 in each partition. This puts more current through the
# spine than the planned 12,000 against 18,000 cells.
TOP_SHARE = 8296.0 / (8296 + 4 * 25295)

# Sheet resistance and DCCURRENTDENSITY of the technology LEF, the density
# limits taken at 70%. The cut limit is given per square micron of cut.
OHM_PER_SQUARE  = {"TopMetal1": 0.021, "TopMetal2": 0.0145}
LIMIT_MA_PER_UM = {"TopMetal1": 0.7 * 15.0, "TopMetal2": 0.7 * 16.0}
VIA_OHM         = 2.2
VIA_SIZE        = 0.9
VIA_PITCH       = 1.96
VIA_ENCLOSURE   = 0.55
VIA_LIMIT_MA    = 0.7 * 10.0 * VIA_SIZE * VIA_SIZE

MAP_COLUMNS = 12
MAP_ROWS    = 10

odb_path, lef_path = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


die_width = um(block.getDieArea().xMax())
die_height = um(block.getDieArea().yMax())

# ----------------------------------------------------------------------------
# Partitions and regions
# ----------------------------------------------------------------------------

# Partition supply pins on TopMetal1, as x ranges in the partition's own frame
def partition_pins(path):
    pins = {"VDD": [], "VSS": []}
    text = open(path).read()
    for name in pins:
        body = re.search(r"PIN %s\b(.*?)END %s" % (name, name), text, re.S).group(1)
        for x0, y0, x1, y1 in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body):
            pins[name].append((float(x0), float(x1)))
    return pins


part_pins = partition_pins(lef_path)

partitions = []
for inst in block.getInsts():
    if inst.getMaster().getName() == "bdm_part":
        box = inst.getBBox()
        partitions.append((inst.getName(), um(box.xMin()), um(box.yMin()), um(box.xMax()),
                           um(box.yMax()), inst.getOrient()))
if len(partitions) != 4:
    sys.exit("FAIL: %d partitions placed, expected 4" % len(partitions))

spine_left = max(part[3] for part in partitions if part[5] == "MY")
spine_right = min(part[1] for part in partitions if part[5] == "R0")
strip_bottom = max(part[4] for part in partitions)


def in_top_logic(x, y):
    return y >= strip_bottom or spine_left <= x <= spine_right


def pin_centres(net, part):
    name, x0, y0, x1, y1, orient = part
    width = x1 - x0
    centres = []
    for a, b in part_pins[net]:
        centre = (a + b) / 2
        centres.append(x0 + (width - centre if orient == "MY" else centre))
    return centres


def cuts_across(width):
    return max(1, int((width - 2 * VIA_ENCLOSURE - VIA_SIZE) / VIA_PITCH) + 1)


# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------

def straps(net, layer, vertical):
    found = []
    for swire in block.findNet(net).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer:
                continue
            x0, y0, x1, y1 = um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())
            if vertical and y1 - y0 > x1 - x0:
                found.append((x0, x1, y0, y1))
            if not vertical and x1 - x0 > y1 - y0:
                found.append((y0, y1, x0, x1))
    return found


def taps(net):
    found = []
    bterm = block.findBTerm(net)
    if bterm is None:
        return found
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            found.append(((um(box.xMin()) + um(box.xMax())) / 2, (um(box.yMin()) + um(box.yMax())) / 2))
    return found


# ----------------------------------------------------------------------------
# Solve
# ----------------------------------------------------------------------------

def solve(net):
    horizontal = straps(net, "TopMetal2", False)
    vertical = straps(net, "TopMetal1", True)
    sources = taps(net)
    if not horizontal or not sources:
        sys.exit("FAIL %s: no TopMetal2 straps or no taps" % net)

    nodes = {}
    places = []
    edges = []

    def node(key, x, y):
        if key not in nodes:
            nodes[key] = len(nodes)
            places.append((x, y))
        return nodes[key]

    loads = {}
    stops = {index: set() for index in range(len(horizontal))}

    # TopMetal1 straps of the top, joined to each TopMetal2 strap they cross
    for v, (vx0, vx1, vy0, vy1) in enumerate(vertical):
        x = round((vx0 + vx1) / 2, 3)
        crossings = []
        for h, (hy0, hy1, hx0, hx1) in enumerate(horizontal):
            y = (hy0 + hy1) / 2
            if hx0 <= x <= hx1 and vy0 <= y <= vy1:
                stops[h].add(x)
                crossings.append((y, h))
                cuts = cuts_across(vx1 - vx0) * cuts_across(hy1 - hy0)
                edges.append((node(("v", v, h), x, y), node(("h", h, x), x, y), VIA_OHM / cuts, "TopVia2", cuts))
                if in_top_logic(x, y):
                    loads[("v", v, h)] = "top"
        crossings.sort()
        for (ya, ha), (yb, hb) in zip(crossings, crossings[1:]):
            resistance = OHM_PER_SQUARE["TopMetal1"] * (yb - ya) / (vx1 - vx0)
            edges.append((nodes[("v", v, ha)], nodes[("v", v, hb)], resistance, "TopMetal1", vx1 - vx0))

    # Partition pins under each TopMetal2 strap
    for h, (hy0, hy1, hx0, hx1) in enumerate(horizontal):
        y = (hy0 + hy1) / 2
        for part in partitions:
            if part[2] <= y <= part[4]:
                for x in pin_centres(net, part):
                    if hx0 <= x <= hx1:
                        stops[h].add(round(x, 3))
                        loads[("h", h, round(x, 3))] = part[0]

    # Taps on the outermost straps
    fixed = set()
    for tx, ty in sources:
        for h, (hy0, hy1, hx0, hx1) in enumerate(horizontal):
            if hy0 <= ty <= hy1 and hx0 <= tx <= hx1:
                stops[h].add(round(tx, 3))
                fixed.add(node(("h", h, round(tx, 3)), tx, (hy0 + hy1) / 2))
    if len(fixed) != len(sources):
        sys.exit("FAIL %s: %d of %d taps lie on no TopMetal2 strap" % (net, len(sources) - len(fixed), len(sources)))

    for h, (hy0, hy1, hx0, hx1) in enumerate(horizontal):
        y = (hy0 + hy1) / 2
        xs = sorted(stops[h])
        for xa, xb in zip(xs, xs[1:]):
            resistance = OHM_PER_SQUARE["TopMetal2"] * (xb - xa) / (hy1 - hy0)
            edges.append((node(("h", h, xa), xa, y), node(("h", h, xb), xb, y), resistance, "TopMetal2", hy1 - hy0))

    # Currents, one share for each partition and one for the top logic
    current = numpy.zeros(len(nodes))
    shares = {part[0]: RAIL_CURRENT * (1 - TOP_SHARE) / len(partitions) for part in partitions}
    shares["top"] = RAIL_CURRENT * TOP_SHARE
    for owner, share in shares.items():
        points = [key for key, who in loads.items() if who == owner]
        if not points:
            sys.exit("FAIL %s: %s has no connection to the grid" % (net, owner))
        for key in points:
            current[nodes[key]] += share / len(points)

    conductance = numpy.zeros((len(nodes), len(nodes)))
    for a, b, resistance, layer, size in edges:
        g = 1.0 / resistance
        conductance[a, a] += g
        conductance[b, b] += g
        conductance[a, b] -= g
        conductance[b, a] -= g
    free = [index for index in range(len(nodes)) if index not in fixed]
    drop = numpy.zeros(len(nodes))
    drop[free] = numpy.linalg.solve(conductance[numpy.ix_(free, free)], current[free])

    # Density at 1.25 times the workload current, against 70% of the limit
    worst = {}
    for a, b, resistance, layer, size in edges:
        milliamps = DENSITY_SCALE * abs(drop[a] - drop[b]) / resistance * 1000
        if layer == "TopVia2":
            ratio = milliamps / size / VIA_LIMIT_MA
        else:
            ratio = milliamps / size / LIMIT_MA_PER_UM[layer]
        worst[layer] = max(worst.get(layer, 0.0), ratio)

    spine = sum(vx1 - vx0 for vx0, vx1, vy0, vy1 in vertical
                if spine_left <= (vx0 + vx1) / 2 <= spine_right and vy1 - vy0 > (strip_bottom / 2))
    return drop * 1000, places, worst, spine, len(sources)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def drop_map(drop_mv, places):
    cells = numpy.zeros((MAP_ROWS, MAP_COLUMNS))
    for value, (x, y) in zip(drop_mv, places):
        column = min(MAP_COLUMNS - 1, max(0, int(x / die_width * MAP_COLUMNS)))
        row = min(MAP_ROWS - 1, max(0, int((die_height - y) / die_height * MAP_ROWS)))
        cells[row, column] = max(cells[row, column], value)
    lines = []
    for row in range(MAP_ROWS):
        top = die_height * (1 - row / MAP_ROWS)
        lines.append("  %7.0f  " % top + " ".join("%5.1f" % value for value in cells[row]))
    return "\n".join(lines)


print("Workload %.0f mW, %.1f mA a rail for the drop, %.1f mA for current density"
      % (POWER_MW, RAIL_CURRENT * 1000, DENSITY_SCALE * RAIL_CURRENT * 1000))
print("Spine from x %.1f to %.1f um, strip above y %.1f um" % (spine_left, spine_right, strip_bottom))

failed = False
for net in ("VDD", "VSS"):
    drop_mv, places, worst, spine, tap_count = solve(net)
    peak = int(numpy.argmax(drop_mv))
    passed = drop_mv[peak] <= DROP_LIMIT_MV and all(ratio <= 1.0 for ratio in worst.values())
    failed |= not passed
    density = ", ".join("%s %.0f%%" % (layer, 100 * ratio) for layer, ratio in sorted(worst.items()))
    print("%s %-3s drop %.2f mV (%.2f%%) against %.1f mV at x %.0f y %.0f um, spine TopMetal1 %.0f um, "
          "%d nodes, %d taps, density of the 70%% limit: %s"
          % ("PASS" if passed else "FAIL", net, drop_mv[peak], drop_mv[peak] / SUPPLY_V / 10, DROP_LIMIT_MV,
             places[peak][0], places[peak][1], spine, len(places), tap_count, density))
    print("%s drop in mV, north at the top, worst in each of %d x %d tiles" % (net, MAP_COLUMNS, MAP_ROWS))
    print(drop_map(drop_mv, places))

sys.exit(1 if failed else 0)
