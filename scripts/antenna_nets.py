# ============================================================================
# antenna_nets.py    Instances, pins and nets at antenna gate locations
# ============================================================================
# Run as: openroad -python -exit scripts/antenna_nets.py QUERY.json ANSWER.json
#
# QUERY holds the databases by cell name and the gate locations in the
# coordinates of the cell that holds each marker. For every gate the answer
# lists the chain of instances that contain it, down through cells that have
# a database of their own, with the input pins of each instance, their nets
# and the nets' drivers, diodes and routed length by layer. Pin shapes are
# given in the marker cell's coordinates, so that the layout trace can pick
# the pin its net reaches.

import json
import sys
from collections import defaultdict

import odb

ORIENT = {
    "R0":    lambda u, v: (u, v),
    "R90":   lambda u, v: (-v, u),
    "R180":  lambda u, v: (-u, -v),
    "R270":  lambda u, v: (v, -u),
    "MY":    lambda u, v: (-u, v),
    "MX":    lambda u, v: (u, -v),
    "MXR90": lambda u, v: (v, u),
    "MYR90": lambda u, v: (-v, -u),
}
INVERSE = {"R90": "R270", "R270": "R90"}
DIODE_MASTER = "antenna"


# Placement of a master in its parent, as a function and its inverse in dbu
def placement(inst):
    master = inst.getMaster()
    turn = ORIENT[inst.getOrient()]
    corners = [turn(u, v) for u in (0, master.getWidth()) for v in (0, master.getHeight())]
    box = inst.getBBox()
    dx = box.xMin() - min(c[0] for c in corners)
    dy = box.yMin() - min(c[1] for c in corners)
    undo = ORIENT[INVERSE.get(inst.getOrient(), inst.getOrient())]

    def forward(u, v):
        x, y = turn(u, v)
        return x + dx, y + dy

    def backward(x, y):
        return undo(x - dx, y - dy)

    return forward, backward


def center(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def wire_lengths(net, dbu):
    lengths = defaultdict(float)
    wire = net.getWire()
    if wire is None:
        return {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if last is not None and layer is not None:
                lengths[layer.getName()] += (abs(x - last[0]) + abs(y - last[1])) / dbu
            last = (x, y)
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
    return {name: round(value, 2) for name, value in lengths.items()}


def net_summary(net, at, dbu, outward, blocks, depth=0):
    drivers, diodes, loads = [], [], 0
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        x, y = outward(*center(iterm.getBBox()))
        entry = {"name": f"{inst.getName()}/{iterm.getMTerm().getName()}", "master": master,
                 "x": x / dbu, "y": y / dbu,
                 "distance": (abs(x - at[0]) + abs(y - at[1])) / dbu}
        if DIODE_MASTER in master.lower():
            diodes.append(entry)
        elif iterm.getIoType() in ("OUTPUT", "INOUT"):
            drivers.append(entry)
        else:
            loads += 1
            continue

        # Block outputs followed to their own driver inside
        inner = blocks.get(master)
        if inner is not None and depth < 4 and inner.findBTerm(iterm.getMTerm().getName()) is not None:
            inner_net = inner.findBTerm(iterm.getMTerm().getName()).getNet()
            if inner_net is not None:
                forward, _ = placement(inst)

                def deeper(a, b, forward=forward):
                    return outward(*forward(a, b))

                entry["inside"] = net_summary(inner_net, at, dbu, deeper, blocks, depth + 1)
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            x, y = outward(*center(bterm.getBBox()))
            drivers.append({"name": bterm.getName(), "master": "port", "x": x / dbu, "y": y / dbu,
                            "distance": (abs(x - at[0]) + abs(y - at[1])) / dbu})
    return {"net": net.getName(), "drivers": drivers, "diodes": diodes, "loads": loads,
            "wire": wire_lengths(net, dbu)}


def containing(block, x, y):
    found = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
            if inst.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP"):
                continue
            found.append(inst)
    return found


def describe(block, x, y, outward, blocks, depth=0):
    """Instance chain at (x, y) of block; outward maps block dbu to the marker cell's dbu"""
    dbu = block.getDbUnitsPerMicron()
    chain = []
    for inst in containing(block, x, y):
        forward, backward = placement(inst)
        pins = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND") or iterm.getIoType() != "INPUT":
                continue
            shapes = []
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    layer = geometry.getTechLayer()
                    if layer is None:
                        continue
                    corners = [outward(*forward(u, v)) for u in (geometry.xMin(), geometry.xMax())
                               for v in (geometry.yMin(), geometry.yMax())]
                    xs = [c[0] / dbu for c in corners]
                    ys = [c[1] / dbu for c in corners]
                    shapes.append([layer.getName(), min(xs), min(ys), max(xs), max(ys)])
            summary = net_summary(net, outward(x, y), dbu, outward, blocks)
            pins.append({"pin": iterm.getMTerm().getName(), "shapes": shapes, **summary})
        entry = {"instance": inst.getName(), "master": inst.getMaster().getName(), "pins": pins}
        inner = blocks.get(inst.getMaster().getName())
        if inner is not None and depth < 4:
            u, v = backward(x, y)

            def deeper(a, b, forward=forward):
                return outward(*forward(a, b))

            entry["inside"] = describe(inner, u, v, deeper, blocks, depth + 1)
        chain.append(entry)
    return chain


def main():
    query = json.load(open(sys.argv[1]))
    blocks = {}
    for cell, path in query["databases"].items():
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        blocks[cell] = db.getChip().getBlock()
    answer = []
    for gate in query["gates"]:
        block = blocks.get(gate["cell"])
        if block is None:
            answer.append([])
            continue
        dbu = block.getDbUnitsPerMicron()
        x, y = round(gate["x"] * dbu), round(gate["y"] * dbu)
        answer.append(describe(block, x, y, lambda a, b: (a, b), blocks))
    json.dump(answer, open(sys.argv[2], "w"), indent=1)


main()
