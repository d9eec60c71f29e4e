#!/usr/bin/env python3
"""Fan-in cones of an ECO's new registers, taken from the synthesized netlist of the patched RTL.

Writes a Tcl file for the ECO stage: one eco_register line for each new register and one eco_cell line for each
gate of their cones, with every pin's net given as a reference that the stage resolves in the routed database:
n:NAME is a net of the copy, q:REGISTER the output of a register that both netlists hold, p:PORT an input port,
and m:INSTANCE/PIN a macro output. A cone ends at registers, ports and macros. New registers are those of the
patched netlist that the frozen one lacks; cells matching --keep are copied even where nothing reads them.
"""
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT_DECL = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.inputs = set()
        for kind, width, names in PORT_DECL.findall(text):
            for name in (n.strip() for n in names.split(",")):
                if kind != "input":
                    continue
                if width:
                    high, low = (int(v) for v in re.findall(r"\d+", width))
                    self.inputs.update(f"{name}[{i}]" for i in range(low, high + 1))
                else:
                    self.inputs.add(name)
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            self.cells[name.lstrip("\\")] = (master, dict(PIN.findall(body)))
        if not self.cells:
            sys.exit(f"eco_cones: FAIL (cannot run) no cells read from {path}")
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net and self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                elif net:
                    self.loads[net] = self.loads.get(net, 0) + 1

    @staticmethod
    def is_output(master, pin):
        return pin in OUTPUT_PINS or (is_macro(master) and pin.startswith(("rd_out", "dout")))

    def registers(self):
        return {register_name(name): name for name, (master, _) in self.cells.items() if is_register(master)}


def is_register(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF"))


def is_macro(master):
    return master.startswith(("fakeram", "fakeregfile"))


def register_name(instance):
    return instance.split("$")[0]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--frozen", required=True, help="synthesized netlist that the routed database was built from")
    parser.add_argument("--keep", action="append", default=[], help="cells copied even where nothing reads them")
    parser.add_argument("--prefix", default="eco_", help="name prefix of copied gates and nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = Netlist(args.patched)
    frozen = Netlist(args.frozen)
    patched_registers = patched.registers()
    frozen_registers = frozen.registers()
    new = sorted(set(patched_registers) - set(frozen_registers))
    gone = sorted(set(frozen_registers) - set(patched_registers))
    if gone:
        sys.exit(f"eco_cones: FAIL (1 problems) registers of the frozen netlist missing from the patched one: {gone[:5]}")
    if not new:
        sys.exit("eco_cones: FAIL (1 problems) the patched netlist has no new register")

    new_outputs = set()
    for register in new:
        new_outputs.add(patched.cells[patched_registers[register]][1]["QN"])

    def reference(net):
        if net in patched.inputs:
            return f"p:{net}"
        if net not in patched.driver:
            sys.exit(f"eco_cones: FAIL (cannot run) net {net} has no driver and is no input")
        cell, pin = patched.driver[net]
        master = patched.cells[cell][0]
        if is_register(master) and net not in new_outputs:
            return f"q:{register_name(cell)}"
        if is_macro(master):
            return f"m:{cell}/{pin}"
        return f"n:{net}"

    # Cones, from each new register's data pin back to registers, ports and macros
    cone = []
    seen = set()
    stack = [patched.cells[patched_registers[r]][1]["D"] for r in new]
    stack += [net for name, (master, pins) in patched.cells.items()
              if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.keep)
              for pin, net in pins.items() if patched.is_output(master, pin)]
    for name, (master, pins) in patched.cells.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.keep) and name not in seen:
            seen.add(name)
            cone.append(name)
    while stack:
        net = stack.pop()
        if not reference(net).startswith("n:") or net in new_outputs:
            continue
        cell, _ = patched.driver[net]
        if cell in seen:
            continue
        seen.add(cell)
        cone.append(cell)
        master, pins = patched.cells[cell]
        if master.startswith("ICG"):
            sys.exit(f"eco_cones: FAIL (1 problems) a clock gate {cell} lies in a data cone")
        for pin, source in pins.items():
            if source and not patched.is_output(master, pin):
                stack.append(source)

    lines = [f"# Generated by scripts/eco_cones.py from {args.patched} against {args.frozen}; do not edit.",
             f"# {len(new)} new registers, {len(cone)} cells in their cones"]
    for register in new:
        instance = patched_registers[register]
        master, pins = patched.cells[instance]
        clock = pins["CLK"]
        siblings = [register_name(name) for name, (m, p) in patched.cells.items()
                    if is_register(m) and p.get("CLK") == clock and register_name(name) in frozen_registers]
        base = register.split("[")[0]
        siblings = sorted(siblings, key=lambda s: (s.split("[")[0] != base, s))[:24]
        if not siblings:
            sys.exit(f"eco_cones: FAIL (1 problems) new register {register} shares its clock with no frozen register")
        connections = " ".join(f"{pin} {reference(net) if pin != 'QN' else 'n:' + net}"
                               for pin, net in sorted(pins.items()) if pin != "CLK")
        lines.append(f"eco_register {tcl_word(instance)} {master} {{{connections}}} {{{' '.join(tcl_word(s) for s in siblings)}}}")
    for cell in cone:
        master, pins = patched.cells[cell]
        # an output that nothing reads, such as the spare tie of a REVISION bit, stays open
        connections = " ".join(f"{pin} {tcl_word(reference(net) if not patched.is_output(master, pin) else 'n:' + net)}"
                               for pin, net in sorted(pins.items())
                               if net and (not patched.is_output(master, pin) or patched.loads.get(net)))
        lines.append(f"eco_cell {tcl_word(cell if cell.startswith('u_') else args.prefix + cell)} {master} {{{connections}}}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco_cones: {len(new)} new registers ({', '.join(new)}), {len(cone)} cells in their cones and kept")


if __name__ == "__main__":
    main()
