#!/usr/bin/env python3
"""Make one deliberately bad layout, netlist or SPEF from the stand-in that make_layout.py writes, or from a flow layout."""
import argparse
import re
import sys

DBU = 1000


class Def:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")

    def section(self, name):
        start = next(i for i, line in enumerate(self.lines) if line.startswith(name + " "))
        end = self.lines.index("END " + name, start)
        return start, end

    def component(self, name):
        start, end = self.section("COMPONENTS")
        for i in range(start + 1, end):
            if self.lines[i].startswith(f"- {name} "):
                return i
        sys.exit(f"make_bad: no component {name}")

    def place(self, name):
        words = self.lines[self.component(name)].split()
        return int(words[6]), int(words[7]), words[9]

    def move(self, name, x=None, y=None, orient=None):
        i = self.component(name)
        words = self.lines[i].split()
        if x is not None:
            words[6] = str(x)
        if y is not None:
            words[7] = str(y)
        if orient is not None:
            words[9] = orient
        self.lines[i] = " ".join(words)

    def add_component(self, name, master, x, y):
        start, end = self.section("COMPONENTS")
        self.lines.insert(end, f"- {name} {master} + PLACED ( {x} {y} ) N ;")
        self.recount("COMPONENTS")

    def drop_components(self, pattern, fraction):
        start, end = self.section("COMPONENTS")
        matching = [i for i in range(start + 1, end) if re.match(pattern, self.lines[i])]
        keep_every = max(1, round(1 / fraction))
        dropped = set(matching[::keep_every])
        self.lines = [line for i, line in enumerate(self.lines) if i not in dropped]
        self.recount("COMPONENTS")

    def rename_masters(self, name_pattern, old, new):
        start, end = self.section("COMPONENTS")
        for i in range(start + 1, end):
            words = self.lines[i].split()
            if re.match(name_pattern, words[1]) and words[2].endswith(old):
                words[2] = words[2][: -len(old)] + new
                self.lines[i] = " ".join(words)

    def recount(self, name):
        start, end = self.section(name)
        count = sum(1 for line in self.lines[start + 1:end] if line.lstrip().startswith("- "))
        self.lines[start] = f"{name} {count} ;"

    def pin(self, name):
        start, end = self.section("PINS")
        for i in range(start + 1, end):
            if self.lines[i].startswith(f"- {name} "):
                return i + 1
        sys.exit(f"make_bad: no pin {name}")

    def net(self, name):
        start, end = self.section("NETS")
        for i in range(start + 1, end):
            if self.lines[i].startswith(f"- {name} "):
                return i
        sys.exit(f"make_bad: no net {name}")

    def terms(self, net):
        return re.findall(r"\( (\S+) (\S+) \)", self.lines[self.net(net)])

    def set_terms(self, net, terms):
        refs = " ".join(f"( {a} {b} )" for a, b in terms)
        self.lines[self.net(net)] = f"- {net} {refs} ;"

    def detach(self, inst, pin):
        start, end = self.section("NETS")
        for i in range(start + 1, end):
            if f"( {inst} {pin} )" in self.lines[i]:
                self.lines[i] = self.lines[i].replace(f" ( {inst} {pin} )", "")
                return
        sys.exit(f"make_bad: {inst}/{pin} is on no net")

    def attach(self, net, inst, pin):
        self.set_terms(net, self.terms(net) + [(inst, pin)])

    def add_net(self, net, terms):
        start, end = self.section("NETS")
        refs = " ".join(f"( {a} {b} )" for a, b in terms)
        self.lines.insert(end, f"- {net} {refs} ;")
        self.recount("NETS")

    def write(self, path):
        open(path, "w").write("\n".join(self.lines))


def die_size(layout):
    line = next(line for line in layout.lines if line.startswith("DIEAREA"))
    words = line.split()
    return int(words[6]), int(words[7])


def last_link(layout, chain):
    # the net into the scan-out buffer of a chain
    for line in layout.lines:
        if f"( scan_out_buffer_{chain} A )" in line:
            return line.split()[1]
    sys.exit(f"make_bad: chain {chain} has no scan-out buffer")


