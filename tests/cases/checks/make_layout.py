#!/usr/bin/env python3
"""Write a placed stand-in of the block, as DEF and netlist, that meets the floorplan and scan targets."""
import argparse
import math
import re
import sys

SITE_W = 0.054
ROW_H = 0.27
DBU = 1000

PORTS = [
    ("input", "clk_core", 0), ("input", "rst_core_n", 0),
    ("input", "sample_data", 128), ("input", "sample_valid", 0), ("input", "sample_last", 0),
    ("output", "sample_ready", 0),
    ("output", "sym_data", 40), ("output", "sym_valid", 0), ("output", "sym_last", 0), ("input", "sym_ready", 0),
    ("output", "rpt_data", 64), ("output", "rpt_valid", 0), ("input", "rpt_ready", 0),
    ("input", "clk_fabric", 0), ("input", "rst_fabric_n", 0), ("input", "ahb_hsel", 0),
    ("input", "ahb_haddr", 12), ("input", "ahb_htrans", 2), ("input", "ahb_hwrite", 0), ("input", "ahb_hsize", 3),
    ("input", "ahb_hburst", 3), ("input", "ahb_hprot", 4), ("input", "ahb_hwdata", 32), ("input", "ahb_hready", 0),
    ("output", "ahb_hreadyout", 0), ("output", "ahb_hrdata", 32), ("output", "ahb_hresp", 0), ("output", "irq", 0),
    ("input", "scan_in", 40), ("input", "scan_en", 0), ("input", "scan_mode", 0), ("output", "scan_out", 40),
]

CORE_UNITS = ["u_ingress", "u_grid", "u_corr", "u_peak", "u_assoc", "u_dmrs", "u_comb", "u_report"]
GATED_UNITS = {"u_corr": "u_cg_corr", "u_peak": "u_cg_peak", "u_dmrs": "u_cg_dmrs", "u_comb": "u_cg_comb"}
LOGIC_MASTERS = ["NAND2x1", "NOR2x1", "AO22x1", "OA21x2", "FAx1", "XOR2x1", "INVx2", "BUFx2"]


def read_targets(path):
    targets = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            targets[match.group(1)] = match.group(2)
    return targets


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def cell(base, vt="R"):
    return f"{base}_ASAP7_75t_{vt}"


class Design:
    def __init__(self):
        self.insts = {}      # name -> master
        self.order = []
        self.nets = {}       # net -> list of (inst or None for port, pin)
        self.places = {}     # name -> (x, y, orient) in um

    def add(self, name, master):
        assert name not in self.insts, name
        self.insts[name] = master
        self.order.append(name)

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append((inst, pin))


def flat(name):
    return name.replace("/", ".")


def flatten_names(design):
    # levels joined by dots, as in the routed layout, so that a SPEF written from the stand-in reads back onto it
    design.insts = {flat(name): master for name, master in design.insts.items()}
    design.order = [flat(name) for name in design.order]
    design.nets = {flat(net): [(None if inst is None else flat(inst), pin) for inst, pin in terms]
                   for net, terms in design.nets.items()}
    design.places = {flat(name): place for name, place in design.places.items()}


def port_bits(name, width):
    return [name] if width == 0 else [f"{name}[{i}]" for i in range(width)]


