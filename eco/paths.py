#!/usr/bin/env python3
"""Worst setup and hold paths of a round, by path class."""

import argparse
import csv
import os
import re
import sys

MACRO = re.compile(r"\.u_macro/")


def register(pin):
    """Register name without bit, cell suffix or pin: u_matcher.picture"""
    name = pin.rsplit("/", 1)[0].split("$")[0]
    return re.sub(r"\[\d+\]", "", name)


def group(start, end):
    if "/" not in start or "/" not in end:
        return "port"
    if MACRO.search(start) or MACRO.search(end):
        return "macro"
    return f"{register(start)} to {register(end)}"


def read(path):
    with open(path) as source:
        return list(csv.DictReader(source, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="a round's report folder, with ends.tsv and classes.tsv")
    parser.add_argument("--period", type=float, default=833.3, help="core period in ps, for the port budgets")
    args = parser.parse_args()

    try:
        classes = read(os.path.join(args.folder, "classes.tsv"))
        ends = read(os.path.join(args.folder, "ends.tsv"))
    except OSError as error:
        print(f"MISS can't read the round's reports: {error}")
        return 1
    if not classes or not ends:
        print(f"MISS no paths in {args.folder}")
        return 1

    # Named classes
    budgets = {"trv": 0.40, "seq": 0.45, "iss": 0.45, "wb": 0.55, "s_axi": 0.50 * 2, "scan": 0.50}
    print(f"{'class':30} {'check':6} {'corner':6} {'slack ps':>9}  worst path")
    unmatched = []
    for row in classes:
        label = row["class"]
        if row["slack_ps"] == "unmatched":
            unmatched.append(label)
            continue
        port = label.split()[0]
        if port in budgets:
            label = f"{label} ({budgets[port] * args.period:.0f} ps)"
        print(f"{label:30} {row['check']:6} {row['corner']:6} {row['slack_ps']:>9}  {row['start']} -> {row['end']}")

    # Failing ends of the register paths, grouped by start and end register
    print()
    print(f"{'check':6} {'corner':6} {'ends':>5} {'TNS ps':>8} {'worst ps':>9}  registers")
    groups = {}
    for row in ends:
        slack = float(row["slack_ps"])
        if slack < 0:
            key = (row["check"], row["corner"], group(row["start"], row["end"]))
            groups.setdefault(key, []).append(slack)
    for key in sorted(groups, key=lambda k: (k[0] != "setup", k[1], min(groups[k]))):
        slacks = groups[key]
        print(f"{key[0]:6} {key[1]:6} {len(slacks):5d} {sum(slacks):8.1f} {min(slacks):9.1f}  {key[2]}")
    if not groups:
        print("no failing end")

    if unmatched:
        print(f"MISS classes that match no pin: {', '.join(unmatched)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
