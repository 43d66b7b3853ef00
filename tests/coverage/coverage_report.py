#!/usr/bin/env python3

import argparse
import collections
import functools
import os
import sys

# levels and the RTL folders that each one owns
LEVELS = {
    "top": ("rtl/top/", "rtl/common/"),
    "partition": ("rtl/scatter/",),
}

# arms of an if, a ?: or a case
BRANCH_KINDS = {"if", "else", "elsif", "case", "cond_then", "cond_else"}


def parse_point(text):
    fields = {}
    for item in text.split("\x01")[1:]:
        key, _, value = item.partition("\x02")
        fields[key] = value
    return fields


def source_lines(ranges):
    lines = []
    for part in ranges.split(","):
        if not part:
            continue
        first, _, last = part.partition("-")
        lines.extend(range(int(first), int(last or first) + 1))
    return lines


def read_points(paths, root):
    # the instances of a module count as one, so the hierarchy is left out of the key
    counts = collections.Counter()
    for path in paths:
        points = 0
        with open(path, encoding="utf-8", errors="replace") as data:
            for row in data:
                if not row.startswith("C '"):
                    continue
                text, _, count = row.rstrip("\n").rpartition("' ")
                fields = parse_point(text[3:])
                if "f" not in fields or "l" not in fields:
                    raise ValueError(f"{path}: point without file or line: {row.strip()}")
                name = os.path.relpath(os.path.realpath(fields["f"]), root)
                key = (name, int(fields["l"]), fields.get("n", ""), fields.get("t", ""),
                       fields.get("o", ""), fields.get("S", ""))
                counts[key] += int(count)
                points += 1
        if points == 0:
            raise ValueError(f"{path}: no coverage points")
    return counts


def level_of(name):
    for level, folders in LEVELS.items():
        if name.startswith(folders):
            return level
    return None


# Verilator counts the body of a property declaration as a block that never runs, and
# assertions are not part of the logic, so the lines of every property are left out
@functools.lru_cache(maxsize=None)
def property_lines(name):
    inside = set()
    within = False
    with open(name, encoding="utf-8", errors="replace") as source:
        for number, text in enumerate(source, 1):
            words = text.split()
            if words and words[0] == "property":
                within = True
            if within:
                inside.add(number)
            if words and words[0] == "endproperty":
                within = False
    return frozenset(inside)


def summarize(counts, root):
    lines = {level: {} for level in LEVELS}
    branches = {level: {} for level in LEVELS}
    for (name, line, column, kind, arm, ranges), count in counts.items():
        level = level_of(name)
        if level is None:
            continue
        if line in property_lines(os.path.join(root, name)):
            continue
        if arm in BRANCH_KINDS:
            key = (name, line, column, arm)
            branches[level][key] = branches[level].get(key, 0) + count
        if kind == "line":
            for number in source_lines(ranges) or [line]:
                key = (name, number)
                lines[level][key] = max(lines[level].get(key, 0), count)
    return lines, branches


def percent(table):
    hit = sum(1 for count in table.values() if count > 0)
    return hit, len(table), 100.0 * hit / len(table)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--bar", type=float, default=90.0)
    parser.add_argument("--uncovered", required=True)
    parser.add_argument("data", nargs="+")
    options = parser.parse_args()

    root = os.path.realpath(options.root)
    try:
        counts = read_points(options.data, root)
    except (OSError, ValueError) as problem:
        print(f"coverage: {problem}", file=sys.stderr)
        return 1
    lines, branches = summarize(counts, root)

    failed = False
    missed = []
    print(f"{'level':10} {'lines':>22} {'branches':>22}")
    for level in LEVELS:
        if not lines[level] or not branches[level]:
            print(f"coverage: no line or branch points in the {level} RTL", file=sys.stderr)
            failed = True
            continue
        line_hit, line_all, line_percent = percent(lines[level])
        branch_hit, branch_all, branch_percent = percent(branches[level])
        print(f"{level:10} {line_percent:6.1f}% ({line_hit:5} of {line_all:5}) "
              f"{branch_percent:6.1f}% ({branch_hit:5} of {branch_all:5})")
        for figure, value in (("lines", line_percent), ("branches", branch_percent)):
            if value < options.bar:
                missed.append(f"{level} {figure} {value:.1f}%")

    # uncovered lines and arms, and the files that hold most of them
    with open(options.uncovered, "w", encoding="utf-8") as report:
        for level in LEVELS:
            per_file = collections.Counter()
            for (name, number), count in sorted(lines[level].items()):
                if count == 0:
                    report.write(f"{level} line {name}:{number}\n")
                    per_file[name] += 1
            for (name, number, column, arm), count in sorted(branches[level].items()):
                if count == 0:
                    report.write(f"{level} branch {name}:{number} {arm}\n")
            for name, number in per_file.most_common(5):
                print(f"  {level}: {number} uncovered lines in {name}")
    print(f"uncovered lines and branches: {options.uncovered}")
    if missed:
        print(f"below the {options.bar:.0f}% bar: " + ", ".join(missed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
