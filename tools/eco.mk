# The ECO stage on a routed database, with the tool settings of tools/eco_hooks.tcl besides the flow's own:
# $(call run_eco_stage,SCRIPT)
run_eco_stage = ECO_TOOL_HOOK=tools/eco_hooks.tcl $(call run_stage,$(1))
