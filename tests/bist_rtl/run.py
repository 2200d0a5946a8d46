#!/usr/bin/env python3
# ============================================================================
# run.py    Stuck-cell BIST and March order on mutated RTL
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
GATE = os.path.join(ROOT, "tests", "bist_gate")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from scan_flush import CELL_MODELS, SRAM_CORE, SRAM_DIR  # noqa: E402

TIMEOUT = 1800

# One cell of macro 0 that the march reads at its last access (element 5,
# r0 at address 511), stuck at either value
CELL = ["+fault_macro=u_part0.u_bank0_lo.u_macro", "+fault_address=511", "+fault_bit=63"]
FAULTS = [("none",       []),
          ("stuck at 0", CELL + ["+fault_value=0"]),
          ("stuck at 1", CELL + ["+fault_value=1"])]

# Two BIST runs, each read as BIST_STATUS, BIST_FAIL0, BIST_FAIL1, BIST_FAIL2
RUNS = 2
MACROS = 18
EXPECTED = {"none":       ["01 00 00 00"] * RUNS,
            "stuck at 0": ["09 01 00 00"] * RUNS,
            "stuck at 1": ["09 01 00 00"] * RUNS}

# Partition mutants of rtl/mbist.sv, written as the RTL that behaves as the
# mutated netlist does
REN_RUN = "mem_bist_ren  <= (next_element != 3'd0) & ~next_second;"
MUTANTS = {
    # The state match of mem_bist_ren takes ENTER for RUN, so ren is set
    # once at ENTER and then holds through the march.
    9: ("state match of mem_bist_ren compares with ENTER, not RUN",
        [("            mem_bist_ren <= 1'b0;\n", ""),
         ("            " + REN_RUN + "\n", ""),
         ("          data_q        <= 1'b0;\n",
          "          data_q        <= 1'b0;\n"
          "          mem_bist_ren  <= last_access ? 1'b0\n"
          "                         : (next_element != 3'd0) & ~next_second;\n")]),
    # data_q is never loaded in RUN, so it stays at the 0 of ENTER
    92: ("RUN match of data_q stuck at 0",
         [("            data_q        <= march_data(next_element, next_second);\n", "")]),
    106: ("read enable of every RUN access other than the last stuck at 1",
          [(REN_RUN, "mem_bist_ren  <= 1'b1;")]),
}


class RtlError(Exception):
    pass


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

def build(work, variant):
    """Copy of the RTL with the mutant's edits, built with the ring host"""
    folder = os.path.join(work, variant)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))

    if variant != "original":
        path = os.path.join(folder, "rtl", "mbist.sv")
        text = open(path).read()
        for old, new in MUTANTS[int(variant)][1]:
            if text.count(old) != 1:
                raise RtlError("mutant %s: %d matches for %r" % (variant, text.count(old), old))
            text = text.replace(old, new)
        open(path, "w").write(text)

    design = json.load(open(os.path.join(ROOT, "designs", "bdm_top.json")))
    sources = [os.path.join(folder, path) for path in design["files"]]
    macros = [os.path.join(SRAM_DIR, name + ".v") for name in design["macros"]
              if name.startswith("RM_")]
    objects = os.path.join(folder, "obj")
    command = ["verilator", "--binary", "--timing", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-CFLAGS", "-O1", "-j", "2", "--top-module", "bist_rtl_tb",
               "-Mdir", objects, os.path.join(HERE, "ring_tb.sv"), os.path.join(HERE, "march_check.sv"),
               os.path.join(GATE, "ring_host.sv"), os.path.join(GATE, "cell_fault.sv")]
    command += sources + macros + CELL_MODELS + [SRAM_CORE]
    log = os.path.join(folder, "build.log")
    status = tool(command, log)
    if status != 0:
        print("\n".join(open(log).read().splitlines()[-15:]))
        raise RtlError("build of %s failed, see %s" % (variant, log))
    return os.path.join(objects, "Vbist_rtl_tb")


# ============================================================================
# Runs
# ============================================================================