def case_aspect(layout):
    width, height = die_size(layout)
    index = next(i for i, line in enumerate(layout.lines) if line.startswith("DIEAREA"))
    layout.lines[index] = f"DIEAREA ( 0 0 ) ( {int(height * 1.3)} {height} ) ;"


def case_utilization(layout):
    layout.drop_components(r"- u_dmrs/logic_fill_", 0.4)


def case_orientation(layout):
    layout.move("u_grid/u_bank_2/u_sram/u_macro", orient="S")


def case_bank_order(layout):
    x4, _, o4 = layout.place("u_grid/u_bank_4/u_sram/u_macro")
    x5, _, o5 = layout.place("u_grid/u_bank_5/u_sram/u_macro")
    layout.move("u_grid/u_bank_4/u_sram/u_macro", x=x5, orient=o5)
    layout.move("u_grid/u_bank_5/u_sram/u_macro", x=x4, orient=o4)


def case_not_flush(layout):
    _, y, _ = layout.place("u_grid/u_bank_0/u_sram/u_macro")
    layout.move("u_grid/u_bank_0/u_sram/u_macro", y=y + 5 * 270)


def case_keepout(layout):
    x, y, _ = layout.place("u_prof/u_bank_0/u_rf/u_macro")
    layout.move("u_dmrs/logic_fill_0", x=x - 540, y=y + 2700)


def case_pin_side(layout):
    i = layout.pin("sym_valid")
    _, height = die_size(layout)
    layout.lines[i] = re.sub(r"\+ LAYER \S+ \( \S+ \S+ \) \( \S+ \S+ \) \+ PLACED \( \S+ \S+ \)",
                             f"+ LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 {height // 3} )", layout.lines[i])


def case_pin_layer(layout):
    i = layout.pin("ahb_hwrite")
    layout.lines[i] = layout.lines[i].replace("+ LAYER M5", "+ LAYER M8")


def case_supply_layer(layout):
    i = layout.pin("VSS")
    layout.lines[i] = layout.lines[i].replace("+ LAYER M9", "+ LAYER M8")


def case_long_chain(layout):
    # chains 0, 8 and 16 are all in u_ingress on clk_core; join them into one
    for chain, following in ((0, 8), (8, 16)):
        link = last_link(layout, chain)
        layout.detach(f"scan_out_buffer_{chain}", "A")
        head = f"u_ingress/data_reg_{following}_0"
        layout.detach(head, "SI")
        layout.attach(link, head, "SI")
        layout.attach(f"scan_in[{following}]", f"scan_out_buffer_{chain}", "A")
    last = last_link(layout, 16)
    layout.detach("scan_out_buffer_16", "A")
    layout.attach(last, "scan_out_buffer_0", "A")
    layout.detach("scan_out_buffer_8", "A")
    layout.attach("scan_in[16]", "scan_out_buffer_16", "A")
    layout.attach("scan_in[8]", "scan_out_buffer_8", "A")


def case_mixed_clocks(layout):
    layout.detach("u_ingress/data_reg_0_5", "CLK")
    layout.attach("clk_u_regs", "u_ingress/data_reg_0_5", "CLK")


def case_unchained(layout):
    x, y, _ = layout.place("u_comb/data_reg_6_0")
    layout.add_component("u_comb/spare_reg", "SDFHx1_ASAP7_75t_R", x, y + 270)
    layout.attach("clk_u_comb", "u_comb/spare_reg", "CLK")
    layout.attach("scan_en_tree", "u_comb/spare_reg", "SE")


def case_scan_enable(layout):
    layout.detach("u_peak/data_reg_3_7", "SE")
    layout.add_net("scan_mode", [("PIN", "scan_mode"), ("u_peak/data_reg_3_7", "SE")])


def case_fanout(layout):
    x, y, _ = layout.place("u_comb/data_reg_14_3")
    for k in range(20):
        name = f"u_comb/extra_load_{k}"
        layout.add_component(name, "INVx1_ASAP7_75t_R", x, y)
        layout.attach("u_comb/data_14_3", name, "A")


def case_slvt(layout):
    layout.rename_masters(r"u_\w+/load_", "_R", "_SL")


