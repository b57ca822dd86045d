#!/usr/bin/env python3
"""Cell count of a synthesized netlist against the planned size."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
TIE = re.compile(r"^TIE(HI|LO)x")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "genvar"}
IDENTIFIER = r"(?:[A-Za-z_][A-Za-z0-9_$]*|\\\S+)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\(.*\)$", re.S)


class ParseError(Exception):
    pass


def read_modules(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ParseError(str(error))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)

    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            raise ParseError(f"module {name} has no header")
        cells = Counter()
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split()[0]
            if first in KEYWORDS:
                continue
            instance = INSTANCE.match(statement)
            if instance is None:
                raise ParseError(f"module {name}: cannot read '{statement[:60]}'")
            cells[instance.group(1)] += 1
        modules[name] = cells
    leftover = re.sub(r"\bmodule\b.*?\bendmodule\b", " ", text, flags=re.S).strip()
    if leftover:
        raise ParseError(f"text outside any module: '{leftover[:60]}'")
    if not modules:
        raise ParseError("no module found")
    return modules


def flatten(modules, top, macros, total=None, factor=1, path=()):
    if total is None:
        total = Counter()
    if top in path:
        raise ParseError(f"module {top} instantiates itself")
    for cell, count in modules[top].items():
        if cell in modules:
            flatten(modules, cell, macros, total, factor * count, path + (top,))
        elif KIT_SUFFIX.search(cell) or any(fnmatch.fnmatchcase(cell, pattern) for pattern in macros):
            total[cell] += factor * count
        else:
            raise ParseError(f"cell {cell} is neither a kit cell, a macro nor a module of the netlist")
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the one that nothing instantiates)")
    parser.add_argument("--target", type=int, default=80000, help="planned cells without buffers and ties")
    parser.add_argument("--macro", action="append", default=None, help="macro name pattern (default fakeram*)")
    arguments = parser.parse_args()
    macros = arguments.macro or ["fakeram*"]

    try:
        modules = read_modules(arguments.netlist)
        if arguments.top:
            top = arguments.top
            if top not in modules:
                raise ParseError(f"no module {top}")
        else:
            used = {cell for cells in modules.values() for cell in cells}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise ParseError(f"cannot tell the top module among {', '.join(tops) or 'none'}")
            top = tops[0]
        cells = flatten(modules, top, macros)
    except ParseError as error:
        print(f"cell_count: {arguments.netlist}: {error}", file=sys.stderr)
        return 2

    def total(test):
        return sum(count for cell, count in cells.items() if test(cell))

    def is_macro(cell):
        return not KIT_SUFFIX.search(cell)

    standard = total(lambda cell: not is_macro(cell) and not PHYSICAL.match(cell))
    physical = total(lambda cell: not is_macro(cell) and PHYSICAL.match(cell))
    buffers = total(lambda cell: not is_macro(cell) and BUFFER.match(cell))
    ties = total(lambda cell: not is_macro(cell) and TIE.match(cell))
    registers = total(lambda cell: not is_macro(cell) and REGISTER.match(cell))
    logic = standard - buffers - ties
    macro_counts = sorted((cell, count) for cell, count in cells.items() if is_macro(cell))
    if standard == 0:
        print(f"cell_count: {arguments.netlist}: no kit cells in {top}", file=sys.stderr)
        return 2

    off = 100.0 * (logic - arguments.target) / arguments.target
    print(f"top                        {top}")
    print(f"standard cells             {standard}")
    print(f"  buffers                  {buffers}")
    print(f"  ties                     {ties}")
    print(f"  registers                {registers}")
    print(f"  without buffers and ties {logic}")
    if physical:
        print(f"tap, fill and decap cells  {physical} (not counted)")
    print(f"macros                     {sum(count for _, count in macro_counts)}"
          + "".join(f"\n  {cell:<24} {count}" for cell, count in macro_counts))
    print(f"target                     {arguments.target}")
    print(f"off target                 {off:+.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
