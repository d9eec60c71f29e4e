# Synthesis of a speed grade from its own settings and constraints: $(call synthesize_grade,OUT_DIR,RTL_FILES)
synthesize_grade = $(SYNTH_TOOL) --run-record $(1)/run_record.json tools/synth_grade.tcl $(1) \
  $(FLOW_BLOCK_DIR)/setup.tcl $(SDC_FUNC) $(2)
