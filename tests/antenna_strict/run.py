#!/usr/bin/env python3
# ============================================================================
# run.py    Stricter antenna check on a small case and bad inputs
# ============================================================================
# Run as: python3 tests/antenna_strict/run.py --work DIR

import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
GENERATOR = os.path.join(ROOT, "tests", "cases", "antenna_strict", "make_case.py")
SCRIPT = os.path.join(ROOT, "scripts", "antenna_strict.py")
KIT_DECK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout",
                        "tech", "drc", "rule_decks", "antenna.drc")


def check(case, work, *options, env=None, cwd=None):
    command = [sys.executable, SCRIPT, "antenna_case", "--gds", os.path.join(case, "antenna_case.gds"),
               "--odb", os.path.join(case, "antenna_case.odb"), "--work", work, *options]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=env,
                            cwd=cwd)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    failures = []

    def expect(name, ok, output):
        print(f"{'ok  ' if ok else 'BAD '} {name}")
        if not ok:
            failures.append(name)
            print(output)

    # Cases from the kit's cells
    full = os.path.join(args.work, "full")
    near = os.path.join(args.work, "near")
    subprocess.run([sys.executable, GENERATOR, full], check=True)
    subprocess.run([sys.executable, GENERATOR, near, "--near-only"], check=True)

    # Gate above the allowance and gate in the band
    status, output = check(full, os.path.join(args.work, "full_check"))
    expect("case above 220 fails", status == 1 and "ANTENNA_STRICT FAIL antenna_case largest 30" in output
           and "1 gates above 220 on 1 nets, 1 from 200 to 220 on 1 nets" in output
           and "far_net  u_far/A (sg13g2_inv_1, traced)" in output
           and "near_net  u_near/A (sg13g2_inv_1, traced)" in output, output)

    # Band alone passes and is listed, with paths given from the work folder
    status, output = check("near", "near_check", cwd=args.work)
    expect("case in the band passes with its gate listed",
           status == 0 and "ANTENNA_STRICT PASS antenna_case largest 209." in output
           and "0 gates above 220 on 0 nets, 1 from 200 to 220 on 1 nets" in output
           and "near_net  u_near/A" in output, output)

    # Missing GDS
    missing = os.path.join(args.work, "missing")
    os.makedirs(missing)
    shutil.copy(os.path.join(near, "antenna_case.odb"), missing)
    status, output = check(missing, os.path.join(args.work, "missing_check"))
    expect("missing GDS fails", status == 1 and "GDS missing" in output, output)

    # Missing klayout
    empty = os.path.join(args.work, "empty_bin")
    os.makedirs(empty)
    env = dict(os.environ, PATH=empty)
    status, output = check(near, os.path.join(args.work, "no_klayout_check"), env=env)
    expect("missing klayout fails", status == 1 and "klayout not found" in output, output)

    # Kit deck whose protection rule reads otherwise
    deck = os.path.join(args.work, "changed.drc")
    with open(deck, "w") as out:
        out.write(open(KIT_DECK).read().replace("area(d) > 0.16 ? 1 : 0", "area(d) > 0.2 ? 1 : 0"))
    status, output = check(near, os.path.join(args.work, "deck_check"), "--deck", deck)
    expect("changed kit deck fails", status == 1 and "kit deck changed" in output, output)

    # Run that stops on an error
    status, output = check(near, os.path.join(args.work, "crash_check"), "--top-cell", "no_such_cell")
    expect("crashed run fails", status == 1 and "klayout ended with status" in output, output)

    # Time-out
    status, output = check(near, os.path.join(args.work, "timeout_check"), "--timeout", "1")
    expect("time-out fails", status == 1 and "timed out" in output, output)

    # Broken and incomplete reports
    work = os.path.join(args.work, "near_check")
    report = os.path.join(work, "antenna_case.lyrdb")
    text = open(report).read()
    with open(report, "w") as out:
        out.write(text[: len(text) // 2])
    status, output = check(near, work, "--report-only")
    expect("truncated report fails", status == 1 and "report unreadable" in output, output)
    with open(report, "w") as out:
        out.write(text.replace("<name>Ant.b_Metal3</name>", "<name>Ant.x</name>"))
    status, output = check(near, work, "--report-only")
    expect("report without a layer step fails", status == 1 and "report incomplete" in output, output)
    with open(report, "w") as out:
        out.write(text.replace("float: ", "double: ", 1))
    status, output = check(near, work, "--report-only")
    expect("unknown report value fails", status == 1 and "not understood" in output, output)

    print(f"ANTENNA_STRICT_TEST {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
