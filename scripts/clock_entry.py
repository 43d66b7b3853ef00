import re
import sys

SLEW_LIMIT = 60.0
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
NUMBER = re.compile(r"-?[0-9]+(\.[0-9]+)?")


def fail(text):
    sys.exit(f"FAIL clock entry: {text}")


def figures(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found = {}
    for line in lines:
        if not line.startswith("FIGURE "):
            continue
        parts = line.split()
        if len(parts) != 3 or not NUMBER.fullmatch(parts[2]):
            fail(f"unparsed figure {parts[1] if len(parts) > 1 else ''} in {path}: {line}")
        found[parts[1]] = float(parts[2])
    return found, lines


def need(found, name, path):
    if name not in found:
        fail(f"no figure {name} in {path}")
    return found[name]


flat_path = sys.argv[1]
flat, _ = figures(flat_path)
rows = []
for path in sys.argv[2:]:
    found, lines = figures(path)
    match = re.search(r"clock_entry_(slow|typical|fast)\.log$", path)
    if not match:
        fail(f"no corner in the name of {path}")
    corner = match.group(1)
    # a session that stopped early leaves no closing lines
    if not any(line.startswith(f"clock entry {corner}: ") for line in lines):
        fail(f"{path} has no closing line, the session did not finish")
    if not any(re.fullmatch(r"checked [0-9]+ items, 0 failed, 0 open", line) for line in lines):
        fail(f"{path} does not close with every item passed")

    key = f"clock_entry_{corner}_"
    sink = need(found, key + "added_late", path)
    added = {}
    for side in ("late", "early"):
        ends = [need(found, f"{key}{group}_added_{side}_{end}", path) for group in ("registers", "partitions")
                for end in ("min", "max")]
        added[side] = (min(ends[0], ends[2]), max(ends[1], ends[3]))
    slew = need(found, key + "run_slew_max", path)
    if slew > SLEW_LIMIT:
        fail(f"slew {slew:.1f} ps along the run at {corner}, above the limit of {SLEW_LIMIT:.0f} ps")
    insertion = need(flat, f"flat_{corner}_insertion_late_max", flat_path)
    skew = need(flat, f"flat_{corner}_skew", flat_path)
    spread = max(high - low for low, high in added.values())
    rows.append([CORNER_NAMES[corner], f"{insertion:.1f}", f"{sink:.1f}",
                 f"{added['late'][0]:.1f} to {added['late'][1]:.1f}", f"{insertion + added['late'][1]:.1f}",
                 f"{skew:.1f}", f"{skew + spread:.1f}", f"{slew:.1f}"])

if not rows:
    fail("no corner measured")
head = ["Corner", "Flat insertion (ps)", "Added at the first sink (ps)", "Added at the registers (ps)",
        "Insertion from the corner (ps)", "Flat skew (ps)", "Skew from the corner, at most (ps)",
        "Slew along the run (ps)"]
widths = [max(len(row[index]) for row in rows + [head]) for index in range(len(head))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
