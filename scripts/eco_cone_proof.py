#!/usr/bin/env python3
"""Proof that chosen registers have the same next state in a reference netlist and an ECO netlist."""
import argparse
import os
import re
import subprocess
import sys
import time

import eco_registers
from eco_cones import PIN, PORT_DECL, register_name
from eco_registers import INSTANCE, Netlist, read_liberty, template

TOKEN = re.compile(r"[A-Za-z_]\w*|[01]|[!*&+|^()]|\S")
NEVER = "1'b0"


class CannotRun(Exception):
    pass


def cannot_run(reason):
    raise CannotRun(reason)


# The shared netlist reader exits through fail(). It raises here instead, so that the closing line is this check's.
eco_registers.fail = cannot_run


def escaped(name):
    return "\\" + name + " "


def verilog(function, names, where):
    """A Liberty function as a Verilog expression, with each pin replaced by names[pin]."""
    words, previous = [], None
    for token in TOKEN.findall(function):
        operand_start = token[0].isalnum() or token in "_(!"
        # Liberty reads two operands side by side as their AND
        if operand_start and previous is not None and (previous[0].isalnum() or previous in "_)"):
            words.append("&")
        if token in ("0", "1"):
            words.append(f"1'b{token}")
        elif token[0].isalpha() or token[0] == "_":
            if token not in names:
                cannot_run(f"pin {token} of the function \"{function}\" of {where} is not connected")
            words.append(names[token])
        elif token in "!*+&|^()":
            words.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        else:
            cannot_run(f"cannot read the function \"{function}\" of {where}")
        previous = token
    return "(" + " ".join(words) + ")"


def evaluate(function, values):
    text = template(function)
    if text is None:
        cannot_run(f"cannot read the function \"{function}\"")
    pins = re.findall(r"\{(\w+)\}", text)
    return eval(text.format(**{pin: values.get(pin, 0) for pin in pins})) & 1


def inverted(master, cell):
    """Whether a flip-flop holds the inverse of its data input, with every other pin of next_state low."""
    # Cut points take every register in the polarity of its D pin, so a QN-only flop compares with a Q flop.
    function = cell["ff"]["next_state"]
    if "D" not in cell["pins"]:
        cannot_run(f"flip-flop {master} has no D pin")
    low, high = evaluate(function, {"D": 0}), evaluate(function, {"D": 1})
    if (low, high) not in ((0, 1), (1, 0)):
        cannot_run(f"cannot tell which value flip-flop {master} holds from \"{function}\"")
    return high == 0


def logic_netlist(path, library, out):
    """The netlist without cells that have no pins or whose outputs nothing reads, and the count left out."""
    try:
        text = open(path).read()
    except OSError as error:
        cannot_run(f"cannot read netlist {path}: {error}")

    def nets(connection):
        return [net.strip().lstrip("\\") for net in connection.strip("{} ").split(",") if net.strip()]

    read = set()
    for kind, width, names in PORT_DECL.findall(text):
        low, high = sorted(int(v) for v in re.findall(r"\d+", width)) if width else (0, -1)
        for name in (n.strip() for n in names.split(",") if kind == "output"):
            read.update([name] if not width else (f"{name}[{i}]" for i in range(low, high + 1)))
    for master, _, body in INSTANCE.findall(text):
        pins = library.get(master, {}).get("pins", {})
        for pin, connection in PIN.findall(body):
            if pins.get(pin, {}).get("direction") != "output":
                read.update(nets(connection))

    # fill, tap and decap cells have no pins, and unused spare cells drive nothing
    left_out = 0

    def keep(match):
        nonlocal left_out
        master, body = match[1], match[3]
        if master == "module":
            return match[0]
        cell = library.get(master)
        connections = PIN.findall(body)
        driven = [net for pin, connection in connections
                  if cell and cell["pins"].get(pin, {}).get("direction") == "output" for net in nets(connection)]
        if not connections or cell and cell["kind"] != "macro" and not any(net in read for net in driven):
            left_out += 1
            return ""
        return match[0]

    # (blank lines go too, because long runs of them make the port pattern slow)
    text = INSTANCE.sub(keep, text)
    with open(out, "w") as logic:
        logic.write("\n".join(line for line in text.splitlines() if line.strip()) + "\n")
    return left_out


