#!/usr/bin/env python3
"""Copy a flat gate-level netlist with some top-level ports turned into internal wires."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py TOP NETLIST_IN NETLIST_OUT PORT...")
    top, source, target, names = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(source).read()

    # Module header
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"remove_ports.py: no module {top} in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    missing = names - set(ports)
    if missing:
        sys.exit(f"remove_ports.py: {source} has no port {' '.join(sorted(missing))}")
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        sys.exit(f"remove_ports.py: module {top} has no endmodule")

    # Declarations become wires
    body = text[body_start:body_end]
    for name in names:
        pattern = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]+\])?\s+" + re.escape(name) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(3) or ''} {name};", body)
        if count != 1:
            sys.exit(f"remove_ports.py: found {count} output declarations of {name}")

    new_header = f"module {top}(" + ", ".join(kept) + ");"
    with open(target, "w") as output:
        output.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
