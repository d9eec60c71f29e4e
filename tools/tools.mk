# Programs of the flow and their own options; the Makefile reaches them only through these names

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

# Netlist, register hints and stages for the checker: $(call synthesize,OUT_DIR,RTL_FILES)
synthesize = $(SYNTH_TOOL) --run-record $(1)/run_record.json tools/synth.tcl $(1) $(2)

# Word-level reference of the RTL, without the scan outputs that only the layout drives
reference = $(SYNTH_TOOL) ref --top $(DESIGN) --threads 8 $(foreach lib,$(REFERENCE_LIBS),--lib $(lib)) \
  $(foreach macro,$(MACROS),--blackbox $(macro)) --remove-port scan_out --findings $(1).findings -o $(1) $(2)

# One stage of the layout flow: $(call run_stage,SCRIPT)
run_stage = FLOW_TOOL_HOOK=tools/pnr_hooks.tcl $(PNR_TOOL) -exit $(1)

# Equivalence of a netlist and the reference: $(call prove,WORK_DIR,REFERENCE,NETLIST,HINTS,LIBERTY)
prove = tools/prove.sh $(1) $(2) $(3) $(4) "$(5)"
