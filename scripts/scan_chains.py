#!/usr/bin/env python3
"""Scan chains of a stitched netlist: length and inversion of each chain."""

import argparse
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_\w+$")
# The layout's gates that hold each scan output low outside shift, chain end on A
OUTPUT_GATE = re.compile(r"^AND2x\w*_ASAP7_75t_\w+$")
OUTPUT_GATE_NAME = re.compile(r"^scan_out_gate_\d+$")


class TraceError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.loads = defaultdict(list)
        self.pins = {}
        self.cells = {}
        self.aliases = defaultdict(list)
        self.ports = {}


def net_name(tokens, position):
    """One net reference from tokens[position]; returns (name, next position)."""
    name = tokens[position]
    if name.startswith("\\"):
        name = name[1:]
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name = "%s[%s]" % (name, tokens[position + 1])
        position += 3
    return name, position


def parse(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        raise TraceError(str(error))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    try:
        start = next(index for index in range(len(tokens) - 1)
                     if tokens[index] == "module" and tokens[index + 1] == module)
    except StopIteration:
        raise TraceError("module %s not found in %s" % (module, path))
    netlist = Netlist()
    index = tokens.index(";", start) + 1

    while index < len(tokens):
        word = tokens[index]
        if word == "endmodule":
            return netlist
        end = tokens.index(";", index)
        statement = tokens[index:end]
        index = end + 1

        # Declarations
        if word in ("input", "output", "inout"):
            names = statement[1:]
            if names and names[0] == "[":
                bounds = sorted((int(names[1]), int(names[3])))
                width = range(bounds[0], bounds[1] + 1)
                names = names[5:]
                for name in names:
                    if name != ",":
                        for bit in width:
                            netlist.ports["%s[%d]" % (name, bit)] = word
            else:
                for name in names:
                    if name != ",":
                        netlist.ports[name.lstrip("\\")] = word
            continue
        if word in ("wire", "supply0", "supply1", "tri"):
            continue

        # Continuous assignments, taken as plain connections
        if word == "assign":
            equals = statement.index("=")
            left, after = net_name(statement, 1)
            right, last = net_name(statement, equals + 1)
            if after != equals or last != len(statement):
                raise TraceError("unparsed assignment: %s" % " ".join(statement))
            netlist.aliases[right].append(left)
            continue

        # Instances
        cell = word
        position = 1
        if statement[position] == "#":
            raise TraceError("parameterized instance of %s is not expected" % cell)
        instance = statement[position].lstrip("\\")
        position += 1
        if statement[position] != "(":
            raise TraceError("unparsed statement: %s" % " ".join(statement[:12]))
        netlist.cells[instance] = cell
        pins = {}
        position += 1
        while statement[position] != ")":
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise TraceError("positional connection in %s" % instance)
            pin = statement[position + 1]
            position += 3
            if statement[position] == ")":
                position += 1
                continue
            if statement[position] == "{" or "'" in statement[position]:
                depth = 0
                while True:
                    depth += statement[position] == "("
                    if statement[position] == ")" and depth == 0:
                        break
                    depth -= statement[position] == ")"
                    position += 1
                position += 1
                continue
            net, position = net_name(statement, position)
            if statement[position] != ")":
                raise TraceError("unparsed connection %s.%s" % (instance, pin))
            position += 1
            pins[pin] = net
        netlist.pins[instance] = pins
        for pin, net in pins.items():
            netlist.loads[net].append((instance, pin))

    raise TraceError("no endmodule in %s" % path)


def next_stage(netlist, net):
    """Flops or scan outputs reached from a net through buffers and inverters."""
    found = []
    frontier = [(net, 0, [])]
    seen = {net}
    while frontier:
        net, inversions, path = frontier.pop()
        for alias in netlist.aliases.get(net, []):
            if alias in netlist.ports:
                found.append(("port", alias, inversions, path))
            elif alias not in seen:
                seen.add(alias)
                frontier.append((alias, inversions, path + [alias]))
        if net in netlist.ports and netlist.ports[net] == "output":
            found.append(("port", net, inversions, path))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inversions, path))
            elif (BUFFER.match(cell) or INVERTER.match(cell)
                  or (OUTPUT_GATE.match(cell) and OUTPUT_GATE_NAME.match(instance))) and pin == "A":
                output = netlist.pins[instance].get("Y")
                if output and output not in seen:
                    seen.add(output)
                    frontier.append((output, inversions + bool(INVERTER.match(cell)),
                                     path + [instance]))
    return [item for item in found if item[0] == "flop" or item[1].startswith("scan_out[")]


def trace(netlist, chain):
    net = "scan_in[%d]" % chain
    if netlist.ports.get(net) != "input":
        raise TraceError("chain %d: no input port %s" % (chain, net))
    flops = []
    inversions = 0
    members = set()
    while True:
        stages = next_stage(netlist, net)
        if not stages:
            raise TraceError("chain %d: broken after %s (net %s reaches no scan input or scan_out)"
                             % (chain, flops[-1] if flops else net, net))
        if len(stages) > 1:
            names = ", ".join(stage[1] for stage in stages[:4])
            raise TraceError("chain %d: net %s forks to %s" % (chain, net, names))
        kind, name, path_inversions, path = stages[0]
        inversions += path_inversions
        if kind == "port":
            if name != "scan_out[%d]" % chain:
                raise TraceError("chain %d: ends on %s" % (chain, name))
            return flops, inversions % 2
        if name in members:
            raise TraceError("chain %d: loops back to %s" % (chain, name))
        members.add(name)
        flops.append(name)
        output = netlist.pins[name].get("QN")
        if output is None:
            raise TraceError("chain %d: %s has no QN connection" % (chain, name))
        inversions += 1
        net = output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ararat_wm")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--include", help="SystemVerilog file of chain parameters to write")
    args = parser.parse_args()

    try:
        netlist = parse(args.netlist, args.top)
        results = [trace(netlist, chain) for chain in range(args.chains)]
    except TraceError as error:
        print("scan_chains: FAIL %s" % error)
        return 1

    # Every scan flop on exactly one chain
    owner = {}
    for chain, (flops, _) in enumerate(results):
        for flop in flops:
            if flop in owner:
                print("scan_chains: FAIL %s is on chains %d and %d" % (flop, owner[flop], chain))
                return 1
            owner[flop] = chain
    loose = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell) and name not in owner]
    if loose:
        print("scan_chains: FAIL %d scan flops on no chain, first %s" % (len(loose), loose[0]))
        return 1

    for chain, (flops, inverts) in enumerate(results):
        print("chain %2d: %5d flops, %s" % (chain, len(flops), "inverting" if inverts else "not inverting"))
    print("scan_chains: %d chains, %d scan flops" % (args.chains, len(owner)))

    if args.include:
        lengths = ", ".join(str(len(flops)) for flops, _ in results)
        inversions = ", ".join("1'b%d" % inverts for _, inverts in results)
        os.makedirs(os.path.dirname(os.path.abspath(args.include)), exist_ok=True)
        with open(args.include, "w") as handle:
            handle.write("// Generated by scripts/scan_chains.py from %s\n" % args.netlist)
            handle.write("localparam int SCAN_CHAINS = %d;\n" % args.chains)
            handle.write("localparam int SCAN_LENGTH [SCAN_CHAINS] = '{%s};\n" % lengths)
            handle.write("localparam bit SCAN_INVERTS [SCAN_CHAINS] = '{%s};\n" % inversions)
    return 0


if __name__ == "__main__":
    sys.exit(main())
