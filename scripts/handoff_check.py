# ============================================================================
# handoff_check.py    Hand-off timing against the sign-off figures
# ============================================================================
# Run as: python3 scripts/handoff_check.py HANDOFF_DIR --signoff SIGNOFF_DIR
#         --work DIR [--cpus 8,9] [--levels ...] [--modes ...] [--corners ...]

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys
import time

# The hand-off holds the SPEF and Liberty that sign-off reads, its netlist
# keeps the antenna diodes that the SPEF names, and its constraints carry the
# same derates and reference latencies, so the slacks should equal sign-off's.
# Without the diodes the top read 12.8 ps optimistic on release 1.0. The
# bound is half the hold uncertainty. A budget that lost its reference
# latency moves by the whole clock latency (0.8 to 2.7 ns), far beyond it.
TOLERANCE_NS = 0.025
SESSION_TIMEOUT_S = 900
HANDOFF_MODES = ("func", "shift")
HANDOFF_CORNERS = ("slow", "typ", "fast")

HERE = pathlib.Path(__file__).resolve().parent

parser = argparse.ArgumentParser()
parser.add_argument("handoff", type=pathlib.Path)
parser.add_argument("--signoff", type=pathlib.Path, required=True, help="folder of the sign-off runs of both levels")
parser.add_argument("--work", type=pathlib.Path, required=True)
parser.add_argument("--cpus", default="0", help="CPU list for taskset; one session runs on each CPU")
parser.add_argument("--levels", nargs="+", default=["bdm_part", "bdm_top"])
parser.add_argument("--modes", nargs="+", default=list(HANDOFF_MODES))
parser.add_argument("--corners", nargs="+", default=list(HANDOFF_CORNERS))
parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)


# ----------------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------------

def signoff_figures(level):
    path = args.signoff / level / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{level}: no sign-off figures in {path} ({error})")
        return {}
    found = {}
    for key, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+?)_(slow|typ|fast)_\w+_ns", key)
        if match:
            check, mode, corner = match.groups()
            if (mode, corner, check) in found:
                fail(f"{level}: two sign-off figures for {mode} {corner} {check}")
            found[(mode, corner, check)] = float(value)
    return found


# ----------------------------------------------------------------------------
# Constraint files
# ----------------------------------------------------------------------------

# One self-contained file a mode and corner, and no other constraints
def constraint_files(level):
    wanted = {f"{level}.{mode}.{corner}.sdc" for mode in HANDOFF_MODES for corner in HANDOFF_CORNERS}
    folder = args.handoff / level
    found = {path.name for path in folder.glob("*.sdc")}
    for name in sorted(wanted - found):
        fail(f"{level}: {name} is missing from the hand-off")
    for name in sorted(found - wanted):
        fail(f"{level}: {name} is in the hand-off, which holds one constraint file a mode and corner")


for level in args.levels:
    constraint_files(level)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

cpus = []
for part in args.cpus.split(","):
    first, _, last = part.partition("-")
    cpus += [str(cpu) for cpu in range(int(first), int(last or first) + 1)]

args.work.mkdir(parents=True, exist_ok=True)
sessions = [(level, mode, corner) for level in args.levels for mode in args.modes for corner in args.corners]


def run(session, cpu):
    level, mode, corner = session
    log = args.work / f"{level}.{mode}.{corner}.log"
    environment = dict(os.environ, HANDOFF_DIR=str(args.handoff.resolve()), HANDOFF_LEVEL=level,
                       HANDOFF_MODE=mode, HANDOFF_CORNER=corner, HANDOFF_WORK=str(args.work.resolve()),
                       FLOW_HOME=args.flow_home)
    command = ["taskset", "-c", cpu, "sta", "-no_init", "-no_splash", "-exit", str(HERE / "handoff_check.tcl")]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S)
        return result.returncode, log
    except subprocess.TimeoutExpired:
        return "timeout", log
    except OSError as error:
        return f"cannot start sta ({error})", log


# Each session's log line, by kind
DIODE = re.compile(r"Warning 16(48|50): \S+\.spef line \d+, (instance|net) "
                   r"(ANTENNA_\d+|partition_diode_\d+)(:A)? not found\.$")
SPEF_NAME = re.compile(r"Warning \d+: \S+\.spef line \d+, .* not found\.$")
UNMATCHED = re.compile(r"Warning \d+: .*\b(not found|matches nothing|no (ports|pins|cells|nets|clocks) match)")


