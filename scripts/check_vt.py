#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist, against the cap and the aim."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
# Fill, decap and tap cells carry no logic and are not counted.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def count(path, macros):
    cells = {"L": 0, "SL": 0, "R": 0}
    statement = ""
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            line = line.split("//")[0]
            if not line.strip():
                continue
            match = CELL.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            flavour = FLAVOUR.search(master)
            if flavour:
                if not PHYSICAL.match(master):
                    cells[flavour.group(1)] += 1
            elif master not in macros:
                raise ValueError(f"{path}:{number}: instance of unknown master {master}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--cap", type=float, default=35.0, help="SLVT share limit in percent")
    parser.add_argument("--aim", type=float, help="tighter SLVT share that this database must also keep")
    parser.add_argument("--macros", default="fakeram7_128x64,fakeram_256x128")
    args = parser.parse_args()

    try:
        cells = count(args.netlist, set(args.macros.split(",")))
    except (OSError, ValueError) as error:
        print(f"MISS can't read the netlist: {error}")
        return 1
    total = sum(cells.values())
    if total == 0:
        print(f"MISS no standard cells in {args.netlist}")
        return 1

    share = 100.0 * cells["SL"] / total
    print(f"cells {total}: LVT {cells['L']}, SLVT {cells['SL']}, RVT {cells['R']}")
    status = 0
    for name, limit in (("cap", args.cap), ("aim", args.aim)):
        if limit is None:
            continue
        verdict = "ok" if share <= limit else "MISS"
        print(f"{verdict} SLVT share {share:.1f} % against the {name} of {limit:.0f} %")
        if share > limit:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
