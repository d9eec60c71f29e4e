# Sedge-RAD build
#
# Results go to build/sedge_rad/ (BUILD). 1_synth.v is the netlist, and synth/ holds the register hints,
# stages and report of synthesis; reference/ holds the RTL reference and equivalence/ the equivalence run.
# Each layout stage leaves its database as N_stage.odb and N_stage.def, from 2_1_floorplan to 6_final
# (with 6_final.gds and 6_final.v), its log in logs/ and its reports in reports/.
# A stage is redone when the content of its inputs changes: stamps/ keeps a hash of them, rewritten
# only when it differs, and each stage depends on its stamp.

DESIGN := sedge_rad
# Speed grade: empty for the 1.0 GHz grade (sign-off level sedge_rad), 1g1 for core_clk at 900 ps (level
# sedge_rad_1g1). Each level has its own settings, constraints, design file and build folder.
GRADE ?=
# ECO: empty for the grade's released layout, eco1 for functional ECO 1 on it (level sedge_rad_eco1 or
# sedge_rad_1g1_eco1), eco2 for metal-only ECO 2 on ECO 1 (level sedge_rad_eco2 or sedge_rad_1g1_eco2), eco4 for
# metal-only ECO 4 on ECO 2 (level sedge_rad_eco4 or sedge_rad_1g1_eco4). An ECO level keeps its grade's settings
# and constraints, takes its sources from the patches in eco/ of its own and every earlier ECO applied to a copy,
# and starts from the routed database in BASE_BUILD: the grade's for ECO 1, the ECO before it for the others.
# GRADE_BUILD keeps the grade's stages.
ECO ?=
ECO_PARENT_eco2 := eco1
ECO_KIND_eco2 := metal
ECO_PARENT_eco4 := eco2
ECO_KIND_eco4 := metal
ECO_CHAIN_eco1 := eco1
ECO_CHAIN_eco2 := eco1 eco2
ECO_CHAIN_eco4 := eco1 eco2 eco4
ECO_CHAIN := $(ECO_CHAIN_$(ECO))
BASE_LEVEL := $(DESIGN)$(if $(GRADE),_$(GRADE))
LEVEL := $(BASE_LEVEL)$(if $(ECO),_$(ECO))
LEVEL_SUFFIX := $(if $(GRADE),_$(GRADE))$(if $(ECO),_$(ECO))
GRADE_BUILD := build/$(BASE_LEVEL)
BASE_BUILD := build/$(BASE_LEVEL)$(if $(ECO_PARENT_$(ECO)),_$(ECO_PARENT_$(ECO)))
BUILD := build/$(LEVEL)
FLOW_BLOCK_DIR := flow/$(BASE_LEVEL)
MACROS := fakeram_256x128 fakeregfile_128x64
# (an ECO level with a functional SDC of its own, which sources its grade's, times with that one)
SDC_LEVEL_FUNC := $(if $(ECO),$(wildcard constraints/$(LEVEL)_func.sdc))
SDC_FUNC := $(or $(SDC_LEVEL_FUNC),constraints/$(BASE_LEVEL)_func.sdc)
SDC_FILES := $(SDC_LEVEL_FUNC) constraints/$(BASE_LEVEL)_func.sdc constraints/$(BASE_LEVEL)_shift.sdc constraints/$(BASE_LEVEL)_interface.sdc
DESIGN_JSON := design$(LEVEL_SUFFIX).json
CHECKS := build/checks$(LEVEL_SUFFIX)
CHECK_TARGETS := scripts/targets$(LEVEL_SUFFIX).tcl

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/grade.mk
include tools/eco.mk
include tools/checks.mk
# The ECO's RTL instantiates tie cells, whose models the four-state check of the RTL needs
CHECK_GATE_MODEL += $(if $(ECO),$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# Sources of an ECO: a copy of the RTL, bench and model with the ECO's patches applied, shared by both grades
ifneq ($(ECO),)
ECO_SOURCES := build/$(ECO)/src
ECO_PATCHES := $(sort $(foreach eco,$(ECO_CHAIN),$(wildcard eco/$(eco)_*.patch)))
ECO_ORIGINALS := $(shell find rtl tb model -type f -not -name '*.pyc' | sort)
$(ECO_SOURCES)/.applied: $(ECO_PATCHES) $(ECO_ORIGINALS)
	@test -n "$(ECO_PATCHES)" || (echo "eco-sources: no patch eco/$(ECO)_*.patch"; exit 1)
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)
	for patch in $(ECO_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; done
	touch $@
$(filter $(ECO_SOURCES)/%,$(RTL_FILES)): $(ECO_SOURCES)/.applied ;

# Test cases of an ECO: the patched model writes every case in the copy; the ECO's own cases are committed, and
# the check holds both them and the frozen cases to what the patched model writes
ECO_CASES_eco1 := single_estimate strict_quality
# (ECO 2 and ECO 4 change no model output, so their cases are ECO 1's)
ECO_CASES_eco2 := $(ECO_CASES_eco1)
ECO_CASES_eco4 := $(ECO_CASES_eco1)
FROZEN_CASES := basic workload outcomes windows ncs13 ncs2 framing extremes
eco-cases: $(ECO_SOURCES)/.applied
	rm -rf $(ECO_SOURCES)/tests
	python3 $(ECO_SOURCES)/model/gen_cases.py --quiet
	for case in $(ECO_CASES_$(ECO)); do mkdir -p tests/cases/$$case && cp $(ECO_SOURCES)/tests/cases/$$case/* tests/cases/$$case/ || exit 1; done
eco-cases-check: $(ECO_SOURCES)/.applied
	@test -n "$(ECO_CASES_$(ECO))" || (echo "eco-cases-check: FAIL (cannot run) no cases of $(ECO)"; exit 1)
	@rm -rf $(ECO_SOURCES)/tests
	@python3 $(ECO_SOURCES)/model/gen_cases.py --quiet
	@for case in $(FROZEN_CASES) $(ECO_CASES_$(ECO)); do \
	  diff -r tests/cases/$$case $(ECO_SOURCES)/tests/cases/$$case > /dev/null \
	    || { echo "eco-cases-check: FAIL (1 cases) $$case differs from the patched model's"; exit 1; }; \
	done; echo "eco-cases-check: PASS $(FROZEN_CASES) $(ECO_CASES_$(ECO)) equal the patched model's"
endif
eco-sources: $(if $(ECO),$(ECO_SOURCES)/.applied)
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
REFERENCE_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
# The ECO's RTL instantiates tie cells
REFERENCE_LIBS += $(if $(ECO),$(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz)

FLOW_LIB := flow/lib/common.tcl flow/lib/checks.tcl
BLOCK_SETUP := $(FLOW_BLOCK_DIR)/setup.tcl tools/tools.mk tools/pnr_hooks.tcl
# A grade's block files start from the 1.0 GHz grade's, and two of them source files of their own:
# $(call block_file,NAME) lists what a stage reads for the block file NAME.
block_file = $(FLOW_BLOCK_DIR)/$(1)$(if $(GRADE), flow/$(DESIGN)/$(1) $(GRADE_SOURCES_$(1)))
GRADE_SOURCES_floorplan.tcl := $(FLOW_BLOCK_DIR)/pins.tcl
GRADE_SOURCES_route.tcl := $(FLOW_BLOCK_DIR)/vt_recovery.tcl
ifneq ($(GRADE),)
BLOCK_SETUP += flow/$(DESIGN)/setup.tcl tools/grade.mk
SYNTH_SCRIPT := tools/synth_grade.tcl
SYNTHESIZE := synthesize_grade
else
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE := synthesize
endif
STAGE_ENV = FLOW_BLOCK_DIR=$(FLOW_BLOCK_DIR) FLOW_RESULTS=$(BUILD) FLOW_SDC=$(SDC_FUNC)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts grt route final eco picture base-final base-check run-base-check eco-sources signoff-level eco-registers eco-cone-proof gds-xor eco-cases eco-cases-check eco-changes ci ci-flow equivalence early signoff cell-classes \
  constraints-check ci-grade ci-eco ci-eco2 ci-eco4 signoff-bench \
  cell-causes views clock-figures model-check signoff-function ci-parts clean FORCE

all: final picture

# Content stamp of a stage's inputs: $(call stamp,NAME,FILES)
define stamp
$(BUILD)/stamps/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# A stage writes its DEF beside its database
$(BUILD)/%.def: $(BUILD)/%.odb ;

# Synthesis
SYNTH_NETLIST := $(BUILD)/1_synth.v
$(eval $(call stamp,synth,$(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SCRIPT) $(BLOCK_SETUP) $(SDC_FILES)))
$(SYNTH_NETLIST): $(BUILD)/stamps/synth.hash
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	$(call $(SYNTHESIZE),$(BUILD)/synth,$(RTL_FILES)) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	cp $(BUILD)/synth/$(DESIGN).v $@
	cat $(BUILD)/synth/synth_report.txt
synth: $(SYNTH_NETLIST)

# Floorplan: outline, macros, pins, taps and power grid
$(eval $(call stamp,2_1_floorplan,$(SYNTH_NETLIST) flow/lib/floorplan.tcl $(FLOW_LIB) $(BLOCK_SETUP) \
  $(call block_file,floorplan.tcl) $(call block_file,pdn.tcl) $(SDC_FILES)))
$(BUILD)/2_1_floorplan.odb: $(BUILD)/stamps/2_1_floorplan.hash
	@mkdir -p $(BUILD)/logs
	$(STAGE_ENV) FLOW_NETLIST=$(SYNTH_NETLIST) $(call run_stage,flow/lib/floorplan.tcl) > $(BUILD)/logs/2_1_floorplan.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/2_1_floorplan.log; exit 1)
floorplan: $(BUILD)/2_1_floorplan.odb

# Scan flops in place of plain flops
$(eval $(call stamp,2_2_scan_swap,$(BUILD)/2_1_floorplan.def flow/lib/scan_swap.tcl $(FLOW_LIB) $(BLOCK_SETUP)))
$(BUILD)/2_2_scan_swap.odb: $(BUILD)/stamps/2_2_scan_swap.hash
	$(STAGE_ENV) $(call run_stage,flow/lib/scan_swap.tcl) > $(BUILD)/logs/2_2_scan_swap.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/2_2_scan_swap.log; exit 1)

# First placement, which orders the scan chains
$(eval $(call stamp,3_1_prestitch,$(BUILD)/2_2_scan_swap.def flow/lib/place.tcl $(FLOW_LIB) $(BLOCK_SETUP) $(SDC_FILES)))
$(BUILD)/3_1_prestitch.odb: $(BUILD)/stamps/3_1_prestitch.hash
	$(STAGE_ENV) FLOW_PLACE_PASS=first $(call run_stage,flow/lib/place.tcl) > $(BUILD)/logs/3_1_prestitch.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/3_1_prestitch.log; exit 1)

# Scan chains by location
$(eval $(call stamp,3_2_stitch,$(BUILD)/3_1_prestitch.def flow/lib/scan_stitch.tcl $(FLOW_LIB) $(BLOCK_SETUP)))
$(BUILD)/3_2_stitch.odb: $(BUILD)/stamps/3_2_stitch.hash
	$(STAGE_ENV) $(call run_stage,flow/lib/scan_stitch.tcl) > $(BUILD)/logs/3_2_stitch.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/3_2_stitch.log; exit 1)

# Timing-driven placement, port buffers, design repair and legal places
$(eval $(call stamp,3_place,$(BUILD)/3_2_stitch.def flow/lib/place.tcl $(FLOW_LIB) $(BLOCK_SETUP) $(SDC_FILES)))
$(BUILD)/3_place.odb: $(BUILD)/stamps/3_place.hash
	$(STAGE_ENV) FLOW_PLACE_PASS=final $(call run_stage,flow/lib/place.tcl) > $(BUILD)/logs/3_place.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/3_place.log; exit 1)
	head -1 $(BUILD)/reports/3_place.timing.txt
place: $(BUILD)/3_place.odb

# Clock tree, with the memory clock pins on the register tree
$(eval $(call stamp,4_1_cts,$(BUILD)/3_place.def flow/lib/cts.tcl flow/lib/scan_order.tcl $(call block_file,clock.tcl) $(FLOW_LIB) $(BLOCK_SETUP) $(SDC_FILES)))
$(BUILD)/4_1_cts.odb: $(BUILD)/stamps/4_1_cts.hash
	$(STAGE_ENV) FLOW_CTS_PASS=tree $(call run_stage,flow/lib/cts.tcl) > $(BUILD)/logs/4_1_cts.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/4_1_cts.log; exit 1)

# Setup and hold repair behind the tree
$(eval $(call stamp,4_cts,$(BUILD)/4_1_cts.def flow/lib/cts.tcl $(call block_file,clock.tcl) $(FLOW_LIB) $(BLOCK_SETUP) $(SDC_FILES)))
$(BUILD)/4_cts.odb: $(BUILD)/stamps/4_cts.hash
	$(STAGE_ENV) FLOW_CTS_PASS=repair $(call run_stage,flow/lib/cts.tcl) > $(BUILD)/logs/4_cts.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/4_cts.log; exit 1)
	head -1 $(BUILD)/reports/4_cts.timing.txt
cts: $(BUILD)/4_cts.odb

# Global route, with repair on its wires
$(eval $(call stamp,5_1_grt,$(BUILD)/4_cts.def flow/lib/grt.tcl $(call block_file,clock.tcl) $(call block_file,route.tcl) $(FLOW_LIB) $(BLOCK_SETUP) $(SDC_FILES)))
$(BUILD)/5_1_grt.odb: $(BUILD)/stamps/5_1_grt.hash
	$(STAGE_ENV) $(call run_stage,flow/lib/grt.tcl) > $(BUILD)/logs/5_1_grt.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/5_1_grt.log; exit 1)
	head -1 $(BUILD)/reports/5_1_grt.timing.txt
grt: $(BUILD)/5_1_grt.odb

# Detailed route
$(eval $(call stamp,5_route,$(BUILD)/5_1_grt.def flow/lib/route.tcl flow/lib/vt_recovery.tcl $(call block_file,clock.tcl) $(call block_file,route.tcl) $(FLOW_LIB) $(BLOCK_SETUP) $(SDC_FILES)))
$(BUILD)/5_route.odb: $(BUILD)/stamps/5_route.hash
	$(STAGE_ENV) $(call run_stage,flow/lib/route.tcl) > $(BUILD)/logs/5_route.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/5_route.log; exit 1)
route: $(BUILD)/5_route.odb

# Fill and the final views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
merge_gds = klayout -zz -r flow/lib/gds_merge.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(BUILD)/6_final.def \
  -rd lefs="$(wildcard $(PLATFORM_DIR)/lef/asap7_tech_*.lef) $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
  -rd gds_files="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*.gds)" -rd output=$(BUILD)/6_final.gds -rd top=$(DESIGN) \
  > $(BUILD)/logs/gds.log 2>&1 || (tail -20 $(BUILD)/logs/gds.log; exit 1)
# (the same stream of another DEF: $(call stream_gds,DEF,GDS,LOG))
stream_gds = klayout -zz -r flow/lib/gds_merge.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(1) \
  -rd lefs="$(wildcard $(PLATFORM_DIR)/lef/asap7_tech_*.lef) $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
  -rd gds_files="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*.gds)" -rd output=$(2) -rd top=$(DESIGN) \
  > $(3) 2>&1 || (tail -20 $(3); exit 1)
# XOR of every GDS layer: $(call gds_xor,FIRST,SECOND,REPORT,ALLOWED LAYERS)
gds_xor = klayout -zz -r scripts/gds_xor.py -rd first=$(1) -rd second=$(2) -rd top=$(DESIGN) -rd threads=4 \
  -rd report=$(3) $(if $(4),-rd allowed="$(4)") > $(3).log 2>&1; status=$$?; tail -1 $(3).log; exit $$status
ifeq ($(ECO),)
$(eval $(call stamp,6_final,$(BUILD)/5_route.def flow/lib/finish.tcl flow/lib/gds_merge.py $(call block_file,route.tcl) $(FLOW_LIB) $(BLOCK_SETUP) $(SDC_FILES)))
$(BUILD)/6_final.odb: $(BUILD)/stamps/6_final.hash
	$(STAGE_ENV) $(call run_stage,flow/lib/finish.tcl) > $(BUILD)/logs/6_final.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/6_final.log; exit 1)
	$(merge_gds)
else ifeq ($(ECO_KIND_$(ECO)),metal)
# A metal-only ECO level's final database is ECO 1's released one with spare cells rewired, in three stages.
# The edits find the nets they reuse by function (scripts/eco_nets.py), give each cell of the patch a spare and
# connect it, with each pin that leaves a net taking its stub. The branch route then lays the new connections in a
# session of its own from the edit DEF, with every other wire held, and the splice adds them to the nets' wires.
# ECO 1's routed database must first equal its release's.
ECO_FOUND := $(BUILD)/eco/found.tcl
# (the spares that the start database leaves idle, which the search leaves out: every spare on ECO 1's database,
# and on a metal-only ECO's the spares it left, but for the group ties that also hold its used spares' free inputs)
ECO_IDLE_SPARES = $(if $(filter metal,$(ECO_KIND_$(ECO_PARENT_$(ECO)))),$$(grep -v '_tie$$' $(BASE_BUILD)/eco/spares_left.txt),'spare_*')
# (an ECO without flow/ECO/nets.txt reuses no net by function)
ECO_FUNCTIONS := $(wildcard flow/$(ECO)/nets.txt)
$(eval $(call stamp,eco_found,$(BASE_BUILD)/6_final.v $(ECO_FUNCTIONS) scripts/eco_nets.py scripts/eco_registers.py))
$(ECO_FOUND): $(BUILD)/stamps/eco_found.hash | base-check
	@mkdir -p $(@D)
	$(if $(ECO_FUNCTIONS),python3 scripts/eco_nets.py --netlist $(BASE_BUILD)/6_final.v --liberty $(SLOW_LIBS) \
	  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib) --functions $(ECO_FUNCTIONS) --ignore $(ECO_IDLE_SPARES) --out $@,\
	  echo "# $(ECO) reuses no net by function" > $@)
# (the ECO's edits, then a grade's own part of them in its block folder, where there is one)
ECO_EDIT_FILES := flow/$(ECO)/edits.tcl $(wildcard $(FLOW_BLOCK_DIR)/$(ECO)_edits.tcl)
$(eval $(call stamp,6_1_edit,$(BASE_BUILD)/6_final.def $(ECO_FOUND) flow/lib/eco_metal.tcl flow/lib/eco_spare.tcl flow/lib/eco_edit.tcl \
  flow/lib/eco_wiring.tcl $(ECO_EDIT_FILES) tools/eco_hooks.tcl $(FLOW_LIB) $(BLOCK_SETUP)))
$(BUILD)/6_1_edit.odb: $(BUILD)/stamps/6_1_edit.hash | base-check
	@mkdir -p $(BUILD)/logs $(BUILD)/eco
	$(STAGE_ENV) FLOW_BASE=$(BASE_BUILD) ECO_FOUND=$(ECO_FOUND) ECO_EDITS="$(ECO_EDIT_FILES)" \
	  $(call run_eco_stage,flow/lib/eco_metal.tcl) > $(BUILD)/logs/6_1_edit.log 2>&1 || (tail -20 $(BUILD)/logs/6_1_edit.log; exit 1)
	grep '^eco: ' $(BUILD)/logs/6_1_edit.log
$(BUILD)/6_1_edit.def $(BUILD)/eco/changes.txt: $(BUILD)/6_1_edit.odb ;
ECO_BRANCHES := $(BUILD)/eco/branches.txt
$(eval $(call stamp,6_2_branch,$(BUILD)/6_1_edit.def $(BUILD)/eco/changes.txt flow/lib/eco_branch.tcl flow/lib/eco_wiring.tcl \
  $(FLOW_LIB) $(BLOCK_SETUP)))
$(ECO_BRANCHES): $(BUILD)/stamps/6_2_branch.hash
	$(STAGE_ENV) ECO_EDIT_DEF=$(BUILD)/6_1_edit.def ECO_CHANGES=$(BUILD)/eco/changes.txt ECO_BRANCHES=$@ \
	  $(call run_eco_stage,flow/lib/eco_branch.tcl) > $(BUILD)/logs/6_2_branch.log 2>&1 || (tail -20 $(BUILD)/logs/6_2_branch.log; exit 1)
	grep '^eco_branch: ' $(BUILD)/logs/6_2_branch.log | tail -3
$(eval $(call stamp,6_final,$(BUILD)/6_1_edit.def $(ECO_BRANCHES) flow/lib/eco_splice.tcl flow/lib/eco_wiring.tcl flow/lib/gds_merge.py \
  $(call block_file,route.tcl) $(FLOW_LIB) $(BLOCK_SETUP) $(SDC_FILES)))
$(BUILD)/6_final.odb: $(BUILD)/stamps/6_final.hash
	$(STAGE_ENV) ECO_BRANCHES=$(ECO_BRANCHES) $(call run_eco_stage,flow/lib/eco_splice.tcl) > $(BUILD)/logs/6_final.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/6_final.log; exit 1)
	$(merge_gds)
else
# An ECO level's final database is its grade's released one after the ECO stage: the new registers' cones
# from the patched netlist, the edits of eco/../flow/ECO/edits.tcl, spare cells, an incremental route, a repair
# that moves no start cell, and fill. The grade's routed database must first equal its release's.
ECO_CONES := $(BUILD)/eco/cones.tcl
ECO_KEEP_eco1 := u_regs.u_revision.*
$(eval $(call stamp,eco_cones,$(SYNTH_NETLIST) $(BASE_BUILD)/1_synth.v scripts/eco_cones.py))
$(ECO_CONES): $(BUILD)/stamps/eco_cones.hash
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --patched $(SYNTH_NETLIST) --frozen $(BASE_BUILD)/1_synth.v \
	  $(foreach pattern,$(ECO_KEEP_$(ECO)),--keep '$(pattern)') --prefix $(ECO)_ --out $@
$(eval $(call stamp,6_final,$(BASE_BUILD)/6_final.def $(ECO_CONES) flow/lib/eco_stage.tcl flow/lib/eco_edit.tcl \
  flow/$(ECO)/edits.tcl flow/lib/gds_merge.py tools/eco_hooks.tcl tools/eco.mk $(call block_file,clock.tcl) $(call block_file,route.tcl) $(FLOW_LIB) \
  $(BLOCK_SETUP) $(SDC_FILES)))
$(BUILD)/6_final.odb: $(BUILD)/stamps/6_final.hash | base-check
	@mkdir -p $(BUILD)/logs
	$(STAGE_ENV) FLOW_BASE=$(BASE_BUILD) ECO_CONES=$(ECO_CONES) ECO_EDITS=flow/$(ECO)/edits.tcl \
	  $(call run_eco_stage,flow/lib/eco_stage.tcl) > $(BUILD)/logs/6_final.log 2>&1 || (tail -20 $(BUILD)/logs/6_final.log; exit 1)
	$(merge_gds)
endif
ifneq ($(ECO),)
# Cells that the ECO added, removed and resized, by class, against the routed database it starts from
eco-changes: cell-classes
	@$(MAKE) --no-print-directory ECO=$(ECO_PARENT_$(ECO)) cell-classes > /dev/null
	@python3 scripts/eco_changes.py --start $(BASE_BUILD)/reports/6_final.cell_instances.tsv --result $(CELL_INSTANCES) \
	  --report $(BUILD)/reports/6_final.eco_changes.txt

# Registers whose next state the ECO changes, by random simulation of the frozen and patched netlists
ECO_REGISTERS := build/eco_registers/$(LEVEL).txt
$(eval $(call stamp,eco_registers,$(SYNTH_NETLIST) $(BASE_BUILD)/1_synth.v scripts/eco_registers.py scripts/eco_cones.py))
$(ECO_REGISTERS): $(BUILD)/stamps/eco_registers.hash
	@mkdir -p $(@D)
	python3 scripts/eco_registers.py --frozen $(BASE_BUILD)/1_synth.v --patched $(SYNTH_NETLIST) \
	  --liberty $(SLOW_LIBS) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib) --out $@
eco-registers: $(ECO_REGISTERS)

# Masks of a metal-only ECO: the layers of its GDS that differ from the GDS of the database it starts from, which
# may only be the listed ones. The start's GDS carries its write time, so it is held to its DEF by a second stream
# of that DEF, whose XOR must be empty on every layer.
ECO_MASKS_eco2 := V1 M2 V2 M3 V3 M4
ECO_MASKS_eco4 := V1 M2 V2 M3 V3 M4
gds-xor: $(BUILD)/6_final.gds
	@mkdir -p $(BUILD)/reports $(BUILD)/base
	@$(call stream_gds,$(BASE_BUILD)/6_final.def,$(BUILD)/base/6_final.gds,$(BUILD)/base/gds.log)
	@$(call gds_xor,$(BASE_BUILD)/6_final.gds,$(BUILD)/base/6_final.gds,$(BUILD)/reports/base.gds_xor.txt)
	@grep -q '^gds_xor: PASS .* 0 differ: none' $(BUILD)/reports/base.gds_xor.txt \
	  || (echo "gds-xor: FAIL (1 layouts) $(BASE_BUILD)/6_final.gds differs from a stream of its DEF"; exit 1)
	@$(call gds_xor,$(BASE_BUILD)/6_final.gds,$(BUILD)/6_final.gds,$(BUILD)/reports/6_final.gds_xor.txt,$(ECO_MASKS_$(ECO)))

# Equivalence of the registers that a metal-only ECO adds or changes (those of make eco-registers), proved cone by
# cone against the synthesized patched RTL, with the other registers as cut points
ECO_PROVED_eco2 := u_regs.irq_status[3] u_regs.irq_enable[3] u_regs.irq u_regs.ahb_hrdata[0] u_regs.ahb_hrdata[1] u_regs.ahb_hrdata[3]
# (ECO 4: the synchronizer's two stages behind the first and the three handshake registers)
ECO_PROVED_eco4 := u_rst_core_sync.seen_n u_rst_core_sync.rst_sync_n u_ingress.sample_ready u_comb.u_queue.out_valid \
  u_report.rpt_valid
eco-cone-proof: $(BUILD)/6_final.v $(SYNTH_NETLIST)
	python3 scripts/eco_cone_proof.py --reference $(SYNTH_NETLIST) --netlist $(BUILD)/6_final.v --map $(BUILD)/eco/registers.txt \
	  --liberty $(SLOW_LIBS) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib) --work $(BUILD)/cone_proof \
	  $(foreach register,$(ECO_PROVED_$(ECO)),'$(register)')
$(BASE_BUILD)/1_synth.v $(BASE_BUILD)/6_final.def $(BASE_BUILD)/6_final.v: base-final ;
base-final:
	$(MAKE) --no-print-directory ECO=$(ECO_PARENT_$(ECO)) final
endif

# The grade's routed database, synthesis netlist and stage stamps against its release's, and for ECO 2 also
# ECO 1's routed database, before an ECO starts from them: make run-base-check RELEASES=FILE RELEASE_DIR=DIR
# checks the lines of FILE under DIR
RELEASES ?= eco/releases.sha256
base-check: $(if $(ECO),base-final,final)
	@for dir in $(sort $(GRADE_BUILD) $(BASE_BUILD)); do $(MAKE) --no-print-directory run-base-check RELEASE_DIR=$$dir || exit 1; done
run-base-check:
	@grep ' $(RELEASE_DIR)/' $(RELEASES) > $(RELEASE_DIR).release.sha256 || true
	@test -s $(RELEASE_DIR).release.sha256 || (echo "base-check: FAIL (cannot run) no release lines for $(RELEASE_DIR)"; exit 1)
	@sha256sum --check --strict --quiet $(RELEASE_DIR).release.sha256 \
	  && echo "base-check: PASS $(RELEASE_DIR) equals its release in $$(wc -l < $(RELEASE_DIR).release.sha256) files" \
	  || (echo "base-check: FAIL (1 levels) $(RELEASE_DIR) differs from its release"; exit 1)
final: $(BUILD)/6_final.odb

# ECO round on the routed database: the block's edits, repair and an incremental route
$(eval $(call stamp,7_eco,$(BUILD)/6_final.def flow/lib/eco.tcl $(call block_file,eco.tcl) $(call block_file,route.tcl) $(FLOW_LIB) $(BLOCK_SETUP) $(SDC_FILES)))
$(BUILD)/7_eco.odb: $(BUILD)/stamps/7_eco.hash
	$(STAGE_ENV) $(call run_stage,flow/lib/eco.tcl) > $(BUILD)/logs/7_eco.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/7_eco.log; exit 1)
	head -1 $(BUILD)/reports/7_eco.timing.txt
eco: $(BUILD)/7_eco.odb

# Picture of the routed layout
# (an ECO level's picture marks the cells of its patch and its spare cells)
PICTURE_PATCH_eco1 := eco1_* u_regs.u_revision.* u_regs.shadow?168?* u_regs.snapshot?168?* u_regs.u_cfg_rx.cfg?168?*
# (ECO 2's patch is the spare cells it used, which its edit stage lists)
PICTURE_PATCH_eco2 = $(shell cat $(BUILD)/eco/spares_used.txt)
PICTURE_SPARES_eco1 := spare_*
PICTURE_SPARES_eco2 = $(shell cat $(BUILD)/eco/spares_left.txt)
PICTURE_PATCH_eco4 = $(PICTURE_PATCH_eco2)
PICTURE_SPARES_eco4 = $(PICTURE_SPARES_eco2)
$(eval $(call stamp,picture,$(BUILD)/6_final.def flow/lib/picture.py))
$(BUILD)/layout.png: $(BUILD)/stamps/picture.hash
	klayout -zz -r flow/lib/picture.py -rd def_file=$(BUILD)/6_final.def -rd output=$@ \
	  $(if $(ECO),-rd patch="$(PICTURE_PATCH_$(ECO))" -rd spares="$(PICTURE_SPARES_$(ECO))") \
	  -rd lefs="$(wildcard $(PLATFORM_DIR)/lef/asap7_tech_*.lef) $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	  > $(BUILD)/logs/picture.log 2>&1 || (tail -20 $(BUILD)/logs/picture.log; exit 1)
picture: $(BUILD)/layout.png

# Checks of continuous integration: the flow through placement stops on an unconstrained endpoint, a
# name that matches nothing, an illegal macro or an unconnected supply; then the placed netlist is
# proved equal to the RTL, and the placed layout's constraints and taps go to sign-off's early run.
ci-flow: place equivalence early

# Equivalence of the placed netlist and the RTL
REFERENCE := $(BUILD)/reference/$(DESIGN).v
$(eval $(call stamp,reference,$(DESIGN_JSON) $(RTL_FILES) tools/tools.mk))
$(REFERENCE): $(BUILD)/stamps/reference.hash
	rm -rf $(@D) && mkdir -p $(@D)
	$(call reference,$@,$(RTL_FILES)) > $(@D)/reference.log 2>&1 || (tail -20 $(@D)/reference.log; exit 1)
# (an ECO level's routed netlist, which no flow through placement gives)
EQUIVALENCE_NETLIST := $(if $(ECO),$(BUILD)/6_final.v,$(BUILD)/3_place.v)
$(BUILD)/6_final.v: $(BUILD)/6_final.odb ;
$(BUILD)/3_place.v: $(BUILD)/3_place.odb ;
# (whose cells come from its grade's synthesis, with whose hints it is proved)
EQUIVALENCE_HINTS := $(if $(ECO),$(GRADE_BUILD),$(BUILD))/synth/hints
equivalence: $(REFERENCE) $(EQUIVALENCE_NETLIST)
	$(call prove,$(BUILD)/equivalence,$(REFERENCE),$(EQUIVALENCE_NETLIST),$(EQUIVALENCE_HINTS),$(SLOW_LIBS) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib))

# Each speed grade's constraints against what the 1.0 GHz grade's give at its period
GRADE_PERIODS := sedge_rad_1g1:900
constraints-check:
	@for grade in $(GRADE_PERIODS); do \
	  python3 scripts/grade_constraints.py --level $${grade%:*} --period $${grade#*:} --check || exit 1; \
	done

early: $(BUILD)/3_place.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/3_place.def

# Model self-checks
model-check:
	python3 -m pytest -q -p no:cacheprovider tests/model

# Sign-off of the sources alone: lock, design, bench, coverage and mutants
signoff-function:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants --out build/signoff/function$(LEVEL_SUFFIX)

# Sign-off of the bench alone, at the level's clock
signoff-bench:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench --out build/signoff/bench$(LEVEL_SUFFIX)

# Continuous integration, the README's test command. Its parts run side by side: the checks of the sources
# beside the flow through placement and the checks that follow it, for the 1.0 GHz grade and for grade 1G1
# (its constraints against the 1.0 GHz grade's, its bench at 900 ps and its flow through placement), and for
# functional ECO 1 and metal-only ECOs 2 and 4 the patched sources' lock, design, bench, coverage and mutants with
# the four-state check, and their bench at 900 ps. The ECO levels' layouts start from routed databases, so their flow
# is make signoff's.
CI_JOBS ?= 4
ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) ci-parts
ci-parts: model-check signoff-function ci-flow check-placed check-fourstate check-selftest ci-grade ci-eco ci-eco2 ci-eco4
ci-grade:
	$(MAKE) --no-print-directory GRADE=1g1 constraints-check signoff-bench ci-flow check-placed
ci-eco:
	$(MAKE) --no-print-directory ECO=eco1 eco-sources eco-cases-check signoff-function check-fourstate
	$(MAKE) --no-print-directory GRADE=1g1 ECO=eco1 signoff-bench
ci-eco2:
	$(MAKE) --no-print-directory ECO=eco2 eco-sources eco-cases-check signoff-function check-fourstate
	$(MAKE) --no-print-directory GRADE=1g1 ECO=eco2 signoff-bench
ci-eco4:
	$(MAKE) --no-print-directory ECO=eco4 eco-sources eco-cases-check signoff-function check-fourstate check-power-up
	$(MAKE) --no-print-directory GRADE=1g1 ECO=eco4 signoff-bench

# Placed cells of the routed database by class and unit, checked against the stage logs' own counts
CELL_CLASSES := $(BUILD)/reports/6_final.cell_classes.txt
# (an ECO level's cells come from its grade's stages and its own)
STAGE_LOGS := $(foreach stage,2_1_floorplan 2_2_scan_swap 3_1_prestitch 3_2_stitch 3_place 4_1_cts 4_cts 5_1_grt \
  5_route 6_final,$(GRADE_BUILD)/logs/$(stage).log) $(foreach eco,$(ECO_CHAIN),build/$(BASE_LEVEL)_$(eco)/logs/6_final.log)
CELL_INSTANCES := $(BUILD)/reports/6_final.cell_instances.tsv
cell-classes: $(BUILD)/6_final.def
	@mkdir -p $(BUILD)/reports
	@$(CHECK_ENV) CHECK_DEF=$(BUILD)/6_final.def CHECK_LOGS="$(STAGE_LOGS)" CHECK_REPORT=$(CELL_CLASSES) CHECK_INSTANCES=$(CELL_INSTANCES) \
	  openroad -exit -no_splash scripts/cell_classes.tcl > $(BUILD)/logs/cell_classes.log 2>&1; status=$$?; \
	  grep -v '^\[' $(BUILD)/logs/cell_classes.log; exit $$status

# Repair cells of the routed block by cause, and standard-cell power by group, from the classes of the cell count
# and the fast-corner parasitics and the power of each instance that sign-off wrote (after make signoff)
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
CAUSES_THREADS ?= 4
cell-causes: cell-classes
	@CAUSES_DEF=$(BUILD)/6_final.def CAUSES_SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef CAUSES_CLASSES=$(CELL_INSTANCES) \
	  CAUSES_REPORT=$(BUILD)/reports/6_final.repair_causes.txt CAUSES_THREADS=$(CAUSES_THREADS) \
	  openroad -exit -no_splash scripts/repair_causes.tcl > $(BUILD)/logs/repair_causes.log 2>&1; status=$$?; \
	  grep -v -E '^(\[(INFO|WARNING) |read |wrote |generated-by)' $(BUILD)/logs/repair_causes.log; test $$status -eq 0
	@python3 scripts/power_groups.py --power $(SIGNOFF_OUT)/power/instances.tsv --classes $(CELL_INSTANCES) \
	  --report $(BUILD)/reports/6_final.power_groups.txt

# Whole sign-off of the routed block, with the own checks of the routed database and netlist and its
# cells by class (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
SIGNOFF_FLAGS ?=
# make signoff also signs off the grade's ECO levels after it. SIGNOFF_BASE=skip leaves out the grade's own
# sign-off when its routed database, netlist and stage stamps equal its release's (base-check), which was
# signed off with them.
ECOS := eco1 eco2 eco4
SIGNOFF_BASE ?= run
signoff: $(if $(ECO),signoff-level,$(if $(filter skip,$(SIGNOFF_BASE)),base-check,signoff-level))
	@$(if $(ECO),true,for eco in $(ECOS); do $(MAKE) --no-print-directory ECO=$$eco signoff-level || exit 1; done)
# (a metal-only ECO's layout needs neither its sources nor their synthesis, which its checks and sign-off read)
signoff-level: $(if $(ECO),eco-sources $(SYNTH_NETLIST)) final check-routed check-fourstate \
  $(if $(filter eco4,$(ECO)),check-power-up) cell-classes \
  $(if $(filter metal,$(ECO_KIND_$(ECO))),$(if $(ECO_PROVED_$(ECO)),eco-cone-proof) gds-xor)
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS)

# Hand-off views: the merged GDS, LEF abstract, SPEF, netlist and scan chains from one session, the Liberty
# view of each corner and the constraints of each mode at each corner from sessions of their own
VIEWS := $(BUILD)/views
VIEW_THREADS ?= 8
VIEW_MODES := func shift
VIEW_SDC_SCRIPT := $(if $(GRADE),$(FLOW_BLOCK_DIR)/views_sdc.tcl,flow/lib/views.tcl)
VIEW_ENV = $(STAGE_ENV) FLOW_VIEWS=$(VIEWS) FLOW_THREADS=$(VIEW_THREADS) FLOW_VIEW_LIBRARY=$(LEVEL) \
  FLOW_VIEW_HOOK=tools/view_hooks.tcl FLOW_VIEW_MODEL=$(wildcard constraints/$(LEVEL)_model.sdc)
views: final
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.gds $(VIEWS)/$(DESIGN).gds
	$(VIEW_ENV) FLOW_VIEW_PART=layout $(call run_stage,flow/lib/views.tcl) > $(BUILD)/logs/views_layout.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/views_layout.log; exit 1)
	for corner in slow fast; do \
	  log=$(BUILD)/logs/views_model_$$corner.log; \
	  $(VIEW_ENV) FLOW_VIEW_PART=model FLOW_VIEW_CORNER=$$corner $(call run_stage,flow/lib/views.tcl) > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  for mode in $(VIEW_MODES); do \
	    log=$(BUILD)/logs/views_$${mode}_$$corner.log; \
	    $(VIEW_ENV) FLOW_VIEW_PART=sdc FLOW_VIEW_CORNER=$$corner FLOW_VIEW_MODE=$$mode \
	      $(call run_stage,$(VIEW_SDC_SCRIPT)) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  done; \
	done
	ls -l $(VIEWS)

# Clock insertion delay and skew of the routed block at each corner, on the parasitics that sign-off
# extracted (make signoff leaves both). Each corner is timed in a session of its own, since a session
# with both loaded mixes their latencies.
CLOCK_PARASITICS ?= build/signoff/$(LEVEL)/parasitics
CLOCK_FIGURES := $(BUILD)/clocks
clock-figures:
	@mkdir -p $(CLOCK_FIGURES)
	@rm -f $(CLOCK_FIGURES)/*.txt
	@for corner in slow:SS fast:FF; do \
	  name=$${corner%:*}; \
	  $(CHECK_ENV) CLOCK_DEF=$(ROUTED_DEF) CLOCK_CORNER=$$name CLOCK_SPEF=$(CLOCK_PARASITICS)/$${corner#*:}.spef \
	    CLOCK_SDC=$(SDC_FUNC) CLOCK_REPORT=$(CLOCK_FIGURES)/$$name.txt \
	    $(LAYOUT_CHECK) -threads 3 scripts/clock_figures.tcl > $(CLOCK_FIGURES)/$$name.log 2>&1; status=$$?; \
	  closing=$$(grep '^clock_figures: ' $(CLOCK_FIGURES)/$$name.log | tail -1); \
	  echo "$${closing:-clock_figures: FAIL (cannot run) no closing line, exit $$status}"; \
	  test $$status -eq 0 || exit 1; \
	done
	@{ cat $(CLOCK_FIGURES)/slow.txt; echo; cat $(CLOCK_FIGURES)/fast.txt; } > $(CLOCK_FIGURES)/clock_figures.txt

clean:
	rm -rf $(BUILD)