def classify(session, returncode, log):
    label = " ".join(session)
    result = {"diodes": 0, "unannotated": None, "slack": {}, "bare": [], "spare_flops": None}
    if returncode != 0:
        fail(f"{label}: sta ended with {returncode}")
    lines = log.read_text(errors="replace").splitlines()
    ended = False
    setup_lines = None
    for line in lines:
        if DIODE.match(line):
            result["diodes"] += 1
            if result["diodes"] == 1:
                fail(f"{label}: the SPEF names an antenna diode that the netlist lacks: {line.strip()}")
        elif line.startswith("HANDOFF slack "):
            _, _, check, value = line.split()
            result["slack"][check] = float(value)
        elif line.startswith("HANDOFF unannotated "):
            result["unannotated"] = " and ".join(line.split()[2:4])
        elif line.startswith("HANDOFF check_setup_lines "):
            setup_lines = int(line.split()[2])
        elif line.startswith("HANDOFF check_setup "):
            fail(f"{label}: check_setup: {line[len('HANDOFF check_setup '):].strip()}")
        elif line.startswith("HANDOFF spare_flops "):
            result["spare_flops"] = int(line.split()[2])
        elif line.startswith("HANDOFF bare_input "):
            result["bare"].append(line.split()[2])
        elif line == "HANDOFF end":
            ended = True
        elif line.startswith("HANDOFF_CHECK FAIL"):
            fail(f"{label}: {line[len('HANDOFF_CHECK FAIL: '):]}")
        elif SPEF_NAME.match(line):
            fail(f"{label}: the SPEF names what the netlist lacks: {line}")
        elif UNMATCHED.match(line):
            fail(f"{label}: constraint matches nothing: {line}")
        elif line.startswith("Error"):
            fail(f"{label}: {line}")
        elif line.strip():
            fail(f"{label}: unclassified log line: {line}")
    if not ended:
        fail(f"{label}: the session did not finish ({log})")
    if setup_lines is None and ended:
        fail(f"{label}: no check_setup count")
    for check in ("setup", "hold"):
        if ended and check not in result["slack"]:
            fail(f"{label}: no {check} slack")
    return result


start = time.monotonic()
results = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=len(cpus)) as pool:
    free = list(cpus)
    pending = {}
    queue = list(sessions)
    while queue or pending:
        while queue and free:
            session = queue.pop(0)
            cpu = free.pop(0)
            pending[pool.submit(run, session, cpu)] = (session, cpu)
        done, _ = concurrent.futures.wait(pending, return_when=concurrent.futures.FIRST_COMPLETED)
        for future in done:
            session, cpu = pending.pop(future)
            free.append(cpu)
            results[session] = classify(session, *future.result())
elapsed = time.monotonic() - start

# ----------------------------------------------------------------------------
# Figures against sign-off
# ----------------------------------------------------------------------------

reference = {level: signoff_figures(level) for level in args.levels}
print(f"{'Level':<9} {'Mode':<6} {'Corner':<7} {'Check':<6} {'Hand-off/ns':>11} {'Sign-off/ns':>11} "
      f"{'Diff/ns':>8}  Result")
for session in sessions:
    level, mode, corner = session
    for check in ("setup", "hold"):
        ours = results[session]["slack"].get(check)
        theirs = reference[level].get((mode, corner, check))
        verdict = "ok"
        if theirs is None:
            fail(f"{level} {mode} {corner}: no sign-off {check} figure in report.json")
            verdict = "no sign-off figure"
        if ours is None:
            verdict = "no figure"
        if ours is not None and theirs is not None:
            if abs(ours - theirs) > TOLERANCE_NS:
                fail(f"{level} {mode} {corner}: {check} slack {ours:.4f} ns is {ours - theirs:+.4f} ns "
                     f"from sign-off {theirs:.4f} ns, beyond {TOLERANCE_NS} ns")
                verdict = "beyond bound"
            if ours < 0:
                fail(f"{level} {mode} {corner}: {check} slack {ours:.4f} ns is negative")
                verdict = "negative"
        text = [f"{value:11.4f}" if value is not None else f"{'-':>11}" for value in (ours, theirs)]
        difference = f"{ours - theirs:+8.4f}" if ours is not None and theirs is not None else f"{'-':>8}"
        print(f"{level:<9} {mode:<6} {corner:<7} {check:<6} {text[0]} {text[1]} {difference}  {verdict}")

# Spare flops, the only unclocked registers, against the level's spare table
for session in sessions:
    level = session[0]
    table = args.handoff / level / f"{level}_spares.csv"
    try:
        rows = table.read_text().splitlines()[1:]
    except OSError as error:
        fail(f"{level}: cannot read the spare table ({error})")
        continue
    flops = sum(1 for row in rows if row.split(",")[1].startswith("sg13g2_sdf"))
    found = results[session]["spare_flops"]
    if found != flops:
        fail(f"{' '.join(session)}: {found} spare flops unclocked, {flops} in {table.name}")

print()
for session in sessions:
    result = results[session]
    print(f"{' '.join(session)}: {result['diodes']} SPEF lines name an antenna diode that the netlist lacks, "
          f"{result['unannotated']} drivers unannotated and partly annotated, "
          f"inputs timed by a maximum delay alone: {' '.join(result['bare']) or 'none'}, "
          f"spare flops {result['spare_flops']}")
print(f"{len(sessions)} sessions on CPUs {args.cpus} in {elapsed:.0f} s, bound {TOLERANCE_NS} ns, logs in {args.work}")

for message in failures:
    print(f"FAIL {message}")
print("HANDOFF_CHECK FAIL" if failures else "HANDOFF_CHECK PASS")
sys.exit(1 if failures else 0)