class Side:
    """One netlist, its registers by name (map names first) and the cone of each register's next state."""

    def __init__(self, label, path, library, mapping, holds, work):
        self.label, self.path, self.holds = label, path, holds
        logic = os.path.join(work, f"{label}.logic.v")
        self.left_out = logic_netlist(path, library, logic)
        try:
            self.netlist = Netlist(logic, library)
        finally:
            os.remove(logic)
        self.netlist.path = path
        cells = self.netlist.cells
        self.instance = dict(self.netlist.registers)
        for register, instance in mapping.items():
            if instance not in cells:
                cannot_run(f"map instance {instance} of {register} is not in {path} or drives nothing")
            if not cells[instance][0]["ff"]:
                cannot_run(f"map instance {instance} of {register} is no flip-flop")
            if self.instance.get(register, instance) != instance:
                cannot_run(f"{register} is both the map's {instance} and {self.instance[register]} in {path}")
            self.instance.pop(register_name(instance), None)
            self.instance[register] = instance
        self.name = {instance: register for register, instance in self.instance.items()}

    def value(self, instance):
        """The register's value in the polarity of its data input, as a cut point."""
        return escaped("reg:" + self.name[instance])

    def states(self, instance):
        cell, master, _ = self.netlist.cells[instance]
        ff, value = cell["ff"], self.value(instance)
        held, other = (f"(~{value})", value) if inverted(master, cell) else (value, f"(~{value})")
        return {ff["state"]: held} | ({ff["inverse"]: other} if "inverse" in ff else {})

    def cone(self, register):
        """Verilog lines, cut points and cell count of a register's next state, and its clock root and edge."""
        if register not in self.instance:
            cannot_run(f"no register {register} in {self.path}, or nothing reads it")
        netlist, instance = self.netlist, self.instance[register]
        cell, master, bits = netlist.cells[instance]
        ff = cell["ff"]
        root, gates, enables = netlist.clock(instance)
        cells = netlist.ordered(netlist.next_state_nets(instance))
        lines, inputs, sources = [], set(), set()
        inverse = inverted(master, cell)

        def wire(net):
            sources.add(net)
            return escaped("net:" + net)

        # next state in the data polarity, held while a clock gate is off
        value = self.value(instance)
        inputs.add(value)
        used = set(re.findall(r"\w+", " ".join(ff.get(key, "") for key in ("next_state", "clear", "preset"))))
        names = {pin: wire(net) for pin, net in bits.items() if pin in used} | self.states(instance)
        next_state = verilog(ff["next_state"], names, instance)
        if inverse:
            next_state = f"~{next_state}"
        if enables:
            enable = " & ".join(f"({wire(on)} | {wire(test)})" for on, test in zip(enables[::2], enables[1::2]))
            next_state = f"({enable}) ? {next_state} : {value}"
        outputs = {"next": next_state}
        if "clear" in ff or "preset" in ff:
            clear = verilog(ff["clear"], names, instance) if "clear" in ff else NEVER
            preset = verilog(ff["preset"], names, instance) if "preset" in ff else NEVER
            outputs["force_low"], outputs["force_high"] = (preset, clear) if inverse else (clear, preset)

        # logic of the cone
        driven = set()
        for name in cells:
            logic, _, logic_bits = netlist.cells[name]
            names = {pin: wire(net) for pin, net in logic_bits.items()}
            for pin, net in logic_bits.items():
                if logic["pins"][pin].get("direction") == "output":
                    driven.add(net)
                    lines.append(f"  assign {wire(net)} = {verilog(logic['pins'][pin]['function'], names, name)};")

        # cut points: held ports, ports, register outputs and macro outputs
        for net in sorted(sources - driven):
            if net in self.holds:
                expression = f"1'b{self.holds[net]}"
            elif net in netlist.inputs:
                expression = escaped("port:" + net)
                inputs.add(expression)
            else:
                name, pin = netlist.driver[net]
                source, source_master, _ = netlist.cells[name]
                if source["ff"]:
                    expression = verilog(source["pins"][pin]["function"], self.states(name), name)
                    inputs.add(self.value(name))
                elif source["kind"] == "macro":
                    bit = next(bit for bit, bit_net in netlist.cells[name][2].items() if bit_net == net)
                    expression = escaped(f"macro:{name}/{bit}")
                    inputs.add(expression)
                else:
                    cannot_run(f"net {net} of {self.path} is driven by {name} ({source_master}) outside the cone")
            lines.append(f"  assign {wire(net)} = {expression};")

        edge = "falling" if ff["clocked_on"].strip().startswith("!") else "rising"
        return {"lines": lines, "inputs": inputs, "outputs": outputs, "cells": len(cells), "instance": instance,
                "clock": f"{root} {edge}", "gates": gates}


def module(name, cone, inputs, outputs):
    ports = sorted(inputs) + list(outputs)
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {port};" for port in sorted(inputs)]
    lines += [f"  output {port};" for port in outputs]
    wires = sorted({re.match(r"\s*assign (\\\S+ )", line)[1] for line in cone["lines"]})
    lines += [f"  wire {net};" for net in wires]
    lines += cone["lines"]
    for port in outputs:
        lines.append(f"  assign {port} = {cone['outputs'].get(port, NEVER)};")
    return lines + ["endmodule", ""]


