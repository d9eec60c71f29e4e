#!/usr/bin/env python3
"""Power table in the form of sign-off's power/instances.tsv for the cells of a class table, one microwatt
each, for the self-test of scripts/power_groups.py; --drop leaves the first cell out."""

import argparse
import csv

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("classes")
parser.add_argument("output")
parser.add_argument("--drop", action="store_true")
args = parser.parse_args()

with open(args.classes, newline="") as handle:
    rows = list(csv.DictReader(handle, delimiter="\t"))
if args.drop:
    rows = rows[1:]
with open(args.output, "w") as handle:
    handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
    for row in rows:
        handle.write(f"{row['instance']}\t{row['master']}\t5e-07\t4e-07\t1e-07\t1e-06\n")
