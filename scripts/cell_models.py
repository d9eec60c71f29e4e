#!/usr/bin/env python3
"""Write zero-delay simulation models of the kit's standard cells from their Liberty functions.

Registers load with nonblocking assignments, so flops behind different branches of a clock tree of
zero-delay buffers shift like RTL instead of racing.
"""
import argparse
import gzip
import re
import sys


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def parse_liberty(path, cells):
    depth = 0
    cell = pin = group = None
    for raw in open_text(path):
        line = raw.strip()
        header = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if header and depth == 1 and header.group(1) == "cell":
            cell = {"name": header.group(2), "pins": {}, "ff": None, "latch": None, "icg": False}
            cells[cell["name"]] = cell
        elif header and depth == 2 and cell is not None:
            kind, name = header.group(1), header.group(2)
            if kind == "pin":
                pin = {"direction": None, "function": None, "role": None}
                cell["pins"][name] = pin
            elif kind in ("ff", "latch"):
                states = [word.strip() for word in name.split(",")]
                group = {"states": states}
                cell[kind] = group
        elif depth == 2 and cell is not None:
            if re.match(r"clock_gating_integrated_cell\s*:", line):
                cell["icg"] = True
        elif depth == 3 and pin is not None:
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if attribute:
                key, value = attribute.groups()
                if key in ("direction", "function"):
                    pin[key] = value.strip()
                elif key.startswith("clock_gate_") and value.strip() == "true":
                    pin["role"] = key
        elif depth == 3 and group is not None:
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if attribute:
                group[attribute.group(1)] = attribute.group(2).strip()
        depth += line.count("{") - line.count("}")
        if depth < 3:
            pin = None
            group = None
        if depth < 2:
            cell = None


def expression(text, cell_name):
    if text is None:
        sys.exit(f"cell_models: {cell_name} has an output without a function")
    result = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s&|^~()]+", result):
        sys.exit(f"cell_models: {cell_name}: cannot read the function '{text}'")
    if re.search(r"\w\s+\w", result):
        sys.exit(f"cell_models: {cell_name}: juxtaposed terms in '{text}'")
    return re.sub(r"\b0\b", "1'b0", re.sub(r"\b1\b", "1'b1", result))


def edge(signal_text, cell_name):
    signal = expression(signal_text, cell_name).strip()
    inverted = re.fullmatch(r"~\s*(\w+)", signal)
    return f"negedge {inverted.group(1)}" if inverted else f"posedge {signal}"


def write_cell(out, cell):
    name = cell["name"]
    pins = {pin: data for pin, data in cell["pins"].items() if data["direction"] in ("input", "output")}
    out.write(f"module {name} ({', '.join(pins)});\n")
    for pin, data in pins.items():
        out.write(f"  {data['direction']} {pin};\n")
    outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]

    if cell["icg"]:
        role = {data["role"]: pin for pin, data in pins.items() if data["role"]}
        clock = role["clock_gate_clock_pin"]
        enables = " | ".join(role[key] for key in ("clock_gate_enable_pin", "clock_gate_test_pin") if key in role)
        out.write("  reg enable_latch;\n")
        out.write(f"  always @(*) if (!{clock}) enable_latch <= {enables};\n")
        out.write(f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latch;\n")
    elif cell["ff"] or cell["latch"]:
        group = cell["ff"] or cell["latch"]
        state, complement = group["states"][0], group["states"][1]
        out.write(f"  reg {state};\n  wire {complement} = ~{state};\n")
        if cell["ff"]:
            next_state = expression(group["next_state"], name)
            events = [edge(group["clocked_on"], name)]
            clear = expression(group["clear"], name) if "clear" in group else None
            preset = expression(group["preset"], name) if "preset" in group else None
            if clear:
                out.write(f"  wire clear_active = {clear};\n")
                events.append("posedge clear_active")
            if preset:
                out.write(f"  wire preset_active = {preset};\n")
                events.append("posedge preset_active")
            out.write(f"  always @({' or '.join(events)})\n")
            if clear and preset:
                out.write(f"    if (clear_active && preset_active) {state} <= 1'bx;\n    else ")
            else:
                out.write("    ")
            if clear:
                out.write(f"if (clear_active) {state} <= 1'b0;\n    else ")
            if preset:
                out.write(f"if (preset_active) {state} <= 1'b1;\n    else ")
            out.write(f"{state} <= {next_state};\n")
        else:
            enable = expression(group["enable"], name)
            data_in = expression(group["data_in"], name)
            out.write(f"  always @(*) if ({enable}) {state} <= {data_in};\n")
    for pin in outputs:
        if cell["icg"]:
            continue
        out.write(f"  assign {pin} = {expression(pins[pin]['function'], name)};\n")
    out.write("endmodule\n\n")


def lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = []
            elif name and len(words) >= 2 and words[0] == "PIN":
                masters[name].append(words[1])
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    cells = {}
    for path in args.liberty:
        parse_liberty(path, cells)
    with open(args.out, "w") as out:
        out.write(f"// Generated by scripts/cell_models.py from {len(args.liberty)} Liberty files\n")
        out.write("`timescale 1ns/1ps\n\n")
        for cell in cells.values():
            write_cell(out, cell)
        extra = 0
        # only masters without signal pins, so a logic cell missing from Liberty stays an error
        for name, pins in lef_masters(args.lef).items():
            if name in cells or any(pin not in ("VDD", "VSS") for pin in pins):
                continue
            out.write(f"module {name} ();\nendmodule\n\n")
            extra += 1
    print(f"cell_models: {len(cells)} cells from Liberty, {extra} from LEF only, {args.out}")


if __name__ == "__main__":
    main()
