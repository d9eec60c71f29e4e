#!/bin/sh
# Equivalence of the flow's netlist and the RTL reference: prove.sh WORK_DIR REFERENCE NETLIST HINTS_DIR
set -eu
work=$(realpath -m "$1")
reference=$2
netlist=$3
hints=$4
libs=$5

# Where the reference holds x (reads past the end of an array, say), synthesis chose a value there
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$reference.findings"; then golden_x=dont_care; fi

# The checker refuses links and inputs in its own folder, so the inputs go one folder below the real one
rm -rf "$work"
mkdir -p "$work/golden" "$work/revised"
cp "$reference" "$work/golden/reference.v"
cp "$reference.boxes" "$work/golden/reference.v.boxes"
python3 tools/strip_scan_outputs.py "$netlist" "$work/revised/netlist.v"
cp -r "$hints" "$work/hints"

{
  echo "input_paths:"
  echo "  - ['golden/reference.v', 'golden/reference.v.boxes']"
  echo "  - ['revised/netlist.v', 'golden/reference.v.boxes']"
  echo "verilog_design1_top: 'sedge_rad'"
  echo "verilog_design2_top: 'sedge_rad'"
  printf "liberty_files: ["
  separator=""
  for lib in $libs; do printf "%s'%s'" "$separator" "$lib"; separator=", "; done
  echo "]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk_core', 'clk_fabric']"
  echo "control_rule: off"
  echo "clock_gates: as_enables"
  echo "constants: {scan_en: 0}"
  echo "hints: ['hints']"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "threads: 8"
  echo "budget_wall_s: 3600"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
