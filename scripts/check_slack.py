#!/usr/bin/env python3
"""Fails on negative slack in the flow's final report that signoff/pending does not list."""

import argparse
import re
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = ("setup", "hold")


def read_report(path):
    figures = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"(\w+?)_(setup|hold)_(wns|tns)_ps (-?[0-9.]+)", line.strip())
            if not match:
                sys.exit(f"MISS {path}:{number}: unparsed line: {line.strip()}")
            corner, check, kind, value = match.groups()
            figures[(corner, check, kind)] = float(value)
    return figures


def read_pending(path, design):
    keys = set()
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                key = line.split()[0]
                if key.startswith(design + ":"):
                    keys.add(key[len(design) + 1:])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="final.rpt of the flow's final stage")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--design", default="ararat_wm")
    parser.add_argument("--mode", default="func", help="the mode whose constraints the flow used")
    options = parser.parse_args()

    figures = read_report(options.report)
    pending = read_pending(options.pending, options.design)
    misses = 0
    for corner, name in CORNERS.items():
        for check in CHECKS:
            if (corner, check, "wns") not in figures:
                print(f"MISS no {corner} {check} slack in {options.report}")
                misses += 1
                continue
            wns = figures[(corner, check, "wns")]
            item = f"slack:{check}/{options.mode}/{name}"
            if wns >= 0:
                print(f"ok   {check} at {corner}: WNS {wns:+.1f} ps")
            elif item in pending:
                print(f"open {check} at {corner}: WNS {wns:+.1f} ps, listed as {item}")
            else:
                print(f"MISS {check} at {corner}: WNS {wns:+.1f} ps, and {item} is not pending")
                misses += 1
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