def build(args, targets, sizes):
    design = Design()
    chains = int(targets["scan_chain_count"])
    per_chain = args.flops_per_chain
    fabric_chains = 2

    # clocks and scan enable
    design.add("cts_core_root", cell("BUFx4f"))
    design.connect("clk_core", None, "clk_core")
    design.connect("clk_core", "cts_core_root", "A")
    design.connect("clk_core_root", "cts_core_root", "Y")
    for unit, gate in GATED_UNITS.items():
        design.add(f"{gate}/u_icg", cell("ICGx1"))
        design.connect("clk_core_root", f"{gate}/u_icg", "CLK")
        design.connect("scan_en_tree", f"{gate}/u_icg", "SE")
        design.connect(f"{gate}_enable", f"{gate}/u_icg", "ENA")
        design.connect(f"{gate}_gclk", f"{gate}/u_icg", "GCLK")
        design.add(f"cts_{unit}", cell("BUFx4f"))
        design.connect(f"{gate}_gclk", f"cts_{unit}", "A")
        design.connect(f"clk_{unit}", f"cts_{unit}", "Y")
    design.add("cts_fabric_root", cell("BUFx4f"))
    design.connect("clk_fabric", None, "clk_fabric")
    design.connect("clk_fabric", "cts_fabric_root", "A")
    design.connect("clk_u_regs", "cts_fabric_root", "Y")
    design.add("scan_en_buffer", cell("BUFx4f"))
    design.connect("scan_en", None, "scan_en")
    design.connect("scan_en", "scan_en_buffer", "A")
    design.connect("scan_en_tree", "scan_en_buffer", "Y")

    def clock_net(unit):
        if unit in GATED_UNITS:
            return f"clk_{unit}"
        if unit == "u_regs":
            return "clk_u_regs"
        return "clk_core_root"

    # scan chains
    for c in range(chains):
        unit = "u_regs" if c >= chains - fabric_chains else CORE_UNITS[c % len(CORE_UNITS)]
        previous = f"scan_in[{c}]"
        design.connect(previous, None, previous)
        previous_q = None
        for j in range(per_chain):
            flop = f"{unit}/data_reg_{c}_{j}"
            design.add(flop, cell("SDFHx1"))
            design.connect(clock_net(unit), flop, "CLK")
            design.connect("scan_en_tree", flop, "SE")
            design.connect(previous, flop, "SI")
            q_net = f"{unit}/data_{c}_{j}"
            design.connect(q_net, flop, "QN")
            if previous_q:
                inv = f"{unit}/logic_{c}_{j}"
                design.add(inv, cell("INVx1"))
                design.connect(previous_q, inv, "A")
                design.connect(f"{inv}_y", inv, "Y")
                design.connect(f"{inv}_y", flop, "D")
            # functional loads, more on the combiner
            for k in range(12 if unit == "u_comb" else 2):
                load = f"{unit}/load_{c}_{j}_{k}"
                design.add(load, cell("INVx1"))
                design.connect(q_net, load, "A")
            # every other link through a hold buffer
            if j % 2 == 1:
                hold = f"{unit}/hold_{c}_{j}"
                design.add(hold, cell("HB1xp67"))
                design.connect(q_net, hold, "A")
                design.connect(f"{hold}_y", hold, "Y")
                previous = f"{hold}_y"
            else:
                previous = q_net
            previous_q = q_net
        out_buffer = f"scan_out_buffer_{c}"
        design.add(out_buffer, cell("BUFx2"))
        design.connect(previous, out_buffer, "A")
        design.connect(f"scan_out[{c}]", out_buffer, "Y")
        design.connect(f"scan_out[{c}]", None, f"scan_out[{c}]")

    # macros
    for k in range(int(targets["grid_macro_count"])):
        name = f"u_grid/u_bank_{k}/u_sram/u_macro"
        design.add(name, targets["grid_macro"])
        design.connect("clk_core_root", name, "clk")
    for k in range(int(targets["profile_macro_count"])):
        name = f"u_prof/u_bank_{k}/u_rf/u_macro"
        design.add(name, targets["profile_macro"])
        design.connect("clk_u_corr", name, "rclk")
        design.connect("clk_u_corr", name, "wclk")
    return design


