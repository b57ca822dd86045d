#!/usr/bin/env python3
"""Every macro of a start DEF stands in an ECO DEF at the same place, in the same orientation and FIXED."""

import argparse
import re
import sys

COMPONENT = re.compile(
    r"^-\s+(?P<name>\S+)\s+(?P<master>\S+)(?P<rest>.*?);\s*$")
PLACEMENT = re.compile(r"\+\s+(?P<status>FIXED|PLACED|COVER|UNPLACED)(?:\s+\(\s*(?P<x>-?\d+)\s+(?P<y>-?\d+)\s*\)\s+(?P<orient>\S+))?")


def macros(path, masters):
    """Macro instances of a DEF: name -> (master, status, x, y, orientation)"""
    found = {}
    inside = False
    statement = ""
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            text = line.strip()
            if text.startswith("COMPONENTS "):
                inside = True
                continue
            if text.startswith("END COMPONENTS"):
                if statement:
                    raise ValueError(f"{path}:{number}: component without its closing ';'")
                return found
            if not inside or not text:
                continue
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise ValueError(f"{path}:{number}: can't parse the component '{statement[:80]}'")
            statement = ""
            if not masters.match(match.group("master")):
                continue
            placement = PLACEMENT.search(match.group("rest"))
            if not placement or placement.group("x") is None:
                raise ValueError(f"{path}:{number}: macro {match.group('name')} has no placement")
            found[match.group("name")] = (match.group("master"), placement.group("status"),
                                          int(placement.group("x")), int(placement.group("y")),
                                          placement.group("orient"))
    raise ValueError(f"{path}: no COMPONENTS section, or it never ends")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the database the ECO started from")
    parser.add_argument("eco", help="DEF of the ECO round")
    parser.add_argument("--masters", default=r"fakeram.*", help="regular expression for macro masters")
    parser.add_argument("--count", type=int, default=21, help="macros the block holds")
    args = parser.parse_args()

    try:
        masters = re.compile(args.masters)
        start = macros(args.start, masters)
        eco = macros(args.eco, masters)
    except (OSError, ValueError, re.error) as error:
        print(f"MISS {error}")
        return 1

    misses = 0
    if len(start) != args.count:
        print(f"MISS the start holds {len(start)} macros, not {args.count}")
        misses += 1
    for name, (master, status, x, y, orient) in sorted(start.items()):
        if name not in eco:
            print(f"MISS {name} ({master}) is missing from the ECO layout")
            misses += 1
            continue
        now = eco[name]
        if now[0] != master:
            print(f"MISS {name} is a {now[0]}, was a {master}")
            misses += 1
        if now[2:] != (x, y, orient):
            print(f"MISS {name} at ({now[2]} {now[3]}) {now[4]}, was at ({x} {y}) {orient}")
            misses += 1
        if now[1] != "FIXED":
            print(f"MISS {name} is {now[1]}, not FIXED")
            misses += 1
    for name in sorted(set(eco) - set(start)):
        print(f"MISS {name} ({eco[name][0]}) is new in the ECO layout")
        misses += 1

    if misses:
        print(f"MISS {misses} macro differences between {args.start} and {args.eco}")
        return 1
    print(f"ok   {len(start)} macros at the same place and orientation, FIXED, in {args.eco}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
