"""Copy of a netlist with the scan outputs turned into wires, for the equivalence check."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header_end = text.index(";")
header = re.sub(r"\s*\bscan_out\b\s*,", "", text[:header_end], count=1)
header = re.sub(r",\s*\bscan_out\b(\s*\))", r"\1", header, count=1)
body, count = re.subn(r"^(\s*)output(\s+\[39:0\]\s+scan_out\s*;)", r"\1wire\2", text[header_end:], flags=re.M)
if count != 1 or "scan_out" in header:
    sys.exit(f"{source}: scan_out is not declared as expected")
open(target, "w").write(header + body)