def place(args, targets, sizes, design):
    # outline from the area needed at the target utilization
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in design.insts.values() if not m.endswith(("_R", "_L", "_SL")))
    cell_area = sum(sizes[m][0] * sizes[m][1] for m in design.insts.values() if m.endswith(("_R", "_L", "_SL")))
    aspect = float(targets["die_aspect"])
    height = args.height
    width = round(height * aspect / SITE_W) * SITE_W
    margin = 4 * ROW_H
    core = (margin, margin, width - margin, height - margin)
    rows = int((core[3] - core[1]) / ROW_H)
    sites = int((core[2] - core[0]) / SITE_W)
    core = (core[0], core[1], core[0] + sites * SITE_W, core[1] + rows * ROW_H)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # macros: grid row on the south core edge in facing pairs, profile cluster east of it
    halo = float(targets["macro_halo_um"])
    grid_w = sizes[targets["grid_macro"]][0]
    channel = 12.0
    back_gap = 2 * halo + 1.0
    x = 18.0
    blocked = []
    grid_names = [n for n in design.order if design.insts[n] == targets["grid_macro"]]
    for k, name in enumerate(grid_names):
        orient = "MY" if k % 2 == 0 else "R0"
        design.places[name] = (round(x / SITE_W) * SITE_W, core[1], orient)
        x += grid_w + (channel if k % 2 == 0 else back_gap)
    prof_w, prof_h = sizes[targets["profile_macro"]]
    x0 = x + 12.0
    y0 = core[1] + 10 * ROW_H
    prof_names = [n for n in design.order if design.insts[n] == targets["profile_macro"]]
    for k, name in enumerate(prof_names):
        column, row = k % 2, k // 2
        orient = "R0" if column == 0 else "MY"
        px = x0 + column * (prof_w + channel)
        py = y0 + row * (prof_h + 5.0)
        design.places[name] = (round(px / SITE_W) * SITE_W, round(py / ROW_H) * ROW_H, orient)
    for name in grid_names + prof_names:
        px, py, _ = design.places[name]
        w, h = sizes[design.insts[name]]
        blocked.append((px - halo - 0.1, py - halo - 0.1, px + w + halo + 0.1, py + h + halo + 0.1))

    # taps every 25 um in each free stretch of every row, positions in sites
    tap = cell("TAPCELL")
    tap_sites = round(sizes[tap][0] / SITE_W)
    occupied = [[] for _ in range(rows)]
    for r in range(rows):
        y = core[1] + r * ROW_H
        for b in blocked:
            if b[1] < y + ROW_H and b[3] > y:
                occupied[r].append((math.floor((b[0] - core[0]) / SITE_W), math.ceil((b[2] - core[0]) / SITE_W)))
    tap_count = 0
    tap_step = round(25.0 / SITE_W)
    for r in range(rows):
        tx = 0
        while tx + tap_sites <= sites:
            clash = [b for a, b in occupied[r] if a < tx + tap_sites and b > tx]
            if clash:
                tx = max(clash)
                continue
            name = f"tap_{tap_count}"
            design.add(name, tap)
            design.places[name] = (core[0] + tx * SITE_W, core[1] + r * ROW_H, "R0" if r % 2 == 0 else "MX")
            occupied[r].append((tx, tx + tap_sites))
            tap_count += 1
            tx += tap_step

    # logic cells up to the target utilization
    target = float(targets["utilization_pct"]) / 100.0
    taps_area = tap_count * sizes[tap][0] * ROW_H
    need = target * core_area - macro_area - cell_area - taps_area
    if args.filler and need > 0:
        index = 0
        while need > 0:
            base = LOGIC_MASTERS[index % len(LOGIC_MASTERS)]
            vt = "SL" if index % 5 == 0 else ("L" if index % 5 == 1 else "R")
            master = cell(base, vt)
            design.add(f"u_dmrs/logic_fill_{index}", master)
            need -= sizes[master][0] * sizes[master][1]
            index += 1

    # spread every unplaced standard cell evenly over the free rows
    free_sites = 0
    for r in range(rows):
        free_sites += max(0, sites - sum(b - a for a, b in occupied[r]))
    pending = [n for n in design.order if n not in design.places]
    pending_sites = sum(round(sizes[design.insts[n]][0] / SITE_W) for n in pending)
    stride = free_sites / max(1, pending_sites) * 0.97
    r, tx, carry = 0, 0, 0.0
    for name in pending:
        w = round(sizes[design.insts[name]][0] / SITE_W)
        while True:
            if r >= rows:
                sys.exit("make_layout: cells do not fit")
            if tx + w > sites:
                r, tx = r + 1, 0
                continue
            clash = [b for a, b in occupied[r] if a < tx + w and b > tx]
            if clash:
                tx = max(clash)
                continue
            break
        design.places[name] = (core[0] + tx * SITE_W, core[1] + r * ROW_H, "R0" if r % 2 == 0 else "MX")
        carry += w * stride
        tx += int(carry)
        carry -= int(carry)
    return width, height, core, rows, sites


