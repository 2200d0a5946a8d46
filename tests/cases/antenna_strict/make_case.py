#!/usr/bin/env python3
# ============================================================================
# make_case.py    Small antenna case built from the kit's cells
# ============================================================================
"""Writes antenna_case.gds, antenna_case.def and antenna_case.odb into OUT.

Inverter u_far has a Metal2 wire on its input and nothing else, sized for
a ratio of about 300. Inverter u_near has a Metal2 wire sized for about 210,
whose driver u_drv joins it only through Metal3, so the kit's deck sees the
driver's diffusion and the stricter copy does not. With --near-only the
first inverter and its wire are left out.

The kit's cells are copied into the GDS at run time, which is written under
the build folder and never committed.

Usage: make_case.py OUT [--near-only]
"""

import argparse
import os
import subprocess

import klayout.db as kdb

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
CELL_GDS = os.path.join(PDK, "gds", "sg13g2_stdcell.gds")
TECH_LEF = os.path.join(PDK, "lef", "sg13g2_tech.lef")
CELL_LEF = os.path.join(PDK, "lef", "sg13g2_stdcell.lef")

TOP = "antenna_case"
FAR_RATIO = 300.0
NEAR_RATIO = 209.0
WIDTH = 0.2

# Pin boxes of the kit's LEF, in cell coordinates
INV_A = (0.31, 1.52, 0.625, 1.85)
BUF_X = (1.41, 0.55, 1.6, 3.18)

# GDS layers
METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)
GATPOLY, ACTIV = (5, 0), (1, 0)


def gate_area(library, name):
    cell = library.cell(name)
    poly = kdb.Region(cell.begin_shapes_rec(library.layer(*GATPOLY)))
    active = kdb.Region(cell.begin_shapes_rec(library.layer(*ACTIV)))
    return (poly & active).area() * library.dbu ** 2


def via(x, y):
    return kdb.DBox(x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--near-only", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    library = kdb.Layout()
    library.read(CELL_GDS)
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    masters = {}
    for name in ("sg13g2_inv_1", "sg13g2_buf_1"):
        master = layout.create_cell(name)
        master.copy_tree(library.cell(name))
        masters[name] = master

    # Wire lengths for the ratios, from the inverter's own gate area
    area = gate_area(library, "sg13g2_inv_1")
    far_length = round(FAR_RATIO * area / WIDTH, 2)
    near_length = round(NEAR_RATIO * area / WIDTH, 2)

    components = []
    nets = []
    right = 0.0
    shapes = {layer: [] for layer in (VIA1, METAL2, VIA2, METAL3)}

    def place(instance, master, x, y):
        top.insert(kdb.DCellInstArray(masters[master].cell_index(), kdb.DTrans(x, y)))
        components.append(f"- {instance} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")

    def pin_point(x, y, box):
        return round(x + (box[0] + box[2]) / 2, 2), round(y + (box[1] + box[3]) / 2, 2)

    def metal(layer, x0, y0, x1, y1):
        shapes[layer].append(kdb.DBox(min(x0, x1) - WIDTH / 2, min(y0, y1) - WIDTH / 2,
                                      max(x0, x1) + WIDTH / 2, max(y0, y1) + WIDTH / 2))

    # Far inverter, wire only
    if not args.near_only:
        place("u_far", "sg13g2_inv_1", 5.0, 5.0)
        x, y = pin_point(5.0, 5.0, INV_A)
        shapes[VIA1].append(via(x, y))
        metal(METAL2, x, y, x + far_length, y)
        right = x + far_length
        nets.append(f"- far_net ( u_far A ) + ROUTED Metal2 ( {round(x * 1000)} {round(y * 1000)} ) "
                    f"( {round((x + far_length) * 1000)} * ) ;")

    # Near inverter, driver joined through Metal3
    place("u_near", "sg13g2_inv_1", 5.0, 15.0)
    x, y = pin_point(5.0, 15.0, INV_A)
    end = round(x + near_length, 2)
    place("u_drv", "sg13g2_buf_1", end + 5.0, 15.0)
    dx, dy = pin_point(end + 5.0, 15.0, BUF_X)
    rise = y + 3.0
    shapes[VIA1].append(via(x, y))
    metal(METAL2, x, y, end, y)
    shapes[VIA2].append(via(end, y))
    metal(METAL3, end, y, end, rise)
    metal(METAL3, end, rise, dx, rise)
    shapes[VIA2].append(via(dx, rise))
    metal(METAL2, dx, rise, dx, dy)
    shapes[VIA1].append(via(dx, dy))
    nets.append(f"- near_net ( u_near A ) ( u_drv X ) + ROUTED Metal2 ( {round(x * 1000)} {round(y * 1000)} ) "
                f"( {round(end * 1000)} * ) NEW Metal3 ( {round(end * 1000)} {round(y * 1000)} ) "
                f"( * {round(rise * 1000)} ) ( {round(dx * 1000)} * ) NEW Metal2 ( {round(dx * 1000)} "
                f"{round(rise * 1000)} ) ( * {round(dy * 1000)} ) ;")

    for layer, boxes in shapes.items():
        index = layout.layer(*layer)
        for box in boxes:
            top.shapes(index).insert(box)
    gds = os.path.join(args.out, f"{TOP}.gds")
    layout.write(gds)

    # DEF and database of the same placement
    width = round((max(right, end) + 15.0) * 1000)
    definition = os.path.join(args.out, f"{TOP}.def")
    with open(definition, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
        out.write(f"DESIGN {TOP} ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        out.write(f"DIEAREA ( 0 0 ) ( {width} 30000 ) ;\n")
        out.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
        out.write(f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\nEND DESIGN\n")
    database = os.path.join(args.out, f"{TOP}.odb")
    script = os.path.join(args.out, "write_db.tcl")
    with open(script, "w") as out:
        out.write(f"read_lef {TECH_LEF}\nread_lef {CELL_LEF}\nread_def {definition}\nwrite_db {database}\n")
    subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script], check=True,
                   stdout=subprocess.DEVNULL)
    print(f"{gds}: gate area {area:.4f} um2, far wire {far_length} um, near wire {near_length} um")


if __name__ == "__main__":
    main()
