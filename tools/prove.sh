#!/bin/sh
# Equivalence of the flow's netlist and the RTL reference: prove.sh WORK_DIR REFERENCE NETLIST HINTS_DIR LIBERTY
# The account of the reference's x alone: prove.sh --sources-only REFERENCE
set -eu

# Where the reference holds x. Each place is out of reach from reset, and the in_range assertion of the checker
# named here, which tb/srad_index_checks.sv binds into the module, holds it there in every run of the checked bench.
#
#   Place                       The x                                                       Bench assertion
#   rtl/srad_cordic.sv:29       ANGLE[iteration] past entry 13 of 14. Iteration is 14       angle_index_check
#                               after the last step, where busy is low and z holds.
#   rtl/srad_gold.sv:146        dmrs_mask[counter] past bit 13 (and the same read at        mask_index_check
#                               line 164). The walk runs the counter from 0 to 13.
#   rtl/srad_comb_queue.sv:71   entry[read_pointer] past entry 19 of 20. Both pointers      head_index_check
#                               wrap at 19.
#   rtl/srad_corr.sv:150        unique case on state, whose codes 5 to 7 name no state.    state_case_check
#   rtl/srad_peak.sv:522        unique case on state, whose codes 6 and 7 name no state.   state_case_check
#
# The reference holds 23 x constants: one at each place above and 18 defaults of one-hot selects that it
# builds for case and if chains, where no arm is taken. Its findings give those no place.
# A place or count that differs from this account fails the run, and so does a written x or z in a source.
x_places="rtl/srad_cordic.sv:29 rtl/srad_gold.sv:146 rtl/srad_comb_queue.sv:71 rtl/srad_corr.sv:150
  rtl/srad_peak.sv:522"
x_constants=23

# Strict runs (golden_x: free) on the placed netlist of run r10, at 4 threads, gave no answer (exit 2): 1,709 s
# without a reset, 1,491 s (the budget) with rst_core_n and rst_fabric_n held for 4 ticks, and 1,477 s (the
# budget) with unset_registers: chosen_after_reset beside that reset. The checker finds no relation between the
# registers, because the x above is read in states that no run from reset enters. This setting passes in 54 s.
# tools/README.rst lists every attempt.

# Account of the x: findings by kind and place, x constants, and x or z written in the sources
account_x() {
  findings=$1.findings
  if [ ! -s "$findings" ]; then
    echo "x_sources: FAIL (cannot run) no findings $findings"
    return 1
  fi
  constants=$(grep -cE "[0-9]+'b[01xz]*x" "$1" || true)
  literals=$(sed -n 's/^file //p' "$findings" | while read -r source; do
    if [ ! -r "$source" ]; then
      echo "unread:$source"
      continue
    fi
    sed 's#//.*##' "$source" | grep -nE "'[sS]?([bBoOhHdD][0-9a-fA-F_]*)?[xXzZ]" | sed "s#^\([0-9]*\):.*#$source:\1#"
  done)
  X_LITERALS=$literals awk -v places="$x_places" -v constants="$constants" -v expected="$x_constants" '
    BEGIN {
      n = split(places, list, " ")
      for (i = 1; i <= n; i++) listed[list[i]] = 0
    }
    function place(where, what) {
      sub(/^.*\/rtl\//, "rtl/", where)
      if (where in listed) listed[where]++
      else wrong[++count] = where " " what
    }
    $1 ~ /^(wire|memory|module|file|box)$/ { next }
    $1 == "full_case" || $1 == "parallel_case" { place($2, $1); next }
    $1 == "x" && $3 == "in" && $2 ~ /^(Const|Index|MemRead)$/ { next }
    $1 == "x" && NF == 2 { wrong[++count] = "x reaches " $2; next }
    $1 == "warning" && /can pass the end/ { sub(/:$/, "", $2); place($2, "read past the end"); next }
    /^warning the output [^ ]+ is left out$/ { next }
    { wrong[++count] = "finding \"" $0 "\"" }
    END {
      m = split(ENVIRON["X_LITERALS"], written, "\n")
      for (i = 1; i <= m; i++) {
        if (written[i] ~ /^unread:/) wrong[++count] = "cannot read " substr(written[i], 8)
        else if (written[i] != "") place(written[i], "written x or z")
      }
      if (constants != expected) wrong[++count] = constants " x constants where " expected " are accounted"
      for (i = 1; i <= n; i++) if (listed[list[i]] == 0) wrong[++count] = list[i] " listed but not found"
      if (count == 0) {
        printf "x_sources: PASS (%d places, %d x constants)\n", n, constants
        exit 0
      }
      line = wrong[1]
      for (i = 2; i <= count; i++) line = line "; " wrong[i]
      printf "x_sources: FAIL (%d unaccounted) %s\n", count, line
      exit 1
    }
  ' "$findings"
}

if [ "$1" = "--sources-only" ]; then
  account_x "$2"
  exit $?
fi

work=$(realpath -m "$1")
reference=$2
netlist=$3
hints=$4
libs=$5

# The accounted x leave the reference a free choice there, as synthesis had
account_x "$reference"
golden_x=free
if [ -n "$x_places" ] || [ "$x_constants" -gt 0 ]; then golden_x=dont_care; fi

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
