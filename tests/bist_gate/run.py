#!/usr/bin/env python3
# ============================================================================
# run.py    Memory BIST runs on the flat gate-level design
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from scan_flush import CELL_MODELS, SRAM_CORE, SRAM_DIR, recrem_binds  # noqa: E402

RUNS = ["bist", "bist_traffic", "bist_abort", "bist_ring", "bist_fault"]
BANKS = ["u_bank0_lo", "u_bank0_hi", "u_bank1_lo", "u_bank1_hi"]
MACROS = (["u_part%d.%s.u_macro" % (part, bank) for part in range(4) for bank in BANKS]
          + ["u_desc_table.u_desc.u_macro", "u_so_buffer.u_sobuf.u_macro"])
REGISTERS = ("02", "03", "04", "05")
WORDS = {"0": "PASS", "1": "FAIL", "-": "not read", None: ""}
TIMEOUT = 2 * 3600

# The ring host runs the BIST over the ring ports while the bench waits in
# reset on a core clock of a millisecond. The bench still loads the bist
# vectors, so the case folder must be there.
HOST = ["+ring_host", "+period_ns=1000000"]
TESTS = {"bist_ring": "bist", "bist_fault": "bist"}
PLUSARGS = {"bist_ring": HOST, "bist_fault": HOST + ["+cell_faults"]}

# Stuck cells of cell_fault.sv, one macro in each partition and both top macros
FAULTY = {0, 5, 10, 15, 16, 17}
EXPECTED = {"bist": set(), "bist_traffic": set(), "bist_ring": set(), "bist_fault": FAULTY}


class BistError(Exception):
    pass


def newest(build, level):
    """Final netlist of a level (the top's closure ECO first), else synthesis"""
    results = os.path.join(build, level, "results")
    for final in (os.path.join(build, level + "_eco", "results", "6_final.v"),
                  os.path.join(results, "6_final.v")):
        if os.path.isfile(final):
            return final
    return os.path.join(results, "1_2_yosys.v")


def tool(command, log, cwd=None):
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                  cwd=cwd, timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            stream.write("\ntimed out after %d s\n" % TIMEOUT)
            return -1


# ============================================================================
# Build
# ============================================================================

def build(args, work):
    design = json.load(open(os.path.join(ROOT, "designs", "bdm_top.json")))
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    macros = [os.path.join(SRAM_DIR, name + ".v") for name in design["macros"]
              if name.startswith("RM_")]
    cases = [os.path.join(ROOT, "tests", "cases", TESTS.get(name, name), "meta.hex")
             for name in RUNS]
    missing = [path for path in [args.part, args.top] + bench + macros + cases + CELL_MODELS
               + [SRAM_CORE] if not os.path.isfile(path)]
    if missing:
        raise BistError("missing input " + ", ".join(missing))

    # The top netlist may hold an empty bdm_part for the black box, which
    # would stand in for the partition's gates, so it is cut out. The top is
    # renamed for the port switch of gate_shim.sv.
    text = re.sub(r"^\s*module\s+bdm_part\b.*?^\s*endmodule", "", open(args.top).read(),
                  flags=re.S | re.M)
    text, count = re.subn(r"^(\s*module\s+)bdm_top\b", r"\1bdm_top_gates", text, flags=re.M)
    if count != 1:
        raise BistError("%d bdm_top modules in %s" % (count, args.top))
    top = os.path.join(work, "bdm_top.v")
    with open(top, "w") as handle:
        handle.write(text)

    # Flops with a reset need their delayed nets driven
    cells = set()
    for path in (args.part, top):
        cells.update(re.findall(r"\b(sg13g2_\w+)\s+\S+\s*\(", open(path).read()))
    binds = os.path.join(work, "recrem_binds.sv")
    with open(binds, "w") as handle:
        handle.write("\n".join(recrem_binds(cells)) + "\n")

    # DFG optimization and -O2 cost more build time than they save in the runs.
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-fno-dfg", "-CFLAGS", "-O1", "-j", str(args.jobs),
               "--threads", "1", "--top-module", "bdm_tb", "-Mdir", objects,
               os.path.join(HERE, "gate.vlt"), os.path.join(HERE, "gate_shim.sv"),
               os.path.join(HERE, "ring_host.sv"), os.path.join(HERE, "cell_fault.sv"), binds]
    command += bench + [top, args.part] + macros + CELL_MODELS + [SRAM_CORE]
    log = os.path.join(work, "build.log")
    status = tool(command, log)
    text = open(log).read()
    # Any warning but the testbench's run-time delays fails the build, so that
    # a second bdm_part module or a net with two drivers is not passed over.
    warnings = [line for line in re.findall(r"^%Warning-.*", text, re.M) if "ZERODLY" not in line]
    if status != 0 or warnings:
        print("\n".join(text.splitlines()[-15:] if status != 0 else warnings[:20]))
        raise BistError("build failed, see %s" % log)
    return os.path.join(objects, "Vbdm_tb")


# ============================================================================
# Runs
# ============================================================================