def prove(register, reference, eco, work, timeout):
    """PASS, DIFFER or UNDECIDED with a note, from a SAT miter of the two cones. No answer is UNDECIDED."""
    if reference["clock"] != eco["clock"]:
        return "DIFFER", f"clock {reference['clock']} in the reference, {eco['clock']} in the ECO netlist"
    stem = os.path.join(work, re.sub(r"\W+", "_", register).strip("_"))
    inputs = reference["inputs"] | eco["inputs"]
    outputs = [port for port in ("next", "force_low", "force_high")
               if port in reference["outputs"] or port in eco["outputs"]]
    with open(stem + ".v", "w") as out:
        out.write("\n".join(module("reference", reference, inputs, outputs) + module("eco", eco, inputs, outputs)))
    with open(stem + ".ys", "w") as out:
        out.write(f"read_verilog -noautowire {stem}.v\n"
                  "miter -equiv -flatten -make_outputs reference eco miter\n"
                  "hierarchy -top miter\n"
                  f"sat -prove trigger 0 -show-ports -timeout {timeout} miter\n")
    try:
        run = subprocess.run(["yosys", "-q", "-l", stem + ".log", "-s", stem + ".ys"], capture_output=True,
                             text=True, timeout=timeout + 60)
    except subprocess.TimeoutExpired:
        return "UNDECIDED", f"yosys ran past {timeout + 60} s"
    except OSError as error:
        return "UNDECIDED", f"cannot start yosys: {error}"
    log = open(stem + ".log").read() if os.path.exists(stem + ".log") else ""
    if run.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in log:
        return "PASS", f"{len(inputs)} cut points"
    if run.returncode == 0 and "SAT proof finished - model found: FAIL!" in log:
        return "DIFFER", f"next state differs, counterexample in {stem}.log"
    reason = "SAT time-out" if "TIMEOUT" in log else (re.findall(r"ERROR: .*", log + run.stderr) or ["no result"])[0]
    return "UNDECIDED", f"{reason}, see {stem}.log"


def read_map(path):
    mapping = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        cannot_run(f"cannot read map {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2:
            cannot_run(f"{path}:{number} is no REGISTER INSTANCE line")
        if words[0] in mapping or words[1] in mapping.values():
            cannot_run(f"{path}:{number} maps {words[0]} or {words[1]} a second time")
        mapping[words[0]] = words[1].lstrip("\\")
    return mapping


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0], fromfile_prefix_chars="@")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--netlist", required=True, help="ECO netlist, routed or edited")
    parser.add_argument("--map", help="REGISTER INSTANCE lines for ECO registers of another name")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--hold", action="append", help="input port held at a value, PORT=0 or PORT=1 "
                        "(default scan_en=0)")
    parser.add_argument("--timeout", type=int, default=60, help="seconds for each register's proof")
    parser.add_argument("--work", required=True, help="folder for the cones, scripts and logs")
    parser.add_argument("registers", nargs="+", help="registers to prove (@FILE reads them from FILE)")
    args = parser.parse_args()
    start = time.time()

    try:
        holds = {}
        for hold in args.hold or ["scan_en=0"]:
            port, _, level = hold.partition("=")
            if level not in ("0", "1"):
                cannot_run(f"--hold {hold} is no PORT=0 or PORT=1")
            holds[port] = level
        mapping = read_map(args.map) if args.map else {}
        os.makedirs(args.work, exist_ok=True)
        library = read_liberty(args.liberty)
        sides = [Side("reference", args.reference, library, {}, holds, args.work),
                 Side("eco", args.netlist, library, mapping, holds, args.work)]
        for port in holds:
            if not any(port in side.netlist.inputs for side in sides):
                cannot_run(f"held port {port} is an input of neither netlist")
        for side in sides:
            print(f"eco_cone_proof: {side.path}: {len(side.netlist.cells)} cells, "
                  f"{side.left_out} with no pins or no load left out")
        loaded = time.time()

        results = {}
        for register in dict.fromkeys(args.registers):
            reference, eco = (side.cone(register) for side in sides)
            began = time.time()
            result, note = prove(register, reference, eco, args.work, args.timeout)
            results[register] = result
            gates = "/".join(",".join(cone["gates"]) or "-" for cone in (reference, eco))
            print(f"eco_cone_proof: {register} ({reference['instance']} / {eco['instance']}) {result}, "
                  f"cones of {reference['cells']} and {eco['cells']} cells, clock gates {gates}, {note}, "
                  f"{time.time() - began:.1f} s")
    except CannotRun as error:
        print(f"eco_cone_proof: FAIL (cannot run) {error}")
        return 1

    print(f"eco_cone_proof: netlists read in {loaded - start:.1f} s, proofs in {time.time() - loaded:.1f} s")
    differ = [name for name, result in results.items() if result == "DIFFER"]
    undecided = [name for name, result in results.items() if result == "UNDECIDED"]
    if differ:
        print(f"eco_cone_proof: FAIL ({len(differ)} registers) {', '.join(differ)} differ")
        return 1
    if undecided:
        print(f"eco_cone_proof: FAIL (cannot run) no answer for {', '.join(undecided)}")
        return 1
    print(f"eco_cone_proof: PASS {len(results)} registers proved equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
