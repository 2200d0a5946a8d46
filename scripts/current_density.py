# ============================================================================
# current_density.py    Grid current density against the LEF limits
# ============================================================================
# Run as: openroad -python -exit scripts/current_density.py ODB IR_DIR TECH_LEF
#         [--scale 1.25] [--share 0.70] [--sources TOML]
#
# The sign-off command's ir folder holds each supply net's segments and
# currents (NET.current.csv, amperes). Each segment is matched with the
# special wire or via array of the database that carries it, and its current,
# scaled to 1.25 times the workload, is held to 70% of the layer's
# DCCURRENTDENSITY: mA per um of width on metal, mA per cut on vias. A segment
# that matches no shape fails the check.

import argparse
import csv
import os
import sys
from collections import defaultdict

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("ir_dir")
parser.add_argument("tech_lef")
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--share", type=float, default=0.70)
parser.add_argument("--nets", default="VDD VSS")
parser.add_argument("--sources", help="power.sources TOML of the sign-off run, else the block pins")
parser.add_argument("--volts", type=float, default=1.2)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Limits of the technology LEF
# ----------------------------------------------------------------------------

limits = {}
layer = None
with open(args.tech_lef) as handle:
    for line in handle:
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 3 and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
            limits[layer] = float(words[2].rstrip(";"))
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
if not limits:
    sys.exit("FAIL no DCCURRENTDENSITY in " + args.tech_lef)

# ----------------------------------------------------------------------------
# Supply shapes of the database
# ----------------------------------------------------------------------------

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
BUCKET = 20.0

wires = defaultdict(list)
vias = defaultdict(list)


def bucket_keys(x0, y0, x1, y1):
    for bx in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
        for by in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
            yield bx, by


def cut_count(box):
    via = box.getBlockVia()
    if via is not None and via.hasParams():
        params = via.getViaParams()
        return params.getNumCutRows() * params.getNumCutCols(), params.getCutLayer().getName()
    via = box.getTechVia() if via is None else via
    cuts = 0
    cut_layer = None
    for shape in via.getBoxes():
        shape_layer = shape.getTechLayer()
        if shape_layer is not None and shape_layer.getType() == "CUT":
            cuts += 1
            cut_layer = shape_layer.getName()
    return cuts, cut_layer


for net_name in args.nets.split():
    net = block.findNet(net_name)
    if net is None:
        sys.exit("FAIL net %s not in the database" % net_name)
    for swire in net.getSWires():
        for box in swire.getWires():
            x0, y0 = box.xMin() / dbu, box.yMin() / dbu
            x1, y1 = box.xMax() / dbu, box.yMax() / dbu
            if box.isVia():
                cuts, cut_layer = cut_count(box)
                entry = (x0, y0, x1, y1, cuts)
                for key in bucket_keys(x0, y0, x1, y1):
                    vias[(net_name, cut_layer, key)].append(entry)

                # The enclosures of a via stack carry current on the metal
                # layers above and below the cut.
                cut = tech.findLayer(cut_layer)
                for metal in (cut.getLowerLayer(), cut.getUpperLayer()):
                    for key in bucket_keys(x0, y0, x1, y1):
                        wires[(net_name, metal.getName(), key)].append((x0, y0, x1, y1))
            else:
                name = box.getTechLayer().getName()
                entry = (x0, y0, x1, y1)
                for key in bucket_keys(x0, y0, x1, y1):
                    wires[(net_name, name, key)].append(entry)

# Supply pins of the macros and cells, which the analysis also walks
for inst in block.getInsts():
    master = inst.getMaster()
    transform = inst.getTransform()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getName() not in args.nets.split():
            continue
        for mpin in iterm.getMTerm().getMPins():
            for shape in mpin.getGeometry():
                if shape.getTechLayer() is None:
                    continue
                corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = [corner.x() / dbu for corner in corners]
                ys = [corner.y() / dbu for corner in corners]
                x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
                for key in bucket_keys(x0, y0, x1, y1):
                    wires[(net.getName(), shape.getTechLayer().getName(), key)].append((x0, y0, x1, y1))

# Cut layer between two routing layers
cut_between = {}
routing = [l for l in tech.getLayers() if l.getType() == "ROUTING"]
for lower, upper in zip(routing, routing[1:]):
    above = lower.getUpperLayer()
    if above is not None:
        cut_between[(lower.getName(), upper.getName())] = above.getName()

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

worst = {}
counts = defaultdict(int)
unmatched = 0
missing = defaultdict(int)
failures = 0