def simulate(binary, work, name):
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    link = os.path.join(folder, "tests")
    if not os.path.islink(link):
        os.symlink(os.path.join(ROOT, "tests"), link)

    # Gate-level runs start from a random state
    log = os.path.join(folder, "sim.log")
    command = [binary, "+test=" + TESTS.get(name, name), "+verilator+rand+reset+2",
               "+verilator+seed+7"] + PLUSARGS.get(name, [])
    status = tool(command, log, cwd=folder)
    text = open(log).read()

    # Last value read from each BIST register, and the last flags of each partition
    source = "HOST" if name in TESTS else "RING"
    values = dict(re.findall(r"^%s READ (0[2-5]) ([0-9a-f]{2})" % source, text, re.M))
    pins = dict(re.findall(r"^PART ([0-3]) FAIL ([01]{4})", text, re.M))
    bench = [line.strip() for line in text.splitlines() if "BENCH FAIL" in line]
    stuck = len(re.findall(r"^CELL FAULT ", text, re.M))
    problems = list(bench)
    if status != 0:
        problems.append("exit status %d" % status)
    wanted = len(FAULTY) if "+cell_faults" in PLUSARGS.get(name, []) else 0
    if stuck != wanted:
        problems.append("%d stuck cells, %d expected" % (stuck, wanted))
    if name in TESTS:
        problems += host_problems(text, values, EXPECTED[name])
    else:
        if not re.search(r"^BENCH PASS", text, re.M):
            problems.append("no BENCH PASS line")
        if name != "bist_abort" and [values.get(address) for address in REGISTERS] \
                != ["01", "00", "00", "00"]:
            problems.append("BIST registers not read as done without failures")
    return values, pins, problems


def host_problems(text, values, faulty):
    """The host reads the status and all three fail registers after done"""
    problems = [line.strip() for line in text.splitlines() if line.startswith("HOST FAIL")]
    if not re.search(r"^HOST DONE", text, re.M):
        problems.append("no HOST DONE line")
    if re.search(r"^BENCH PASS", text, re.M):
        problems.append("bench ran during the host run")
    missing = [address for address in REGISTERS if address not in values]
    if missing:
        problems.append("registers %s not read" % ", ".join(missing))
    elif values["02"] != ("09" if faulty else "01"):
        problems.append("BIST_STATUS reads %s" % values["02"])
    return problems


def macro_table(name, values, pins, faulty):
    """Macro 4p + k is macro k of partition p, 16 and 17 are the top's own.
    Each flag read over the ring and each partition pin must match, and a
    flag that was never read is a mismatch."""
    ring = "".join(format(int(values[address], 16), "08b") if address in values else "-" * 8
                   for address in ("05", "04", "03"))[::-1]
    lines = ["", name,
             "%-6s %-28s %-9s %-9s %s" % ("macro", "instance", "expected", "register", "pins")]
    failures = 0
    for index, macro in enumerate(MACROS):
        wanted = "1" if index in faulty else "0"
        flag = pins.get(str(index // 4), "----")[3 - index % 4] if index < 16 else None
        wrong = ring[index] != wanted or flag not in (wanted, None)
        failures += wrong
        lines.append(("%-6d %-28s %-9s %-9s %-5s %s" % (
            index, macro, WORDS[wanted], WORDS[ring[index]], WORDS[flag],
            "mismatch" if wrong else "")).rstrip())
    return failures, lines


def main():
    parser = argparse.ArgumentParser(description="BIST runs of the testbench on the gate-level top.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"),
                        help="build folder that holds the netlists")
    parser.add_argument("--part", help="partition netlist")
    parser.add_argument("--top", help="top netlist")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "bist_gate"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--runs", nargs="+", choices=RUNS, default=RUNS)
    parser.add_argument("--no-build", action="store_true",
                        help="run the simulator already built in the work folder")
    args = parser.parse_args()
    args.part = args.part or newest(args.build, "bdm_part")
    args.top = args.top or newest(args.build, "bdm_top")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()
    print("partition  %s" % args.part)
    print("top        %s" % args.top)

    # Anything that stops the runs is a failure
    failures = 0
    try:
        if args.no_build:
            binary = os.path.join(work, "obj", "Vbdm_tb")
            if not os.path.isfile(binary):
                raise BistError("no simulator in %s" % work)
        else:
            binary = build(args, work)
            print("built in %.0f s" % (time.time() - started))
        with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(args.runs)))) as pool:
            results = dict(zip(args.runs,
                               pool.map(lambda name: simulate(binary, work, name), args.runs)))

        # Each row takes the mismatches of its own macro table
        for name in args.runs:
            values, pins, problems = results[name]
            if name in EXPECTED:
                mismatches, lines = macro_table(name, values, pins, EXPECTED[name])
                print("\n".join(lines))
                if mismatches:
                    problems.append("%d macros mismatch" % mismatches)

        print()
        print("%-13s %-6s %-6s %-6s %-6s %s" % ("run", "STATUS", "FAIL0", "FAIL1", "FAIL2", "result"))
        for name in args.runs:
            values, _, problems = results[name]
            failures += bool(problems)
            print("%-13s %-6s %-6s %-6s %-6s %s" % tuple(
                [name] + [values.get(address, "--") for address in REGISTERS]
                + ["FAIL  " + "; ".join(problems) if problems else "PASS"]))
    except Exception as error:
        print("error: %s: %s" % (type(error).__name__, error))
        failures += 1

    print()
    print("%.0f s in all" % (time.time() - started))
    print("BIST_GATE %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
