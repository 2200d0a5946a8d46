# ============================================================================
# view_tables.py    Join scalar views into input-slew check tables
# ============================================================================
# Run as: python3 scripts/view_tables.py OUT SLEW=LIB [SLEW=LIB ...]

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("out", help="view with check tables")
parser.add_argument("views", nargs="+", help="SLEW=LIB, one view a data input slew in ns")
parser.add_argument("--output-capacitance", type=float, required=True,
                    help="max_capacitance of every output in pF, the output driver's limit")
args = parser.parse_args()

TEMPLATE = "view_check_slew"
CONSTRAINT = re.compile(r"^(\s*)(rise|fall)_constraint\(scalar\)\s*\{\s*$")
VALUES = re.compile(r'^\s*values\("([^",]+)"\);\s*$')


def stop(message):
    sys.exit(f"VIEW_TABLES FAIL: {message}")


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

slews, texts = [], []
for item in args.views:
    slew, _, path = item.partition("=")
    try:
        slews.append(float(slew))
        with open(path) as handle:
            texts.append(handle.read().split("\n"))
    except (ValueError, OSError) as error:
        stop(f"cannot read {item} ({error})")
if len(slews) < 2 or slews != sorted(set(slews)):
    stop(f"slews must rise and be at least two: {slews}")
if len({len(lines) for lines in texts}) != 1:
    stop("the views differ in length, so they do not share one structure")

# ----------------------------------------------------------------------------
# Check tables
# ----------------------------------------------------------------------------

# Every line outside a check's value must be equal in all views, since the
# slew of the data inputs moves nothing but their own checks.
base = texts[0]
out = []
checks = 0
pins = 0
outputs = 0
index = 0
while index < len(base):
    line = base[index]
    others = [lines[index] for lines in texts]
    match = CONSTRAINT.match(line)
    if match and all(other == line for other in others):
        values = []
        for lines in texts:
            found = VALUES.match(lines[index + 1])
            if not found or lines[index + 2].strip() != "}":
                stop(f"line {index + 2}: a scalar check without one value")
            values.append(float(found.group(1)))
        indent = match.group(1)
        out.append(f"{indent}{match.group(2)}_constraint({TEMPLATE}) {{")
        out.append(f'{indent}  index_1("{", ".join(f"{slew:.5f}" for slew in slews)}");')
        out.append(f'{indent}  values("{", ".join(f"{value:.5f}" for value in values)}");')
        out.append(f"{indent}}}")
        checks += 1
        index += 3
        continue
    if any(other != line for other in others):
        stop(f"line {index + 1} differs between the views: {line.strip()!r}")
    out.append(line)
    if re.match(r'\s*direction\s*:\s*input;', line):
        out.append(re.sub(r"direction.*", f"max_transition : {slews[-1]:.5f};", line))
        pins += 1
    if re.match(r'\s*direction\s*:\s*output;', line):
        out.append(re.sub(r"direction.*", f"max_capacitance : {args.output_capacitance:.5f};", line))
        outputs += 1
    if re.match(r"\s*lu_table_template\(template_1\)", line):
        indent = line[:len(line) - len(line.lstrip())]
        out[-1:-1] = [f"{indent}lu_table_template({TEMPLATE}) {{",
                      f"{indent}  variable_1 : constrained_pin_transition;",
                      f'{indent}  index_1("{", ".join(f"{slew:.5f}" for slew in slews)}");',
                      f"{indent}}}"]
    index += 1

if checks == 0:
    stop("no scalar checks in the views")
if not any(TEMPLATE in line for line in out[:200]):
    stop("no lu_table_template(template_1) to place the check template beside")

with open(args.out, "w") as handle:
    handle.write("\n".join(out))
print(f"VIEW_TABLES {args.out}: {checks} checks on {len(slews)} data slews "
      f"({', '.join(f'{slew:g}' for slew in slews)} ns), max_transition on {pins} inputs, "
      f"max_capacitance on {outputs} outputs")