for net_name in args.nets.split():
    path = os.path.join(args.ir_dir, net_name + ".current.csv")
    if not os.path.exists(path):
        sys.exit("FAIL no %s" % path)
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 7 or "Current" not in header[6]:
            sys.exit("FAIL unexpected header in %s: %s" % (path, header))
        for row in reader:
            layer0, x0, y0, layer1, x1, y1, current = row
            x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
            current_ma = abs(float(current)) * 1000.0 * args.scale
            if layer0 == layer1:
                mx, my = (x0 + x1) / 2, (y0 + y1) / 2
                horizontal = abs(x1 - x0) >= abs(y1 - y0)
                width = None
                for box in wires[(net_name, layer0, (int(mx // BUCKET), int(my // BUCKET)))]:
                    if box[0] - 1e-3 <= mx <= box[2] + 1e-3 and box[1] - 1e-3 <= my <= box[3] + 1e-3:
                        across = (box[3] - box[1]) if horizontal else (box[2] - box[0])
                        width = across if width is None else max(width, across)
                if width is None or width <= 0:
                    unmatched += 1
                    missing[layer0] += 1
                    continue
                key = layer0
                density = current_ma / width
            else:
                pair = (layer0, layer1) if (layer0, layer1) in cut_between else (layer1, layer0)
                cut_layer = cut_between.get(pair)
                # The two nodes of a via edge can sit apart, one of them just
                # off the array, so either of them, or the point between,
                # locates it within half a micron.
                cuts = None
                for px, py in ((x0, y0), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2)):
                    for box in vias[(net_name, cut_layer, (int(px // BUCKET), int(py // BUCKET)))]:
                        if box[0] - 0.5 <= px <= box[2] + 0.5 and box[1] - 0.5 <= py <= box[3] + 0.5:
                            cuts = box[4] if cuts is None else max(cuts, box[4])
                if not cuts:
                    unmatched += 1
                    missing[str(cut_layer)] += 1
                    continue
                key = cut_layer
                density = current_ma / cuts
            if key not in limits:
                sys.exit("FAIL no DCCURRENTDENSITY for layer %s" % key)
            ratio = density / (args.share * limits[key])
            counts[key] += 1
            if key not in worst or ratio > worst[key][0]:
                worst[key] = (ratio, density, net_name, x0, y0)
            if ratio > 1.0:
                failures += 1

# ----------------------------------------------------------------------------
# Feed points and drop
# ----------------------------------------------------------------------------

feeds = defaultdict(list)
if args.sources:
    import tomllib
    with open(args.sources, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    for net_name, points in sources.items():
        feeds[net_name] = [tuple(point) for point in points]
else:
    for net_name in args.nets.split():
        bterm = block.findBTerm(net_name)
        for bpin in (bterm.getBPins() if bterm is not None else []):
            for box in bpin.getBoxes():
                feeds[net_name].append((box.getTechLayer().getName(),
                                        (box.xMin() + box.xMax()) / 2 / dbu,
                                        (box.yMin() + box.yMax()) / 2 / dbu))

print("Feed points")
for net_name in args.nets.split():
    points = feeds.get(net_name, [])
    if not points:
        sys.exit("FAIL no feed point of %s" % net_name)
    if len(points) <= 12:
        for layer_name, x, y in points:
            print("  %-4s %-10s %9.2f %9.2f" % (net_name, layer_name, x, y))
    else:
        xs = [point[1] for point in points]
        ys = [point[2] for point in points]
        print("  %-4s %d points on %s, x %.2f to %.2f, y %.2f to %.2f"
              % (net_name, len(points), points[0][0], min(xs), max(xs), min(ys), max(ys)))

print("Static drop at the workload and at %.2f times it" % args.scale)
for net_name in args.nets.split():
    path = os.path.join(args.ir_dir, net_name + ".voltage.csv")
    if not os.path.exists(path):
        sys.exit("FAIL no %s" % path)
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if "Voltage" not in header[-1]:
            sys.exit("FAIL unexpected header in %s: %s" % (path, header))
        voltages = [(float(row[-1]), row[0]) for row in reader]
    if not voltages:
        sys.exit("FAIL no voltage in %s" % path)
    if net_name == "VSS":
        drop, where = max(voltages)
    else:
        low, where = min(voltages)
        drop = args.volts - low
    print("  %-4s %7.2f mV, %7.2f mV (%.3f%%), worst at %s"
          % (net_name, 1000 * drop, 1000 * drop * args.scale, 100 * drop * args.scale / args.volts, where))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

print("Current density at %.2f times the workload against %.0f%% of DCCURRENTDENSITY"
      % (args.scale, 100 * args.share))
print("%-10s %9s %12s %10s %8s  %s" % ("layer", "segments", "worst", "limit", "of it", "where"))
for key in sorted(worst, key=lambda name: [l.getName() for l in tech.getLayers()].index(name)):
    ratio, density, net_name, x, y = worst[key]
    unit = "mA/um" if tech.findLayer(key).getType() == "ROUTING" else "mA/cut"
    print("%-10s %9d %9.4f %s %7.3f %7.1f%%  %s at %.2f %.2f"
          % (key, counts[key], density, unit, args.share * limits[key], 100 * ratio, net_name, x, y))
print("segments without a shape in the database: %d %s" % (unmatched, dict(missing)))
if unmatched or failures or not counts:
    print("CURRENT_DENSITY FAIL (%d over the limit)" % failures)
    sys.exit(1)
print("CURRENT_DENSITY PASS")
