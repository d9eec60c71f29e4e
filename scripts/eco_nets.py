#!/usr/bin/env python3
"""Nets of a routed netlist that carry a given function of register states and input ports.

A metal-only ECO reuses nets that already carry a signal it needs, such as a write select. Each line of the
--functions file is NAME = EXPRESSION, a Python expression over R("register") and P("port") with ~, & and |.
Every net of the netlist is compared with it by bit-parallel random simulation, and the nets equal to it, or to
its complement, are written as Tcl for the ECO stage: set eco_found(NAME) {{NET true} {NET inverted} ...}. A
function that no net carries fails the run, unless its line is NAME ?= EXPRESSION, which marks it optional (the ECO
then builds it from others). Random patterns are no proof: equivalence proves the ECO's result.
"""
import argparse
import fnmatch
import os
import random
import re
import sys

from eco_registers import INSTANCE, Netlist, bus_patterns, read_liberty

FUNCTION = re.compile(r"^\s*(\w+)\s*(\??=)\s*(.+?)\s*$")


def fail(reason):
    print(f"eco_nets: FAIL (cannot run) {reason}")
    sys.exit(1)


def read_functions(path):
    functions = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = FUNCTION.match(line)
        if not match:
            fail(f"{path}:{number} is no NAME = EXPRESSION line")
        functions[match[1]] = (match[3], match[2] == "?=")
    if not functions:
        fail(f"{path} holds no function")
    return functions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the start database")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--functions", required=True)
    parser.add_argument("--ignore", nargs="*", help="instance name patterns to leave out")
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--width", type=int, default=4096, help="patterns per round")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = read_functions(args.functions)
    # fill, decap and tap cells of a routed netlist have no pins and no Liberty view
    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(f"cannot read netlist {args.netlist}: {error}")
    text, physical = re.subn(r"^\s*\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\);[ \t]*\n", "", text, flags=re.M)
    # (and cells left out by name, such as spare cells whose clock is tied)
    ignored = 0
    if args.ignore:
        def keep(match):
            nonlocal ignored
            if any(fnmatch.fnmatchcase(match[2].lstrip("\\"), pattern) for pattern in args.ignore):
                ignored += 1
                return ""
            return match[0]
        text = INSTANCE.sub(keep, text)
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    logic_only = args.out + ".v"
    with open(logic_only, "w") as out:
        out.write(text)
    netlist = Netlist(logic_only, read_liberty(args.liberty))
    os.remove(logic_only)
    print(f"eco_nets: {len(netlist.cells)} cells of {args.netlist}, {physical} physical cells and {ignored} cells "
          f"matching {' '.join(args.ignore or []) or 'no pattern'} left out")
    netlist.program()
    slots = {name: slot for slot, name in netlist.sources}

    matches = {name: {} for name in functions}
    candidates = None
    mask = (1 << args.width) - 1
    for round_number in range(args.rounds):
        rng = random.Random(args.seed * 1000 + round_number)
        patterns = bus_patterns(rng, args.width, 0.85)
        values, next_state = [0] * netlist.slots, [0] * len(netlist.registers)
        for slot, name in netlist.sources:
            if name not in patterns:
                patterns[name] = rng.getrandbits(args.width)
            values[slot] = patterns[name]
        netlist.step(values, next_state)

        def register(name):
            if name not in netlist.registers:
                fail(f"no register {name} in {args.netlist}")
            # the value a register holds, from its true or inverted output
            _, _, bits = netlist.cells[netlist.registers[name]]
            for pin, invert in (("Q", 0), ("QN", mask)):
                if pin in bits and bits[pin] in netlist.slot_of:
                    return values[netlist.slot_of[bits[pin]]] ^ invert
            fail(f"no output of register {name} is read in {args.netlist}")

        def port(name):
            if name not in netlist.inputs:
                fail(f"no input port {name} in {args.netlist}")
            return values[slots[name]]

        targets = {}
        for name, (expression, _) in functions.items():
            try:
                targets[name] = eval(expression, {"R": register, "P": port}) & mask
            except SyntaxError as error:
                fail(f"function {name} does not parse: {error}")
        for name, target in targets.items():
            if not target or target == mask:
                fail(f"function {name} is constant in {args.width} patterns of round {round_number}")
            polarity = {slot: "true" if values[slot] & mask == target else "inverted"
                        for slot in (range(netlist.slots) if candidates is None else candidates[name])
                        if values[slot] & mask in (target, target ^ mask)}
            if candidates is not None:
                polarity = {slot: kind for slot, kind in polarity.items() if candidates[name][slot] == kind}
            matches[name] = polarity
        candidates = dict(matches)

    nets = {slot: net for net, slot in netlist.slot_of.items() if not net.startswith("register ")}
    lines = [f"# Generated by scripts/eco_nets.py from {args.netlist} and {args.functions}: "
             f"{args.rounds * args.width} patterns, seed {args.seed}"]
    missing = []
    for name in functions:
        found = sorted(matches[name].items(), key=lambda item: (item[1] != "true", str(nets.get(item[0]))))
        found = [(nets.get(slot), polarity) for slot, polarity in found if nets.get(slot)]
        if not found and not functions[name][1]:
            missing.append(name)
        lines.append(f"set eco_found({name}) {{" + " ".join(f"{{{net} {polarity}}}" for net, polarity in found) + "}")
        print(f"eco_nets: {name}: " + (", ".join(f"{net} ({polarity})" for net, polarity in found) or "no net"))
    if missing:
        print(f"eco_nets: FAIL ({len(missing)} functions) no net carries {', '.join(missing)}")
        sys.exit(1)
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco_nets: PASS {len(functions)} functions found in {args.netlist}")


if __name__ == "__main__":
    main()