def case_unnamed_cell(layout):
    # a buffer under a name that no step of the flow gives; works on the placed layout as well
    layout.add_component("spare_buffer_0", "BUFx2_ASAP7_75t_R", 0, 0)


def case_unclocked_fabric(layout):
    # the fabric clock's root buffer is left driving nothing
    layout.set_terms("clk_u_regs", [term for term in layout.terms("clk_u_regs") if term[0] == "cts_fabric_root"])


def case_truncated(layout):
    start, end = layout.section("NETS")
    layout.lines = layout.lines[: (start + end) // 2] + ["- broken_net ( u_comb/data_reg_6_0"]


def netlist_scan_enable_low(text):
    # one flop of chain 3 captures its functional input while the others shift
    pattern = r"(\\u_peak/data_reg_3_7 +\([^;]*?)\.SE\(\w+\)"
    changed, count = re.subn(pattern, r"\1.SE(1'b0)", text)
    if count != 1:
        sys.exit("make_bad: no SE pin on u_peak/data_reg_3_7 in the netlist")
    return changed


def parasitics_bare_clock_net(text):
    # the combiner's clock net loses its parasitics, as with a SPEF of another layout
    changed, count = re.subn(r"\*D_NET clk_u_comb .*?\*END\n", "", text, flags=re.S)
    if count != 1:
        sys.exit("make_bad: no clk_u_comb in the parasitics")
    return changed


def abstract_pin_side(text):
    # sym_valid's pin shape moved from the east edge to the north edge, still on M4
    pattern = r"(PIN sym_valid\n(?:.*\n){4}\s*RECT )\S+ \S+ (\S+) (\S+)"
    match = re.search(pattern, text)
    top = re.search(r"SIZE \S+ BY (\S+)", text).group(1)
    if not match:
        sys.exit("make_bad: no pin sym_valid in the abstract")
    shape = f"100.000 {float(top) - 0.048:.3f} 100.024 {top}"
    return text[: match.start()] + match.group(1) + shape + text[match.end():]


def abstract_pin_layer(text):
    # rpt_ready's pin on M5 at the east edge
    changed, count = re.subn(r"(PIN rpt_ready\n(?:.*\n){3}\s*LAYER )M4", r"\1M5", text)
    if count != 1:
        sys.exit("make_bad: no pin rpt_ready on M4 in the abstract")
    return changed


def liberty_short_setup(text):
    # the view asks 10 ps less setup of sample_valid than flat timing does
    pattern = r'(/\* sample_valid setup \*/\s*rise_constraint\(scalar\) \{ values\(")40("\); \}\s*fall_constraint\(scalar\) \{ values\(")40'
    changed, count = re.subn(pattern, r"\g<1>30\g<2>30", text)
    if count != 1:
        sys.exit("make_bad: no setup table of sample_valid in the Liberty view")
    return changed


def chains_swapped(text):
    # flops 3 and 4 of chain 5 listed in each other's places
    lines = text.split("\n")
    start = lines.index(next(line for line in lines if line.startswith("chain 5 ")))
    third, fourth = lines[start + 3].split(), lines[start + 4].split()
    lines[start + 3] = "  " + " ".join([third[0], fourth[1], fourth[2], third[3]])
    lines[start + 4] = "  " + " ".join([fourth[0], third[1], third[2], fourth[3]])
    return "\n".join(lines)


CASES = {name[5:]: function for name, function in globals().items() if name.startswith("case_")}
TEXT_CASES = {"scan_enable_low": netlist_scan_enable_low, "bare_clock_net": parasitics_bare_clock_net,
              "abstract_pin_side": abstract_pin_side, "abstract_pin_layer": abstract_pin_layer,
              "liberty_short_setup": liberty_short_setup, "chains_swapped": chains_swapped}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES) + sorted(TEXT_CASES))
    parser.add_argument("good")
    parser.add_argument("bad")
    args = parser.parse_args()
    if args.case in TEXT_CASES:
        open(args.bad, "w").write(TEXT_CASES[args.case](open(args.good).read()))
        return
    layout = Def(args.good)
    CASES[args.case](layout)
    layout.write(args.bad)


if __name__ == "__main__":
    main()
