#!/usr/bin/env python3
"""Registers whose next state differs between two synthesized netlists, found by bit-parallel random simulation."""
import argparse
import functools
import gzip
import os
import random
import re
import sys

from eco_cones import PIN, PORT_DECL, register_name

LIBERTY = re.compile(r"^[ \t]*(cell|pin|bus|ff|memory|direction|function|next_state|clocked_on|clear|preset|"
                     r"clear_preset_var1|clock_gating_integrated_cell|latch|statetable)[ \t]*([(:])([^;{\n]*)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
DECLARATION = re.compile(r"/\*.*?\*/|//[^\n]*|^[ \t]*(input|output|inout|wire)\b[^;]*;|^[ \t]*endmodule\b", re.M | re.S)
OPERATOR = str.maketrans({"!": "~", "*": "&", "+": "|"})
REGISTER_MAP = range(0x000, 0x050, 4)
BIASES = (0.95, 0.85, 0.7)


def fail(reason):
    print(f"eco_registers: FAIL (cannot run) {reason}")
    sys.exit(1)


@functools.cache
def template(function):
    """A Liberty function as Python on integers used as bit vectors, with {PIN} fields, or None."""
    if not function.strip() or re.search(r"[^\w\s!*&+|^()]", function):
        return None
    text = re.sub(r"\b1\b", "-1", re.sub(r"[A-Za-z_]\w*", r"{\g<0>}", function)).translate(OPERATOR)
    try:
        compile(re.sub(r"\{\w+\}", "x", text), "liberty", "eval")
    except SyntaxError:
        return None
    return text


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        except OSError as error:
            fail(f"cannot read Liberty {path}: {error}")
        cell = pin = None
        for key, kind, value in LIBERTY.findall(text):
            value = (value.split(")")[0] if kind == "(" else value).strip().strip('"')
            if key == "cell" and kind == "(":
                cell, pin = cells.setdefault(value, {"kind": "logic", "pins": {}, "ff": {}}), None
            elif cell is None:
                continue
            elif key in ("pin", "bus") and kind == "(":
                pin = cell["pins"].setdefault(value, {})
            elif key in ("direction", "function") and pin is not None:
                pin[key] = value
            elif key == "ff" and kind == "(":
                cell["kind"], cell["ff"] = "register", dict(zip(("state", "inverse"), re.findall(r"\w+", value)))
            elif key in ("next_state", "clocked_on", "clear", "preset", "clear_preset_var1") and cell["ff"]:
                cell["ff"][key] = value
            elif key in ("memory", "clock_gating_integrated_cell"):
                cell["kind"] = "macro" if key == "memory" else "gate"
            elif key in ("latch", "statetable") and cell["kind"] == "logic":
                cell["kind"] = "latch"
    return cells


def outputs(cell):
    return {pin: attributes.get("function", "") for pin, attributes in cell["pins"].items()
            if attributes.get("direction") == "output"}


def usable(cell):
    """Whether a cell is a macro, a clock gate, or logic or a flip-flop whose every output can be evaluated."""
    ff = cell["ff"]
    if ff and (not {"next_state", "clocked_on"} <= ff.keys()
               or {"clear", "preset"} <= ff.keys() and ff.get("clear_preset_var1") not in ("L", "H")):
        return False
    if cell["kind"] == "gate" and not {"CLK", "ENA", "SE"} <= cell["pins"].keys():
        return False
    return cell["kind"] in ("macro", "gate") or cell["kind"] != "latch" and all(map(template, outputs(cell).values()))


class Netlist:
    def __init__(self, path, library):
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read netlist {path}: {error}")
        leftover = DECLARATION.sub("", INSTANCE.sub("", text)).strip()
        if leftover or "endmodule" not in text:
            fail(f"{path} is truncated or holds a statement that is no instance: {leftover[:60]!r}")

        self.inputs = set()
        for kind, width, names in PORT_DECL.findall(text):
            low, high = sorted(int(v) for v in re.findall(r"\d+", width)) if width else (0, -1)
            for name in (n.strip() for n in names.split(",") if kind == "input"):
                self.inputs.update([name] if not width else (f"{name}[{i}]" for i in range(low, high + 1)))

        # a concatenation lists its nets from the most significant bit down
        self.cells, self.driver, self.registers = {}, {}, {}
        for master, name, body in INSTANCE.findall(text):
            if master == "module":
                continue
            cell, name, bits = library.get(master), name.lstrip("\\"), {}
            if not cell or not usable(cell):
                fail(f"cell master {master} of {name} " + ("has no Liberty function that can be evaluated" if cell
                                                            else "is in none of the Liberty files"))
            for pin, connection in PIN.findall(body):
                if pin not in cell["pins"]:
                    fail(f"cell master {master} has no pin {pin} in the Liberty files")
                nets = [net.strip().lstrip("\\") for net in connection.strip("{} ").split(",") if net.strip()]
                for position, net in enumerate(nets):
                    bits[pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"] = net
                    if cell["pins"][pin].get("direction") == "output":
                        if net in self.driver:
                            fail(f"net {net} of {path} has two drivers")
                        self.driver[net] = (name, pin)
            open_inputs = [pin for pin, attributes in cell["pins"].items()
                           if attributes.get("direction") == "input" and pin not in bits and cell["kind"] != "macro"]
            if open_inputs:
                fail(f"input {open_inputs[0]} of {name} in {path} is not connected")
            self.cells[name] = (cell, master, bits)
            if cell["ff"] and self.registers.setdefault(register_name(name), name) != name:
                fail(f"two registers named {register_name(name)} in {path}")

    def producer(self, net):
        """The logic cell that drives a net, or None for a register, macro or input port."""
        if net in self.inputs:
            return None
        if net not in self.driver:
            fail(f"net {net} of {self.path} has no driver")
        name = self.driver[net][0]
        if self.cells[name][0]["kind"] == "gate":
            fail(f"clock gate {name} drives logic in {self.path}")
        return name if self.cells[name][0]["kind"] == "logic" else None

    def ordered(self, nets):
        """Logic cells of the fan-in cones of nets, each after the cells that drive it."""
        order, done, active = [], set(), set()
        stack = [(cell, False) for cell in map(self.producer, nets) if cell]
        while stack:
            name, expanded = stack.pop()
            if expanded:
                active.discard(name)
                done.add(name)
                order.append(name)
            elif name in active:
                fail(f"combinational loop through {name} in {self.path}")
            elif name not in done:
                active.add(name)
                stack.append((name, True))
                cell, _, bits = self.cells[name]
                inputs = [net for pin, net in bits.items() if cell["pins"][pin].get("direction") == "input"]
                stack += [(source, False) for source in map(self.producer, inputs) if source and source not in done]
        return order

    @functools.cache
    def clock(self, register):
        """Root port of a register's clock, the clock gates on its way and their enable nets."""
        cell, _, bits = self.cells[register]
        net, gates, enables = bits[cell["ff"]["clocked_on"].strip("!() ")], [], []
        while net not in self.inputs:
            if net not in self.driver:
                fail(f"clock net {net} of {register} in {self.path} has no driver")
            name, pin = self.driver[net]
            cell, master, bits = self.cells[name]
            buffer = re.fullmatch(r"\(*\{(\w+)\}\)*", template(cell["pins"][pin].get("function", "")) or "")
            # an integrated clock gate lets the clock through while ENA or SE is high
            if cell["kind"] == "gate":
                gates.append(name)
                enables += [bits["ENA"], bits["SE"]]
                net = bits["CLK"]
            elif buffer and cell["kind"] == "logic":
                net = bits[buffer[1]]
            else:
                fail(f"clock of {register} passes through {name} ({master})")
        return net, gates, enables

    def next_state_nets(self, register):
        cell, _, bits = self.cells[register]
        ff = cell["ff"]
        pins = set(re.findall(r"\w+", " ".join(ff.get(key, "") for key in ("next_state", "clear", "preset"))))
        return [bits[pin] for pin in sorted(pins - {ff["state"], ff.get("inverse")})] + self.clock(register)[2]

    def program(self):
        """Compile the netlist into step(v, n), which sets n[k] to the next state of register k from v."""
        slot, lines = {}, []

        def index(net):
            return slot.setdefault(net, len(slot))

        def at(net):
            return f"v[{index(net)}]"

        def expression(name, function, states=None):
            return "(" + template(function).format(**{pin: at(net) for pin, net in self.cells[name][2].items()},
                                                   **(states or {})) + ")"

        def states(name):
            ff, state = self.cells[name][0]["ff"], at("register " + name)
            return {ff["state"]: state} | ({ff["inverse"]: f"(~{state})"} if "inverse" in ff else {})

        # sources: register states, macro outputs and input ports
        sources = [("register " + name, register_name(name)) for name in self.registers.values()]
        sources += [(net, f"{name}/{bit}") for name, (cell, _, bits) in self.cells.items() if cell["kind"] == "macro"
                    for bit, net in bits.items() if self.driver.get(net, [None])[0] == name]
        self.sources = [(index(net), name) for net, name in sources + [(net, net) for net in sorted(self.inputs)]]

        roots = [net for name in self.registers.values() for net in self.next_state_nets(name)]
        for name in [*self.registers.values(), *self.ordered(roots)]:
            cell, _, bits = self.cells[name]
            lines += [f"{at(net)}={expression(name, cell['pins'][pin]['function'], cell['ff'] and states(name))}"
                      for pin, net in bits.items() if cell["pins"][pin].get("direction") == "output"]

        # a register behind clock gates keeps its state unless all of them are enabled
        for k, name in enumerate(self.registers.values()):
            ff, extra = self.cells[name][0]["ff"], states(name)
            value, state = expression(name, ff["next_state"], extra), extra[ff["state"]]
            enables = self.clock(name)[2]
            if enables:
                enable = "&".join(f"({at(ena)}|{at(se)})" for ena, se in zip(enables[::2], enables[1::2]))
                value = f"({value}&{enable}|{state}&~({enable}))"
            clear = expression(name, ff["clear"], extra) if "clear" in ff else "0"
            preset = expression(name, ff["preset"], extra) if "preset" in ff else "0"
            held = ff.get("clear_preset_var1") == "H"
            lines.append(f"n[{k}]=" + (f"{value}&~{clear}|{preset}" if held else f"({value}|{preset})&~{clear}"))
        namespace = {}
        exec(compile("def step(v, n):\n    " + "\n    ".join(lines) + "\n", self.path, "exec"), namespace)
        self.step, self.slots, self.slot_of = namespace["step"], len(slot), slot


def bus_patterns(rng, width, bias):
    """AHB inputs of each pattern, mostly a word access to a mapped register so that rare decodes are hit."""
    patterns = {}

    def column(port, bits, draw):
        values = [draw() for _ in range(width)]
        for bit in range(bits):
            name = f"{port}[{bit}]" if bits > 1 else port
            patterns[name] = int("".join(str(value >> bit & 1) for value in reversed(values)), 2)

    def mostly():
        return int(rng.random() < bias)

    column("ahb_haddr", 12, lambda: rng.choice(REGISTER_MAP) if mostly() else rng.getrandbits(12))
    column("ahb_hsize", 3, lambda: 2 if mostly() else rng.getrandbits(3))
    column("ahb_htrans", 2, lambda: mostly() << 1 | rng.getrandbits(1))
    column("ahb_hsel", 1, mostly)
    column("ahb_hready", 1, mostly)
    column("ahb_hwrite", 1, lambda: rng.getrandbits(1))
    return patterns


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in [header] + rows]
    return ["", title] + (lines if rows else ["none"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--rounds", type=int, default=32)
    parser.add_argument("--width", type=int, default=4096, help="patterns per round")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    netlists = frozen, patched = Netlist(args.frozen, library), Netlist(args.patched, library)
    for netlist in netlists:
        netlist.program()
    shared = [name for name in frozen.registers if name in patched.registers]
    for name in shared:
        cells = [netlist.cells[netlist.registers[name]] for netlist in netlists]
        if outputs(cells[0][0]) != outputs(cells[1][0]):
            fail(f"register {name} is a {cells[0][1]} in {args.frozen} and a {cells[1][1]} in {args.patched}")

    # both netlists see the same register states, port values and macro outputs, drawn by name
    position = [{name: k for k, name in enumerate(netlist.registers)} for netlist in netlists]
    differing = dict.fromkeys(shared, 0)
    mask = (1 << args.width) - 1
    for round_number in range(args.rounds):
        rng = random.Random(args.seed * 1000 + round_number)
        patterns = bus_patterns(rng, args.width, BIASES[round_number % len(BIASES)])
        next_states = []
        for netlist in netlists:
            values, next_state = [0] * netlist.slots, [0] * len(netlist.registers)
            for slot, name in netlist.sources:
                if name not in patterns:
                    patterns[name] = rng.getrandbits(args.width)
                values[slot] = patterns[name]
            netlist.step(values, next_state)
            next_states.append(next_state)
        for name in shared:
            difference = next_states[0][position[0][name]] ^ next_states[1][position[1][name]]
            differing[name] += (difference & mask).bit_count()

    # report
    def row(netlist, name, *figures):
        root, gates, _ = netlist.clock(netlist.registers[name])
        return [name, root, gates[0] if gates else "-", *figures]

    def cone(netlist, name):
        return len(netlist.ordered(netlist.next_state_nets(netlist.registers[name])))

    def natural(name):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]

    count = args.rounds * args.width
    new = sorted(set(patched.registers) - set(frozen.registers), key=natural)
    missing = sorted(set(frozen.registers) - set(patched.registers), key=natural)
    changed = sorted((name for name in shared if differing[name]), key=natural)
    lines = [f"Registers of {args.patched} against {args.frozen}",
             f"{count} patterns: {args.rounds} rounds of {args.width}, seed {args.seed}, "
             "AHB inputs mostly a word access to a mapped register",
             *(f"{netlist.path}: {len(netlist.cells)} cells, {len(netlist.registers)} registers"
               for netlist in netlists)]
    lines += table("New registers (patched netlist only)", ["register", "clock", "clock gate", "cone"],
                   [row(patched, name, cone(patched, name)) for name in new])
    lines += table("Registers missing from the patched netlist", ["register", "clock", "clock gate", "cone"],
                   [row(frozen, name, cone(frozen, name)) for name in missing])
    lines += table("Registers with a changed next state",
                   ["register", "clock", "clock gate", "patterns differing", "cone frozen", "cone patched"],
                   [row(patched, name, differing[name], cone(frozen, name), cone(patched, name)) for name in changed])
    lines += ["", f"The other {len(shared) - len(changed)} registers of both netlists showed no difference in "
              f"{count} patterns. Random patterns are no proof, the equivalence run proves the final netlist.",
              "A cone counts the logic cells behind the register's data, reset and clock gate enables, "
              "up to registers, ports and macros. The clock gate is the one nearest to the register."]
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco_registers: done, {len(new)} new registers, {len(missing)} registers missing, "
          f"{len(changed)} registers with a changed next state, {count} patterns")


if __name__ == "__main__":
    main()
