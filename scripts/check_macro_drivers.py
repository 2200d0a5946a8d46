#!/usr/bin/env python3
# ============================================================================
# check_macro_drivers.py    Macro control pins driven without asynchronous reset
# ============================================================================
"""Holds the descriptor table's enable, write and address pins to registers
that an asynchronous reset cannot change.

The top is elaborated by Yosys with bdm_part as a black box, flattened and
kept at the level of word registers.
The combinational fan-in of each checked pin of the macro is traced back to
its registers and ports. Every register must be a plain flip-flop, and no
port may reach the pin without a register between.

Usage: check_macro_drivers.py [--rtl DIR] [--work DIR]
"""

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_LIB = os.path.join(PDK, "sg13g2_sram", "lib")
CELL_LIB = os.path.join(PDK, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
MACRO_INSTANCE = "u_desc_table.u_desc.u_macro"
CHECKED_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR")
PLAIN_REGISTERS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$mem_v2"}
RESET_REGISTERS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
                   "$dlatch", "$adlatch", "$dlatchsr", "$sr"}


def synthesize(rtl, work):
    with open(os.path.join(ROOT, "designs", "bdm_top.json")) as handle:
        files = json.load(handle)["files"]
    sources = " ".join(os.path.join(rtl, os.path.basename(name)) for name in files)
    netlist = os.path.join(work, "top_flat.json")
    libs = [os.path.join(SRAM_LIB, "RM_IHPSG13_1P_%s_c2_bm_bist_typ_1p20V_25C.lib" % size)
            for size in ("512x64", "256x64", "512x32")] + [CELL_LIB]
    script = "\n".join(["read_liberty -lib " + lib for lib in libs] + [
        "read_slang --top bdm_top " + sources,
        "blackbox bdm_part",
        "hierarchy -top bdm_top",
        "synth -flatten -top bdm_top -run :fine",
        "opt_clean -purge",
        "write_json " + netlist,
    ])
    log = os.path.join(work, "yosys.log")
    with open(log, "w") as stream:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=stream,
                                stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.exists(netlist):
        sys.exit("FAIL synthesis, see " + log)
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "macro_drivers"))
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    with open(synthesize(args.rtl, args.work)) as handle:
        module = json.load(handle)["modules"]["bdm_top"]
    cells = module["cells"]

    # Driver of every net bit
    drivers = {}
    for name, cell in cells.items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    drivers[bit] = (name, cell)
    inputs = {bit for port in module["ports"].values() if port["direction"] == "input"
              for bit in port["bits"]}

    macro = None
    for name, cell in cells.items():
        if name.replace("\\", "") == MACRO_INSTANCE or name.endswith(MACRO_INSTANCE):
            macro = cell
    if macro is None:
        sys.exit("FAIL macro instance %s not found in the netlist" % MACRO_INSTANCE)

    failures = 0
    checked = 0
    if not inputs:
        sys.exit("FAIL no input ports read from the netlist")

    for pin in CHECKED_PINS:
        if pin not in macro["connections"]:
            sys.exit("FAIL macro pin %s not connected in the netlist" % pin)
        failures_before = failures
        pending = [bit for bit in macro["connections"][pin] if isinstance(bit, int)]
        seen = set()
        registers = set()
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in inputs:
                print("FAIL %s reached from a port without a register" % pin)
                failures += 1
                continue
            if bit not in drivers:
                continue
            name, cell = drivers[bit]
            kind = cell["type"]
            if kind in PLAIN_REGISTERS or kind in RESET_REGISTERS:
                registers.add(name)
                if kind in RESET_REGISTERS:
                    print("FAIL %s driven by %s (%s), which has an asynchronous reset or set"
                          % (pin, name, kind))
                    failures += 1
                continue
            for in_pin, direction in cell["port_directions"].items():
                if direction == "input":
                    pending.extend(b for b in cell["connections"][in_pin] if isinstance(b, int))
        checked += 1
        verdict = "PASS" if failures == failures_before and registers else "FAIL"
        print("%s %-6s %3d registers in its fan-in" % (verdict, pin, len(registers)))
        if not registers:
            print("FAIL %s has no register in its fan-in" % pin)
            failures += 1

    if checked != len(CHECKED_PINS) or failures:
        print("MACRO_DRIVERS FAIL (%d)" % failures)
        sys.exit(1)
    print("MACRO_DRIVERS PASS")


if __name__ == "__main__":
    main()
