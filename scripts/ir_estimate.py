# ============================================================================
# ir_estimate.py    Static drop and current density of the top grid
# ============================================================================

# Usage: openroad -python -exit -no_splash scripts/ir_estimate.py FLOORPLAN.odb PART.lef
#
# Only the top's own TopMetal1 and TopMetal2 straps and the TopVia2 cuts
# between them are solved. Each partition draws its current at the points
# where the TopMetal2 straps cross its TopMetal1 pins, and the top logic
# draws its share at the crossings in the strip and the spine. Supply taps
# are ideal sources.

import re
import sys

import numpy
import odb

# ----------------------------------------------------------------------------
# Limits and load
# ----------------------------------------------------------------------------

SUPPLY_V      = 1.2
DROP_LIMIT_MV = 14.4      # top share, 1.2% of the supply
RAIL_CURRENT  = 0.190     # 180 mW peak at 1.2 V, times 1.25
TOP_SHARE     = 12.0 / 84.0   # top cells against all cells

OHM_PER_SQUARE = {"TopMetal1": 0.021, "TopMetal2": 0.0145}
LIMIT_MA_PER_UM = {"TopMetal1": 0.7 * 15.0, "TopMetal2": 0.7 * 16.0}
VIA_OHM        = 2.2      # one TopVia2 cut
VIA_LIMIT_MA   = 0.7 * 10.0
VIA_PITCH      = 0.9 + 1.06
VIA_ENCLOSURE  = 0.5

odb_path, lef_path = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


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


def pin_centres(net, part):
    name, x0, y0, x1, y1, orient = part
    width = x1 - x0
    centres = []
    for a, b in part_pins[net]:
        centre = (a + b) / 2
        centres.append(x0 + (width - centre if orient == "MY" else centre))
    return centres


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


def solve(net):
    horizontal = straps(net, "TopMetal2", False)
    vertical = straps(net, "TopMetal1", True)
    sources = taps(net)
    if not horizontal or not sources:
        sys.exit("FAIL %s: no TopMetal2 straps or no taps" % net)

    nodes = {}
    edges = []

    def node(key):
        if key not in nodes:
            nodes[key] = len(nodes)
        return nodes[key]

    loads = {}
    stops = {index: set() for index in range(len(horizontal))}

    # TopMetal1 straps of the top, joined to each TopMetal2 strap they cross
    for v, (vx0, vx1, vy0, vy1) in enumerate(vertical):
        crossings = []
        for h, (hy0, hy1, hx0, hx1) in enumerate(horizontal):
            if hx0 <= (vx0 + vx1) / 2 <= hx1 and vy0 <= (hy0 + hy1) / 2 <= vy1:
                x = round((vx0 + vx1) / 2, 3)
                stops[h].add(x)
                crossings.append(((hy0 + hy1) / 2, h, x))
                cuts = max(1, int((vx1 - vx0 - 2 * VIA_ENCLOSURE) / VIA_PITCH)) * \
                    max(1, int((hy1 - hy0 - 2 * VIA_ENCLOSURE) / VIA_PITCH))
                edges.append((node(("v", v, h)), node(("h", h, x)), VIA_OHM / cuts, "TopVia2", cuts))
                loads[("v", v, h)] = "top"
        crossings.sort()
        for (ya, ha, xa), (yb, hb, xb) in zip(crossings, crossings[1:]):
            resistance = OHM_PER_SQUARE["TopMetal1"] * (yb - ya) / (vx1 - vx0)
            edges.append((node(("v", v, ha)), node(("v", v, hb)), resistance, "TopMetal1", vx1 - vx0))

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
                fixed.add(node(("h", h, round(tx, 3))))

    for h, (hy0, hy1, hx0, hx1) in enumerate(horizontal):
        xs = sorted(stops[h])
        for xa, xb in zip(xs, xs[1:]):
            resistance = OHM_PER_SQUARE["TopMetal2"] * (xb - xa) / (hy1 - hy0)
            edges.append((node(("h", h, xa)), node(("h", h, xb)), resistance, "TopMetal2", hy1 - hy0))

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

    worst = {}
    for a, b, resistance, layer, size in edges:
        amps = abs(drop[a] - drop[b]) / resistance
        if layer == "TopVia2":
            ratio = amps * 1000 / size / VIA_LIMIT_MA
        else:
            ratio = amps * 1000 / size / LIMIT_MA_PER_UM[layer]
        worst[layer] = max(worst.get(layer, 0.0), ratio)

    spine = sum(vx1 - vx0 for vx0, vx1, vy0, vy1 in vertical
                if vy1 - vy0 > 1000 and abs((vx0 + vx1) / 2 - (block.getDieArea().xMax() / dbu) / 2) < 140)
    return drop.max() * 1000, worst, spine, len(nodes), len(sources)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

failed = False
for net in ("VDD", "VSS"):
    drop_mv, worst, spine, count, tap_count = solve(net)
    passed = drop_mv <= DROP_LIMIT_MV and all(ratio <= 1.0 for ratio in worst.values())
    failed |= not passed
    density = ", ".join("%s %.0f%%" % (layer, 100 * ratio) for layer, ratio in sorted(worst.items()))
    print("%s %-3s drop %.2f mV (%.2f%%) against %.1f mV, spine TopMetal1 %.0f um, "
          "%d nodes, %d taps, worst density of 70%% limit: %s"
          % ("PASS" if passed else "FAIL", net, drop_mv, drop_mv / SUPPLY_V / 10, DROP_LIMIT_MV,
             spine, count, tap_count, density))

sys.exit(1 if failed else 0)
