#!/usr/bin/env python3
"""Cells that an ECO added, removed and resized, by class, from the count by class of its start and of its result.

Reads the instance tables that make cell-classes writes (instance, master, class, unit) for the start database and
for the ECO's, and prints the changes by class. A master of another threshold voltage or size counts as resized."""
import argparse
import csv
import sys


def fail(text):
    print(f"eco_changes: FAIL (cannot run) {text}")
    sys.exit(2)


def read(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames is None or not {"instance", "master", "class"} <= set(reader.fieldnames):
                fail(f"{path} lacks the columns instance, master and class")
            rows = {row["instance"].replace("\\", ""): row for row in reader}
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no cells")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="instance table of the start database")
    parser.add_argument("--result", required=True, help="instance table of the ECO's database")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = read(args.start)
    result = read(args.result)
    added = {}
    removed = {}
    resized = {}
    for name, row in result.items():
        if name not in start:
            added[row["class"]] = added.get(row["class"], 0) + 1
        elif start[name]["master"] != row["master"]:
            resized[row["class"]] = resized.get(row["class"], 0) + 1
    for name, row in start.items():
        if name not in result:
            removed[row["class"]] = removed.get(row["class"], 0) + 1

    classes = sorted(set(added) | set(removed) | set(resized))
    lines = [f"Cells of {args.result} against {args.start}", "",
             f"{'class':<24} {'added':>7} {'removed':>8} {'resized':>8}"]
    for name in classes:
        lines.append(f"{name:<24} {added.get(name, 0):>7} {removed.get(name, 0):>8} {resized.get(name, 0):>8}")
    lines.append(f"{'all':<24} {sum(added.values()):>7} {sum(removed.values()):>8} {sum(resized.values()):>8}")
    lines.append(f"{len(start):,} cells before, {len(result):,} after")
    text = "\n".join(lines)
    print(text)
    with open(args.report, "w") as handle:
        handle.write(text + "\n")
    print(f"eco_changes: PASS {sum(added.values())} added, {sum(removed.values())} removed, "
          f"{sum(resized.values())} resized, written to {args.report}")


if __name__ == "__main__":
    main()
