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

RUNS = ["bist", "bist_traffic", "bist_abort", "bist_fault"]
BANKS = ["u_bank0_lo", "u_bank0_hi", "u_bank1_lo", "u_bank1_hi"]
MACROS = (["u_part%d.%s.u_macro" % (part, bank) for part in range(4) for bank in BANKS]
          + ["u_desc_table.u_desc.u_macro", "u_so_buffer.u_sobuf.u_macro"])
REGISTERS = ("02", "03", "04", "05")
WORDS = {"0": "PASS", "1": "FAIL", "-": "not read", None: ""}
TIMEOUT = 2 * 3600

# Fault run, the bench's bist run with the stuck cells of cell_fault.sv
TESTS = {"bist_fault": "bist"}
PLUSARGS = {"bist_fault": ["+cell_faults"]}
FAULTY = {1, 2, 12}


class BistError(Exception):
    pass


def newest(level):
    """Final netlist of a level (the top's closure ECO first), else synthesis"""
    results = os.path.join(ROOT, "build", level, "results")
    for final in (os.path.join(ROOT, "build", level + "_eco", "results", "6_final.v"),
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
    # would stand in for the partition's gates, so it is cut out.
    top = os.path.join(work, "bdm_top.v")
    with open(top, "w") as handle:
        handle.write(re.sub(r"^\s*module\s+bdm_part\b.*?^\s*endmodule", "",
                            open(args.top).read(), flags=re.S | re.M))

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
               os.path.join(HERE, "cell_fault.sv"), binds]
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
    values = dict(re.findall(r"^RING READ (0[2-5]) ([0-9a-f]{2})", text, re.M))
    pins = dict(re.findall(r"^PART ([0-3]) FAIL ([01]{4})", text, re.M))
    bench = [line.strip() for line in text.splitlines() if "BENCH FAIL" in line]
    stuck = len(re.findall(r"^CELL FAULT ", text, re.M))
    if name == "bist_fault":
        return values, pins, fault_problems(status, text, values, bench, stuck), bench

    problems = list(bench)
    if status != 0:
        problems.append("exit status %d" % status)
    if not re.search(r"^BENCH PASS", text, re.M):
        problems.append("no BENCH PASS line")
    if stuck:
        problems.append("%d stuck cells without +cell_faults" % stuck)
    if name != "bist_abort" and [values.get(address) for address in REGISTERS] \
            != ["01", "00", "00", "00"]:
        problems.append("BIST registers not read as done without failures")
    return values, pins, problems, []


def fault_problems(status, text, values, bench, stuck):
    """The bench expects every macro to pass and stops at its first mismatch.
    That is the status read after the run, 09 for done with a failure, so the
    three fail registers are never read and the partition pins name the macros."""
    problems = []
    if stuck != len(FAULTY):
        problems.append("%d stuck cells, %d expected" % (stuck, len(FAULTY)))
    if re.search(r"^BENCH PASS", text, re.M):
        problems.append("bench passed")
    if not bench:
        problems.append("no BENCH FAIL line")
    if status != 1 or not re.search(r"^\[\d+\] %Fatal: .*bench check failed", text, re.M):
        problems.append("exit status %d, not the bench's stop" % status)
    if values.get("02") != "09":
        problems.append("BIST_STATUS not read as done with failures")
    return problems


def macro_table(name, values, pins, faulty):
    """Macro 4p + k is macro k of partition p, 16 and 17 are the top's own.
    Each flag read over the ring and each partition pin must match."""
    ring = "".join(format(int(values[address], 16), "08b") if address in values else "-" * 8
                   for address in ("05", "04", "03"))[::-1]
    print()
    print(name)
    print("%-6s %-28s %-9s %-9s %s" % ("macro", "instance", "expected", "register", "pins"))
    failures = 0
    for index, macro in enumerate(MACROS):
        wanted = "1" if index in faulty else "0"
        flag = pins.get(str(index // 4), "----")[3 - index % 4] if index < 16 else None
        wrong = ring[index] not in (wanted, "-") or flag not in (wanted, None)
        failures += wrong
        print(("%-6d %-28s %-9s %-9s %-5s %s" % (index, macro, WORDS[wanted], WORDS[ring[index]],
                                                 WORDS[flag], "mismatch" if wrong else "")).rstrip())
    return failures


def main():
    parser = argparse.ArgumentParser(description="BIST runs of the testbench on the gate-level top.")
    parser.add_argument("--part", default=newest("bdm_part"), help="partition netlist")
    parser.add_argument("--top", default=newest("bdm_top"), help="top netlist")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "bist_gate"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()
    print("partition  %s" % args.part)
    print("top        %s" % args.top)

    # Anything that stops the runs is a failure
    failures = 0
    try:
        binary = build(args, work)
        print("built in %.0f s" % (time.time() - started))
        with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(RUNS)))) as pool:
            results = dict(zip(RUNS, pool.map(lambda name: simulate(binary, work, name), RUNS)))

        print()
        print("%-13s %-6s %-6s %-6s %-6s %s" % ("run", "STATUS", "FAIL0", "FAIL1", "FAIL2", "result"))
        for name in RUNS:
            values, _, problems, notes = results[name]
            failures += bool(problems)
            print("%-13s %-6s %-6s %-6s %-6s %s" % tuple(
                [name] + [values.get(address, "--") for address in REGISTERS]
                + ["FAIL  " + "; ".join(problems) if problems else "  ".join(["PASS"] + notes)]))

        # A clean run must read every flag, the fault run only its status
        failures += macro_table("bist", results["bist"][0], results["bist"][1], set())
        failures += macro_table("bist_fault", results["bist_fault"][0], results["bist_fault"][1],
                                FAULTY)
    except Exception as error:
        print("error: %s: %s" % (type(error).__name__, error))
        failures += 1

    print()
    print("%.0f s in all" % (time.time() - started))
    print("BIST_GATE %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
