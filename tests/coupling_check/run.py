# ============================================================================
# run.py    Coupling check on good and bad copies
# ============================================================================
# Run as: python3 tests/coupling_check/run.py --build BUILD_DIR --work DIR [--cpus 8]

import argparse
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "coupling_check.tcl"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

parser = argparse.ArgumentParser()
parser.add_argument("--build", type=pathlib.Path, required=True, help="build folder, only read")
parser.add_argument("--work", type=pathlib.Path, required=True)
parser.add_argument("--cpus", default="0")
parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
args = parser.parse_args()


def edit(text, old, new):
    if old not in text:
        raise SystemExit(f"run.py: '{old}' is not in the file to edit")
    return text.replace(old, new, 1)


# Copies of the build's SPEF without coupling or without one loaded net
def strip_coupling(source, target):
    section = None
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            fields = line.split()
            if fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
                section = fields[0]
            elif section == "*CAP" and len(fields) == 4:
                continue
            out.write(line)


def drop_net(source, target, net):
    names = {}
    dropping = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            fields = line.split()
            if len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            if fields[:1] == ["*D_NET"]:
                dropping = names.get(fields[1], fields[1]) == net
            if not dropping:
                out.write(line)
            if fields[:1] == ["*END"]:
                dropping = False


# The shift clock at 2 ns instead of the tester's 40 ns
def tight_clock(folder):
    for name in ("bdm_part.flow.sdc", "bdm_part.shift.sdc", "port_budget.tcl"):
        shutil.copy(ROOT / "constraints" / name, folder / name)
    shift = folder / "bdm_part.shift.sdc"
    shift.write_text(edit(shift.read_text(), "-period 40.0", "-period 2.0"))
    return {"COUPLING_SDC": str(shift)}


def no_coupling(folder):
    target = folder / "slow.spef"
    strip_coupling(args.build / "signoff" / "bdm_part" / "parasitics" / f"{CORNERS['slow']}.spef", target)
    return {"COUPLING_SPEF": str(target)}


def unannotated(folder):
    target = folder / "slow.spef"
    drop_net(args.build / "signoff" / "bdm_part" / "parasitics" / f"{CORNERS['slow']}.spef", target, "net2741")
    return {"COUPLING_SPEF": str(target)}


def missing_spef(folder):
    return {"COUPLING_SPEF": str(folder / "absent.spef")}


# The partition's fast view cut short, in a build folder of links
def broken_view(folder):
    build = folder / "build"
    for path in ("bdm_top_eco/results/6_final.odb", f"signoff/bdm_top/parasitics/{CORNERS['fast']}.spef",
                 "signoff/bdm_top/report.json"):
        (build / path).parent.mkdir(parents=True, exist_ok=True)
        (build / path).symlink_to((args.build / path).resolve())
    view = build / "bdm_part" / "results" / "bdm_part_fast.lib"
    view.parent.mkdir(parents=True)
    text = (args.build / "bdm_part" / "results" / "bdm_part_fast.lib").read_text()
    view.write_text(text[: len(text) // 2])
    return {"COUPLING_BUILD": str(build)}


# Case: level, mode, corner, factor, preparation, words the result must print
CASES = {
    "good": ("bdm_part", "shift", "slow", "2", None, "COUPLING_CHECK PASS"),
    "no_coupling": ("bdm_part", "func", "slow", "2", no_coupling, "has no coupling capacitors"),
    "tight_clock": ("bdm_part", "shift", "slow", "2", tight_clock, "negative slack"),
    "unannotated": ("bdm_part", "func", "slow", "2", unannotated, "loaded nets unannotated"),
    "missing_spef": ("bdm_part", "func", "slow", "2", missing_spef, "missing"),
    "broken_view": ("bdm_top", "func", "fast", "0", broken_view, "libraries or database not read"),
}

failures = []
for name, (level, mode, corner, factor, prepare, expected) in CASES.items():
    folder = args.work / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    environment = dict(os.environ, BDM_ROOT=str(ROOT), FLOW_HOME=args.flow_home, COUPLING_BUILD=str(args.build),
                       COUPLING_LEVEL=level, COUPLING_MODE=mode, COUPLING_CORNER=corner, COUPLING_FACTOR=factor,
                       COUPLING_WORK=str(folder / "session"))
    if prepare:
        environment.update(prepare(folder))
    result = subprocess.run(["taskset", "-c", args.cpus, "openroad", "-exit", "-no_init", "-no_splash",
                             "-threads", "1", str(CHECK)],
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "check.log").write_text(result.stdout)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("COUPLING_CHECK")]
    verdict = verdicts[-1] if verdicts else "(no verdict)"
    wanted = "good" == name
    passed = result.returncode == 0 and verdict.startswith("COUPLING_CHECK PASS")
    print(f"{name:<13} {level} {mode} {corner} x{factor}: exit {result.returncode}, {verdict[:150]}")
    if passed != wanted or expected not in result.stdout:
        failures.append(f"{name}: expected {'a pass' if wanted else 'a failure'} with '{expected}'")

for message in failures:
    print(f"FAIL {message}")
print("COUPLING_CHECK_TEST FAIL" if failures else "COUPLING_CHECK_TEST PASS")
sys.exit(1 if failures else 0)
