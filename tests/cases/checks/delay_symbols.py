#!/usr/bin/env python3
"""Copy a flat netlist of sedge_rad with one more register stage on sym_data, sym_valid and sym_last."""
import argparse
import re
import sys

FLOP = "DFFHQNx1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
OUTPUTS = [f"sym_data[{bit}]" for bit in range(40)] + ["sym_valid", "sym_last"]


def early_name(port):
    return re.sub(r"^(\w+)", r"\1_early", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    try:
        lines = open(args.netlist).read().split("\n")
    except OSError as error:
        sys.exit(f"delay_symbols: {error}")

    start = next((i for i, line in enumerate(lines) if re.match(r"module sedge_rad\b", line)), None)
    if start is None:
        sys.exit("delay_symbols: no module sedge_rad")
    header_end = next(i for i in range(start, len(lines)) if lines[i].rstrip().endswith(");"))
    end = next(i for i in range(header_end, len(lines)) if lines[i].startswith("endmodule"))

    # the drivers of the ports move to new nets
    driver = re.compile(r"(\(\s*|assign\s+)(sym_data\[\d+\]|sym_valid|sym_last)(\s*[)=])")
    moved = set()

    def rename(match):
        moved.add(match.group(2))
        return match.group(1) + early_name(match.group(2)) + match.group(3)

    for i in range(header_end + 1, end):
        if not re.match(r"\s*(input|output)\b", lines[i]):
            lines[i] = driver.sub(rename, lines[i])
    if moved != set(OUTPUTS):
        sys.exit(f"delay_symbols: found drivers of {len(moved)} of the {len(OUTPUTS)} symbol outputs")

    # one flop and inverter a bit, on the core clock
    declarations = [" wire [39:0] sym_data_early;", " wire sym_valid_early;", " wire sym_last_early;"]
    cells = []
    for index, port in enumerate(OUTPUTS):
        inverted = f"symbol_delay_inverted_{index}"
        declarations.append(f" wire {inverted};")
        cells.append(f" {FLOP} symbol_delay_{index} (.CLK(clk_core), .D({early_name(port)}), .QN({inverted}));")
        cells.append(f" {INVERTER} symbol_delay_out_{index} (.A({inverted}), .Y({port}));")
    lines[end:end] = cells
    lines[header_end + 1:header_end + 1] = declarations
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"delay_symbols: {len(OUTPUTS)} symbol outputs delayed by one register, {args.out}")


if __name__ == "__main__":
    main()
