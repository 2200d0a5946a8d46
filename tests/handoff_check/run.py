# ============================================================================
# run.py    Hand-off check on good and bad copies
# ============================================================================
# Run as: python3 tests/handoff_check/run.py HANDOFF_DIR --signoff SIGNOFF_DIR
#         --work DIR [--cpus 8] [--cases NAME ...]

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "handoff_check.py"

parser = argparse.ArgumentParser()
parser.add_argument("handoff", type=pathlib.Path)
parser.add_argument("--signoff", type=pathlib.Path, required=True)
parser.add_argument("--work", type=pathlib.Path, required=True)
parser.add_argument("--cpus", default="0")
parser.add_argument("--cases", nargs="+", help="some of the cases only, by name")
args = parser.parse_args()


def edit(text, old, new):
    if old not in text:
        raise SystemExit(f"run.py: '{old}' is not in the hand-off constraints")
    return text.replace(old, new, 1)


def edit_pattern(text, pattern, new):
    changed, count = re.subn(pattern, new, text, count=1, flags=re.MULTILINE)
    if not count:
        raise SystemExit(f"run.py: no match of '{pattern}' in the hand-off constraints")
    return changed


def drop_row(text, field):
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        if field in line:
            return "".join(lines[:index] + lines[index + 1:])
    raise SystemExit(f"run.py: no row with '{field}' in the spare table")


def split_file(text, marker, name):
    """The file up to marker, which sources name, and name with the rest."""
    if marker not in text:
        raise SystemExit(f"run.py: '{marker}' is not in the hand-off constraints")
    head, rest = text.split(marker, 1)
    return {None: head + "source [file join [file dirname [info script]] " + name + "]\n",
            name: marker + rest}


BURST_IN = r"^(set_input_delay  -clock clk -max )([-\d.]+)( \$burst_in)$"
BURST_IN_MIN = r"^(set_input_delay  -clock clk -min )([-\d.]+)( \$burst_in)$"


def lost_reference(text):
    """The burst inputs' budgets without the slow corner's reference latency.

    The maximum delay alone moves paths with more than 3 ns of slack, which
    the worst slack does not show (run 41). Without the reference the
    minimum delay comes 1.86 ns early, and the inputs' hold sets the worst
    hold slack."""
    for pattern in (BURST_IN, BURST_IN_MIN):
        match = re.search(pattern, text, flags=re.MULTILINE)
        if not match:
            raise SystemExit(f"run.py: no match of '{pattern}' in the hand-off constraints")
        text = edit_pattern(text, pattern, f"\\g<1>{float(match.group(2)) - 1.86:.3f}\\g<3>")
    return text


# Case: level, file, edit of the file, session, words the failure must print.
# An edit gives the new text, or the new files by name with None for the
# edited file itself.
CASES = {
    "good": ("bdm_part", None, None, "func slow", "HANDOFF_CHECK PASS"),
    "helper": ("bdm_part", "bdm_part.func.slow.sdc",
               lambda text: edit_pattern(text, BURST_IN, "source /opt/signoff/sdc.tcl\n\\g<0>"),
               "func slow", "the constraints source /opt/signoff/sdc.tcl"),
    "renamed_port": ("bdm_top", "bdm_top.func.fast.sdc",
                     lambda text: edit(text, "{dec_data* dec_valid dec_last}", "{dec_bus* dec_valid dec_last}"),
                     "func fast", "constraint matches nothing"),
    "unconstrained": ("bdm_top", "bdm_top.func.fast.sdc",
                      lambda text: edit_pattern(edit_pattern(text, r"^set_output_delay -clock clk -max \S+ \$decoder_out\n", ""),
                                                r"^set_output_delay -clock clk -min \S+ \$decoder_out\n", ""),
                      "func fast", "unconstrained endpoints"),
    "untimed_input": ("bdm_top", "bdm_top.func.fast.sdc",
                      lambda text: edit_pattern(edit_pattern(text, r"^set_input_delay  -clock clk -max \S+ \[get_ports dec_ready\]\n", ""),
                                                r"^set_input_delay  -clock clk -min \S+ \[get_ports dec_ready\]\n", ""),
                      "func fast", "dec_ready has neither an input delay nor a timed path"),
    "lost_reference": ("bdm_part", "bdm_part.func.slow.sdc", lost_reference, "func slow", "from sign-off"),
    "corner_variable": ("bdm_part", "bdm_part.shift.slow.sdc",
                        lambda text: edit_pattern(text, r"^set_input_delay  -clock clk -max \S+ +\$inputs$",
                                                  "if {![info exists ::bdm_corner]} {\n  set ::bdm_corner slow\n}\n\\g<0>"),
                        "shift slow", "the constraints set bdm_corner"),
    "sibling": ("bdm_part", "bdm_part.func.slow.sdc",
                lambda text: split_file(text, "# Port budgets count from", "bdm_part.budgets.sdc"),
                "func slow", "the constraints source"),
    "spare_table": ("bdm_part", "bdm_part_spares.csv",
                    lambda text: drop_row(text, ",sg13g2_sdfrbp_1,"),
                    "func slow", "spare flops unclocked"),
}

unknown = set(args.cases or []) - set(CASES)
if unknown:
    raise SystemExit(f"run.py: no case {', '.join(sorted(unknown))}")

failures = []
for name, (level, changed, change, session, expected) in CASES.items():
    if args.cases and name not in args.cases:
        continue
    copy = args.work / name
    shutil.rmtree(copy, ignore_errors=True)
    (copy / level).mkdir(parents=True)
    if level == "bdm_top":
        (copy / "bdm_part").mkdir()
        for corner in ("slow", "typ", "fast"):
            (copy / "bdm_part" / f"bdm_part_{corner}.lib").symlink_to(
                (args.handoff / "bdm_part" / f"bdm_part_{corner}.lib").resolve())
    for source in (args.handoff / level).iterdir():
        if source.name == changed:
            edited = change(source.read_text())
            if isinstance(edited, str):
                edited = {None: edited}
            for written, text in edited.items():
                (copy / level / (written or source.name)).write_text(text)
        elif source.is_file():
            (copy / level / source.name).symlink_to(source.resolve())
    mode, corner = session.split()
    result = subprocess.run([sys.executable, str(CHECK), str(copy), "--signoff", str(args.signoff),
                             "--work", str(copy / "check"), "--cpus", args.cpus, "--levels", level,
                             "--modes", mode, "--corners", corner],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (copy / "check.log").write_text(result.stdout)
    lines = result.stdout.splitlines()
    verdict = lines[-1] if lines else "(no output)"
    wanted = "HANDOFF_CHECK PASS" if name == "good" else "HANDOFF_CHECK FAIL"
    shown = [line for line in lines if line.startswith("FAIL")][:3]
    print(f"{name:<14} {level} {session}: {verdict}")
    for line in shown:
        print(f"    {line[:160]}")
    if verdict != wanted or expected not in result.stdout:
        failures.append(f"{name}: expected {wanted} with '{expected}'")

for message in failures:
    print(f"FAIL {message}")
print("HANDOFF_CHECK_TEST FAIL" if failures else "HANDOFF_CHECK_TEST PASS")
sys.exit(1 if failures else 0)
