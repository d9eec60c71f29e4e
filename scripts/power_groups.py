#!/usr/bin/env python3
"""Standard-cell power of a routed layout by group, from sign-off's power of each instance and the cell
classes of the count by class."""

import argparse
import csv
import sys

GROUPS = [
    ("clock network", ["tree_buffers", "gate_buffers", "memory_clock_buffers", "unit_gates", "synthesis_gates"]),
    ("registers", ["flops"]),
    ("inverters beside flops", ["flop_inverters"]),
    ("logic", ["logic", "synthesis_buffers", "ties", "setup_logic"]),
    ("repair buffers", ["port_buffers", "placement_buffers", "slew_buffers", "setup_buffers", "hold_buffers"]),
]
# Groups of a functional ECO's layout, shown where its cells are classed
ECO_GROUPS = [
    ("ECO patch", ["eco_function"]),
    ("spare cells", ["spares"]),
]


def fail(text):
    print(f"power_groups: FAIL (cannot run) {text}")
    sys.exit(2)


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            missing = [name for name in columns if name not in (reader.fieldnames or [])]
            if missing:
                fail(f"{path} lacks the columns {', '.join(missing)}")
            return list(reader)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--classes", required=True, help="instance table of the count by class")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    power = read_table(args.power, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    classes = read_table(args.classes, ["instance", "master", "class"])
    # The layout escapes brackets in names, the power table does not
    class_of = {row["instance"].replace("\\", ""): row["class"] for row in classes}
    if not class_of:
        fail(f"{args.classes} holds no cells")
    present = set(class_of.values())
    groups = GROUPS + [(group, names) for group, names in ECO_GROUPS if present & set(names)]

    group_of = {}
    for group, names in groups:
        for name in names:
            group_of[name] = group
    sums = {}
    class_sums = {}
    found = set()
    macros = [0.0, 0.0, 0.0, 0.0]
    for row in power:
        try:
            values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        except ValueError:
            fail(f"{args.power}: unparsed figures for {row['instance']}")
        name = row["instance"].replace("\\", "")
        if name not in class_of:
            if row["cell"].startswith("fake"):
                macros = [a + b for a, b in zip(macros, values)]
            continue
        found.add(name)
        cell_class = class_of[name]
        if cell_class not in group_of:
            fail(f"class {cell_class} of {name} belongs to no group")
        for table, key in ((sums, group_of[cell_class]), (class_sums, cell_class)):
            table[key] = [a + b for a, b in zip(table.get(key, [0.0] * 4), values)]
    missing = set(class_of) - found
    if missing:
        fail(f"{len(missing)} classed cells have no power figure, first {sorted(missing)[0]}")

    total = [sum(values[i] for values in sums.values()) for i in range(4)]
    lines = [f"Standard-cell power by group from {args.power} (mW)", ""]
    header = f"{'group':<26} {'cells':>7} {'internal':>9} {'switching':>10} {'leakage':>8} {'total':>8} {'share':>6}"
    lines.append(header)
    counts = {}
    for name, cell_class in class_of.items():
        counts[group_of[cell_class]] = counts.get(group_of[cell_class], 0) + 1
    for group, names in groups:
        values = sums.get(group, [0.0] * 4)
        lines.append(f"{group:<26} {counts.get(group, 0):>7,} {values[0] * 1e3:>9.3f} {values[1] * 1e3:>10.3f} "
                     f"{values[2] * 1e3:>8.3f} {values[3] * 1e3:>8.3f} {100 * values[3] / total[3]:>5.1f}%")
    lines.append(f"{'standard cells':<26} {len(class_of):>7,} {total[0] * 1e3:>9.3f} {total[1] * 1e3:>10.3f} "
                 f"{total[2] * 1e3:>8.3f} {total[3] * 1e3:>8.3f}")
    lines.append(f"{'memories':<26} {'':>7} {macros[0] * 1e3:>9.3f} {macros[1] * 1e3:>10.3f} "
                 f"{macros[2] * 1e3:>8.3f} {macros[3] * 1e3:>8.3f}")
    lines.append("")
    lines.append("By class (mW):")
    for group, names in groups:
        for name in names:
            values = class_sums.get(name, [0.0] * 4)
            lines.append(f"  {name:<24} {values[3] * 1e3:>8.3f}  ({group})")
    text = "\n".join(lines)
    print(text)
    with open(args.report, "w") as handle:
        handle.write(text + "\n")
    print(f"power_groups: PASS {total[3] * 1e3:.2f} mW in {len(class_of):,} standard cells, written to {args.report}")


if __name__ == "__main__":
    main()