def pin_places(width, height):
    sides = {"west": [], "east": [], "north": [], "south": []}
    for direction, name, bits in PORTS:
        if name.startswith("sample_"):
            side = "west"
        elif name.startswith(("sym_", "rpt_")):
            side = "east"
        elif name.startswith(("scan_", "clk_core", "rst_core")):
            side = "south"
        else:
            side = "north"
        for bit in port_bits(name, bits):
            sides[side].append((bit, direction))
    places = {}
    for side, pins in sides.items():
        length = height if side in ("west", "east") else width
        step = length / (len(pins) + 1)
        for i, (bit, direction) in enumerate(pins):
            along = round((i + 1) * step, 3)
            if side == "west":
                places[bit] = (direction, "M4", 0.0, along, (0, -12, 48, 12))
            elif side == "east":
                places[bit] = (direction, "M4", width, along, (-48, -12, 0, 12))
            elif side == "north":
                places[bit] = (direction, "M5", along, height, (-12, -48, 12, 0))
            else:
                places[bit] = (direction, "M5", along, 0.0, (-12, 0, 12, 48))
    return places


def dbu(value):
    return int(round(value * DBU))


DEF_ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


def write_def(path, design, width, height, core, rows, sites):
    pins = pin_places(width, height)
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN sedge_rad ;\n")
        out.write(f"UNITS DISTANCE MICRONS {DBU} ;\n")
        out.write(f"DIEAREA ( 0 0 ) ( {dbu(width)} {dbu(height)} ) ;\n")
        for r in range(rows):
            orient = "N" if r % 2 == 0 else "FS"
            out.write(f"ROW ROW_{r} asap7sc7p5t {dbu(core[0])} {dbu(core[1] + r * ROW_H)} {orient} "
                      f"DO {sites} BY 1 STEP {dbu(SITE_W)} 0 ;\n")
        out.write(f"COMPONENTS {len(design.order)} ;\n")
        for name in design.order:
            x, y, orient = design.places[name]
            status = "FIXED" if not design.insts[name].endswith(("_R", "_L", "_SL")) else "PLACED"
            out.write(f"- {name} {design.insts[name]} + {status} ( {dbu(x)} {dbu(y)} ) {DEF_ORIENT[orient]} ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"PINS {len(pins) + 2} ;\n")
        for bit, (direction, layer, x, y, box) in pins.items():
            kind = "INPUT" if direction == "input" else "OUTPUT"
            out.write(f"- {bit} + NET {bit} + DIRECTION {kind} + USE SIGNAL\n"
                      f"  + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;\n")
        for supply, use, offset in (("VDD", "POWER", 20.0), ("VSS", "GROUND", 25.0)):
            out.write(f"- {supply} + NET {supply} + SPECIAL + DIRECTION INOUT + USE {use}\n"
                      f"  + LAYER M9 ( -400 -400 ) ( 400 400 ) + FIXED ( {dbu(offset)} {dbu(height / 2)} ) N ;\n")
        out.write("END PINS\n")
        out.write("SPECIALNETS 2 ;\n- VDD ( * VDD ) + USE POWER ;\n- VSS ( * VSS ) + USE GROUND ;\nEND SPECIALNETS\n")
        out.write(f"NETS {len(design.nets)} ;\n")
        for net, terms in design.nets.items():
            refs = " ".join(f"( PIN {pin} )" if inst is None else f"( {inst} {pin} )" for inst, pin in terms)
            out.write(f"- {net} {refs} ;\n")
        out.write("END NETS\nEND DESIGN\n")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def write_verilog(path, design):
    pins_of = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst is not None:
                pins_of.setdefault(inst, []).append((pin, net))
    port_names = {bit for _, name, bits in PORTS for bit in port_bits(name, bits)}
    with open(path, "w") as out:
        out.write("module sedge_rad (" + ", ".join(name for _, name, _ in PORTS) + ");\n")
        for direction, name, bits in PORTS:
            width = f" [{bits - 1}:0]" if bits else ""
            out.write(f"  {direction}{width} {name};\n")
        for net in design.nets:
            if net not in port_names:
                out.write(f"  wire {verilog_name(net)};\n")
        for name in design.order:
            master = design.insts[name]
            if master.startswith("TAPCELL"):
                continue
            connections = ", ".join(f".{pin}({net if net in port_names else verilog_name(net)})"
                                    for pin, net in pins_of.get(name, []))
            out.write(f"  {master} {verilog_name(name)} ({connections});\n")
        out.write("endmodule\n")


def write_chains(path, targets, per_chain):
    # scan chain description of the stand-in, as the views write one
    chains = int(targets["scan_chain_count"])
    fabric_chains = 2
    with open(path, "w") as out:
        out.write("# Scan chains of the stand-in\n")
        out.write(f"scan_enable scan_en 1\ntest_mode scan_mode 1\nchains {chains} flops {chains * per_chain}\n")
        for c in range(chains):
            unit = "u_regs" if c >= chains - fabric_chains else CORE_UNITS[c % len(CORE_UNITS)]
            clock = "clk_fabric" if unit == "u_regs" else "clk_core"
            out.write(f"\nchain {c} clock {clock} rise length {per_chain} scan_in scan_in[{c}] "
                      f"scan_out scan_out[{c}] inverting {per_chain % 2}\n")
            for j in range(per_chain):
                out.write(f"  {j + 1} {unit}/data_reg_{c}_{j} {cell('SDFHx1')} {j % 2}\n")


def write_abstract(path, width, height):
    # LEF abstract of the stand-in as the views write one: signal layers blocked, M8 straps, M9 supply pins
    pins = pin_places(width, height)
    strap, pitch = 1.6, 10.8
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n")
        out.write(f"MACRO sedge_rad\n  FOREIGN sedge_rad 0 0 ;\n  CLASS BLOCK ;\n  SIZE {width:.3f} BY {height:.3f} ;\n")
        for bit, (direction, layer, x, y, box) in pins.items():
            x0, y0, x1, y1 = x + box[0] / DBU, y + box[1] / DBU, x + box[2] / DBU, y + box[3] / DBU
            out.write(f"  PIN {bit}\n    DIRECTION {direction.upper()} ;\n    USE SIGNAL ;\n    PORT\n"
                      f"      LAYER {layer} ;\n        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n    END\n  END {bit}\n")
        for k, (supply, use) in enumerate((("VDD", "POWER"), ("VSS", "GROUND"))):
            out.write(f"  PIN {supply}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER M9 ;\n")
            x = pitch / 2 + k * pitch / 2
            while x + strap < width:
                out.write(f"        RECT {x:.3f} 2.000 {x + strap:.3f} {height - 2:.3f} ;\n")
                x += pitch
            out.write(f"    END\n  END {supply}\n")
        out.write("  OBS\n")
        for level in range(1, 8):
            out.write(f"    LAYER M{level} ;\n     RECT 0 0 {width:.3f} {height:.3f} ;\n")
        out.write("    LAYER M8 ;\n")
        y = pitch / 2
        while y + strap < height:
            out.write(f"     RECT 2.000 {y:.3f} {width - 2:.3f} {y + strap:.3f} ;\n")
            y += pitch / 2
        out.write("  END\nEND sedge_rad\nEND LIBRARY\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--targets", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--verilog")
    parser.add_argument("--abstract")
    parser.add_argument("--chains")
    parser.add_argument("--flops-per-chain", type=int, default=200)
    parser.add_argument("--height", type=float, default=144.0)
    parser.add_argument("--no-filler", dest="filler", action="store_false")
    parser.add_argument("--flat-names", action="store_true")
    args = parser.parse_args()
    targets = read_targets(args.targets)
    sizes = read_sizes(args.lef)
    design = build(args, targets, sizes)
    width, height, core, rows, sites = place(args, targets, sizes, design)
    if args.flat_names:
        flatten_names(design)
    write_def(args.def_path, design, width, height, core, rows, sites)
    if args.verilog:
        write_verilog(args.verilog, design)
    if args.abstract:
        write_abstract(args.abstract, width, height)
    if args.chains:
        write_chains(args.chains, targets, args.flops_per_chain)
    print(f"make_layout: {len(design.order)} instances, die {width:.2f} x {height:.2f} um, {args.def_path}")


if __name__ == "__main__":
    main()
