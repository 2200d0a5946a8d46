# ============================================================================
# run.py    Hand-off check on good and bad copies
# ============================================================================
# Run as: python3 tests/handoff_check/run.py HANDOFF_DIR --signoff SIGNOFF_DIR
#         --work DIR [--cpus 8]

import argparse
import pathlib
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
args = parser.parse_args()


def edit(text, old, new):
    if old not in text:
        raise SystemExit(f"run.py: '{old}' is not in the hand-off constraints")
    return text.replace(old, new, 1)


def drop_row(text, field):
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        if field in line:
            return "".join(lines[:index] + lines[index + 1:])
    raise SystemExit(f"run.py: no row with '{field}' in the spare table")


# Case: level, file, edit of the file, session, words the failure must print
CASES = {
    "good": ("bdm_part", None, None, "func slow", "HANDOFF_CHECK PASS"),
    "helper": ("bdm_part", "bdm_part.flow.sdc",
               lambda text: edit(text, "set core_reference {", "source /opt/signoff/sdc.tcl\nset core_reference {"),
               "func slow", "/opt/signoff/sdc.tcl, which is not in the hand-off"),
    "renamed_port": ("bdm_top", "bdm_top.flow.sdc",
                     lambda text: edit(text, "{dec_data* dec_valid dec_last}", "{dec_bus* dec_valid dec_last}"),
                     "func fast", "constraint matches nothing"),
    "unconstrained": ("bdm_top", "bdm_top.flow.sdc",
                      lambda text: edit(edit(text, "set_output_delay {*}$core -max 3.7 $decoder_out\n", ""),
                                        "set_output_delay {*}$core -min 0.0 $decoder_out\n", ""),
                      "func fast", "unconstrained endpoints"),
    "untimed_input": ("bdm_top", "bdm_top.flow.sdc",
                      lambda text: edit(edit(text, "set_input_delay  {*}$core -max 3.7 [get_ports dec_ready]\n", ""),
                                        "set_input_delay  {*}$core -min 0.0 [get_ports dec_ready]\n", ""),
                      "func fast", "dec_ready has neither an input delay nor a timed path"),
    "lost_reference": ("bdm_part", "bdm_part.flow.sdc",
                       lambda text: edit(text, "set core [list -clock clk -reference_pin "
                                         "[get_pins [dict get $core_reference $::bdm_corner]]]",
                                         "set core [list -clock clk]"),
                       "func slow", "from sign-off"),
    "spare_table": ("bdm_part", "bdm_part_spares.csv",
                    lambda text: drop_row(text, ",sg13g2_sdfrbp_1,"),
                    "func slow", "spare flops unclocked"),
}

failures = []
for name, (level, changed, change, session, expected) in CASES.items():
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
            (copy / level / source.name).write_text(change(source.read_text()))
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