def simulate(work, variant, binary, fault):
    label, plusargs = fault
    log = os.path.join(work, variant, label.replace(" ", "_") + ".log")
    status = tool([binary, "+ring_host", "+bist_runs=%d" % RUNS, "+verilator+rand+reset+2",
                   "+verilator+seed+7"] + plusargs, log)
    text = open(log).read()

    # Reads after each run's done, in register order
    readouts = []
    for block in re.split(r"^HOST RUN \d+", text, flags=re.M)[1:]:
        values = dict(re.findall(r"^HOST READ (0[2-5]) ([0-9a-f]{2})", block, re.M))
        readouts.append(" ".join(values.get(address, "--") for address in ("02", "03", "04", "05")))
    problems = [line for line in text.splitlines() if line.startswith("HOST FAIL")]
    if status != 0:
        problems.append("exit status %d" % status)
    if not re.search(r"^HOST DONE", text, re.M):
        problems.append("no HOST DONE line")
    if len(readouts) != RUNS:
        problems.append("%d runs read, %d expected" % (len(readouts), RUNS))
    stuck = len(re.findall(r"^CELL FAULT ", text, re.M))
    if stuck != (1 if plusargs else 0):
        problems.append("%d stuck cells" % stuck)

    # March order at the macros' BIST ports
    march = {"wrong": len(re.findall(r"^MARCH FAIL ", text, re.M)),
             "complete": len(re.findall(r"^MARCH DONE \S+ \d+ accesses$", text, re.M))}
    return readouts, problems, march


def main():
    parser = argparse.ArgumentParser(description="Stuck-cell BIST runs on mutated partition RTL.")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "bist_rtl"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()
    variants = ["original"] + [str(number) for number in MUTANTS]

    failures = 0
    try:
        with ThreadPoolExecutor(max_workers=max(1, args.jobs // 2)) as pool:
            binaries = dict(zip(variants, pool.map(lambda variant: build(work, variant), variants)))
        print("built in %.0f s" % (time.time() - started))
        cases = [(variant, fault) for variant in variants for fault in FAULTS]
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            results = dict(zip([(variant, fault[0]) for variant, fault in cases],
                               pool.map(lambda case: simulate(work, case[0], binaries[case[0]],
                                                              case[1]), cases)))

        print()
        print("%-9s %-11s %-12s %-12s %s" % ("variant", "fault", "run 1", "run 2", "result"))
        for variant in variants:
            for label, _ in FAULTS:
                readouts, problems, march = results[(variant, label)]
                if variant == "original":
                    if readouts != EXPECTED[label]:
                        problems.append("expected %s" % ", ".join(EXPECTED[label]))
                    if march["wrong"] or march["complete"] != MACROS * RUNS:
                        problems.append("March order: %d wrong, %d of %d runs complete"
                                        % (march["wrong"], march["complete"], MACROS * RUNS))
                    result = "FAIL  " + "; ".join(problems) if problems else "PASS"
                else:
                    reference = results[("original", label)][0]
                    result = ("FAIL  " + "; ".join(problems) if problems
                              else "differs" if readouts != reference else "same")
                    if march["wrong"]:
                        result += ", March order wrong in %d macro runs" % march["wrong"]
                failures += bool(problems)
                print(("%-9s %-11s %-12s %-12s %s" % ((variant, label)
                       + tuple((readouts + ["--"] * RUNS)[:RUNS]) + (result,))).rstrip())

        # A mutant is caught when some stuck cell changes what the ring
        # reads, or when the March order is wrong. Each must be caught.
        print()
        for number, (change, _) in MUTANTS.items():
            caught = [label for label, _ in FAULTS
                      if results[(str(number), label)][0] != results[("original", label)][0]]
            if any(results[(str(number), label)][2]["wrong"] for label, _ in FAULTS):
                caught.append("March order")
            failures += not caught
            print("mutant %-4d %-11s %s" % (number, "caught" if caught else "not caught",
                                             "(%s) %s" % (", ".join(caught), change) if caught
                                             else change))
    except Exception as error:
        print("error: %s: %s" % (type(error).__name__, error))
        failures += 1

    print()
    print("%.0f s in all" % (time.time() - started))
    print("BIST_RTL %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
