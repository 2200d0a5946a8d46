#!/usr/bin/env python3
"""Test of scripts/flat_spef.py on a two-net top and a three-net partition.

The top's net n1 reaches the partition's input din[0], and its net n2 is
driven by the partition's output dout. The partition's file has other units
(2 pF, 1 kohm). The joined file must hold each crossing net as one network
from driver to load, with both files' capacitance at the joint and the
partition's other net under the instance path. Two bad inputs must fail: an
unreadable capacitance and a top pin that the partition does not have.
Prints FLAT_SPEF_TEST PASS or FAIL.
"""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CASES = os.path.join(ROOT, "tests", "cases", "flat_spef")
SCRIPT = os.path.join(ROOT, "scripts", "flat_spef.py")


def merge(work, top, part):
    out = os.path.join(work, "out.spef")
    result = subprocess.run([sys.executable, SCRIPT, top, part, out, "u_p"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout, out


def nets(path):
    """D_NET name -> (total, conn nodes, ground caps, coupling caps, res edges)"""
    found = {}
    current = None
    part = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*D_NET":
            current = {"total": float(fields[2]), "conn": [], "ground": {}, "coupling": [], "res": []}
            found[fields[1]] = current
        elif fields[0] in ("*CONN", "*CAP", "*RES"):
            part = fields[0]
        elif fields[0] == "*END":
            current = None
        elif current is not None and part == "*CONN":
            current["conn"].append(fields[1])
        elif current is not None and part == "*CAP":
            if len(fields) == 3:
                current["ground"][fields[1]] = float(fields[2])
            else:
                current["coupling"].append((fields[1], fields[2], float(fields[3])))
        elif current is not None and part == "*RES":
            current["res"].append((fields[1], fields[2], float(fields[3])))
    return found


def connected(edges, start, end):
    seen = {start}
    todo = [start]
    while todo:
        node = todo.pop()
        for a, b, _ in edges:
            for x, y in ((a, b), (b, a)):
                if x == node and y not in seen:
                    seen.add(y)
                    todo.append(y)
    return end in seen


def near(a, b):
    return abs(a - b) < 1e-9


def main():
    failures = []

    def check(condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    top = os.path.join(CASES, "top.spef")
    part = os.path.join(CASES, "part.spef")
    with tempfile.TemporaryDirectory() as work:
        code, log, out = merge(work, top, part)
        check(code == 0, "the good pair joins (exit %d)" % code)
        if code == 0:
            found = nets(out)
            n1, n2 = found.get("n1"), found.get("n2")
            check(n1 is not None and n2 is not None, "both top nets are written")
            check("u_p/inner" in found, "the partition's inner net is under the instance path")
            check(not any(name in found for name in ("u_p/din[0]", "u_p/dout")),
                  "no partition port net stands on its own")
            if n1 is not None:
                check("u_p/ibuf:A" in n1["conn"] and "drv:X" in n1["conn"]
                      and "u_p:din[0]" not in n1["conn"],
                      "n1 connects the top driver and the partition's input buffer")
                check(connected(n1["res"], "drv:X", "u_p/ibuf:A"),
                      "n1's resistors run from the driver to the partition's load")
                check(near(sum(r for _, _, r in n1["res"]), 40.0),
                      "n1's resistance in ohms, 10 + 20 + 5 + 5 (kohm applied)")
                check(near(sum(n1["ground"].values()), 0.005),
                      "n1's grounded capacitance, 0.003 pF from the top and 0.002 from the partition (2 pF unit)")
                check(any(near(c, 0.002) for c in n1["ground"].values()),
                      "the joint holds both files' capacitance (0.001 + 2 x 0.0005)")
                check(any("u_p/inner:2" in (a, b) and near(c, 0.0002) for a, b, c in n1["coupling"]),
                      "the partition's coupling follows its node, scaled")
            if n2 is not None:
                check("u_p/obuf:X" in n2["conn"] and "load:A" in n2["conn"],
                      "n2 connects the partition's output buffer and the top load")
                check(connected(n2["res"], "u_p/obuf:X", "load:A"),
                      "n2's resistors run from the partition's driver to the top load")

        # Bad inputs
        bad_part = os.path.join(work, "part_bad_cap.spef")
        text = open(part).read()
        assert "2 *1:1 0.0005\n" in text
        open(bad_part, "w").write(text.replace("2 *1:1 0.0005\n", "2 *1:1 zero\n", 1))
        code, log, _ = merge(work, top, bad_part)
        check(code != 0 and "cannot parse" in log, "an unreadable capacitance stops it")

        bad_top = os.path.join(work, "top_bad_pin.spef")
        text = open(top).read()
        assert "*3:din[0]" in text
        open(bad_top, "w").write(text.replace("*3:din[0]", "*3:dinx"))
        code, log, _ = merge(work, bad_top, part)
        check(code != 0 and "not a port" in log, "a top pin that the partition lacks stops it")

    print("FLAT_SPEF_TEST %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
