# Project checks of the targets that sign-off does not measure, and their self-test on bad inputs

DESIGN ?= sedge_rad
BUILD ?= build/$(DESIGN)
MACROS ?= fakeram_256x128 fakeregfile_128x64
CHECKS ?= build/checks
CHECK_TARGETS ?= scripts/targets.tcl
FLOW_BLOCK_DIR ?= flow/$(DESIGN)
# The layout checks read the level's flow settings and targets
CHECK_ENV = FLOW_SETUP=$(FLOW_BLOCK_DIR)/setup.tcl CHECK_TARGETS=$(CHECK_TARGETS)
CHECK_SIM := poppy
CHECK_SIM_OPTIONS := --seed 1 --threads 2 --build-threads 2
LAYOUT_CHECK := openroad -exit -no_splash
CHECKS_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Layouts and netlists that the checks read
PLACED_DEF ?= $(BUILD)/3_place.def
ROUTED_DEF ?= $(BUILD)/6_final.def
ROUTED_NETLIST ?= $(BUILD)/6_final.v
PLACED_NETLIST ?= $(BUILD)/3_place.v
PLACED_LOGS ?= $(BUILD)/logs/2_1_floorplan.log $(BUILD)/logs/3_place.log

CHECK_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECK_CELL_LEFS := $(foreach vt,R L SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_MACRO_LEFS := $(foreach macro,$(MACROS),$(CHECK_LEF_DIR)/$(macro).lef)
CHECK_LIBS ?= $(SLOW_LIBS)
CHECK_MACRO_MODELS := $(foreach macro,$(MACROS),rtl/macros/$(macro).v)
CHECK_GATE_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: checks check-placed check-routed check-fourstate check-scan-shift check-latency check-selftest run-layout \
  run-reset run-shift run-latency views-check run-power-up check-power-up

checks: check-placed check-fourstate

# One layout check: make run-layout RUN_CHECK=NAME RUN_DEF=FILE [RUN_CHAINS=FILE]
run-layout:
	@$(CHECK_ENV) CHECK_DEF=$(RUN_DEF) CHECK_CHAINS=$(RUN_CHAINS) $(LAYOUT_CHECK) scripts/check_$(RUN_CHECK).tcl \
	  > $(CHECKS)/$(RUN_CHECK).log 2>&1; status=$$?; grep -v '^\[' $(CHECKS)/$(RUN_CHECK).log; exit $$status

# Placed layout: floorplan, scan chains, combiner fanout and SLVT share
check-placed: $(PLACED_DEF)
	@mkdir -p $(CHECKS)/placed
	@status=0; for check in floorplan scan fanout vt; do \
	  $(CHECKS_MAKE) run-layout RUN_CHECK=$$check RUN_DEF=$(PLACED_DEF) \
	    RUN_CHAINS=$(CHECKS)/placed/chains.txt CHECKS=$(CHECKS)/placed || status=1; \
	done; exit $$status

# Routed database: combiner fanout and SLVT share, then the shift through every chain and the combiner latency
# on its netlist
check-routed: $(ROUTED_DEF)
	@mkdir -p $(CHECKS)/routed
	@status=0; for check in fanout vt; do \
	  $(CHECKS_MAKE) run-layout RUN_CHECK=$$check RUN_DEF=$(ROUTED_DEF) CHECKS=$(CHECKS)/routed \
	    || status=1; \
	done; $(CHECKS_MAKE) check-scan-shift || status=1; $(CHECKS_MAKE) check-latency || status=1; exit $$status

# Zero-delay cell models for netlist simulation
$(CHECKS)/cells.v: scripts/cell_models.py $(CHECK_LIBS)
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --out $@ $(foreach lef,$(CHECK_CELL_LEFS),--lef $(lef)) $(CHECK_LIBS)

# Shift through every chain: make run-shift RUN_DIR=DIR RUN_DEF=FILE RUN_NETLIST=FILE
# The chain list comes from the chain trace of the layout, written even where a chain misses a target.
run-shift: $(CHECKS)/cells.v
	@mkdir -p $(RUN_DIR)
	@rm -f $(RUN_DIR)/chains.txt
	@$(CHECK_ENV) CHECK_DEF=$(RUN_DEF) CHECK_CHAINS=$(RUN_DIR)/chains.txt $(LAYOUT_CHECK) scripts/check_scan.tcl \
	  > $(RUN_DIR)/trace.log 2>&1 || true
	@test -s $(RUN_DIR)/chains.txt || (tail -1 $(RUN_DIR)/trace.log; echo "scan_shift: FAIL (cannot run) no chain list"; exit 1)
	@printf '%s\n' $(CHECKS)/cells.v $(CHECK_MACRO_MODELS) $(RUN_NETLIST) tools/fourstate/scan_tb.sv > $(RUN_DIR)/files.f
	@$(CHECK_SIM) sim -f $(RUN_DIR)/files.f --top scan_tb $(CHECK_SIM_OPTIONS) +chains=$(RUN_DIR)/chains.txt \
	  > $(RUN_DIR)/sim.log 2>&1; status=$$?; grep -v '^PASS  chain' $(RUN_DIR)/sim.log | tail -5; \
	  test $$status -eq 0 && tail -1 $(RUN_DIR)/sim.log | grep -q 'scan_shift: PASS'

check-scan-shift: $(ROUTED_DEF) $(ROUTED_NETLIST)
	@$(CHECKS_MAKE) run-shift RUN_DIR=$(CHECKS)/scan_shift RUN_DEF=$(ROUTED_DEF) RUN_NETLIST=$(ROUTED_NETLIST)

# Combiner latency, grid memory reads against symbols at the port: make run-latency RUN_DIR=DIR RUN_NETLIST=FILE
# A simulator that hangs or dies leaves no closing line of its own, so one is written here.
LATENCY_CASE := basic
LATENCY_SECONDS := 600

run-latency: $(CHECKS)/cells.v
	@mkdir -p $(RUN_DIR)
	@test -s "$(RUN_NETLIST)" || (echo "combiner_latency: FAIL (cannot run) no netlist $(RUN_NETLIST)"; exit 1)
	@printf '%s\n' $(CHECKS)/cells.v $(CHECK_MACRO_MODELS) $(RUN_NETLIST) tb/combiner_latency_tb.sv > $(RUN_DIR)/files.f
	@timeout --kill-after=30 $(LATENCY_SECONDS) $(CHECK_SIM) sim -f $(RUN_DIR)/files.f -nospecify \
	  --top combiner_latency_tb $(CHECK_SIM_OPTIONS) +case=$(LATENCY_CASE) > $(RUN_DIR)/sim.log 2>&1; status=$$?; \
	  grep '^ERROR \|^case ' $(RUN_DIR)/sim.log; \
	  closing=$$(grep '^combiner_latency: ' $(RUN_DIR)/sim.log | tail -1); \
	  if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	    closing="combiner_latency: FAIL (cannot run) time-out after $(LATENCY_SECONDS) s"; \
	  elif [ -z "$$closing" ]; then \
	    tail -3 $(RUN_DIR)/sim.log; closing="combiner_latency: FAIL (cannot run) no closing line, exit $$status"; \
	  elif [ $$status -ne 0 ] && echo "$$closing" | grep -q ': PASS'; then \
	    closing="combiner_latency: FAIL (cannot run) exit $$status after the closing line"; \
	  fi; \
	  echo "$$closing"; test $$status -eq 0 && echo "$$closing" | grep -q '^combiner_latency: PASS'

check-latency:
	@$(CHECKS_MAKE) run-latency RUN_DIR=$(CHECKS)/latency RUN_NETLIST=$(ROUTED_NETLIST)

# Four-state reset simulation: make run-reset RUN_DIR=DIR RUN_FILES="FILES" [RUN_OPTIONS=...]
run-reset:
	@mkdir -p $(RUN_DIR)
	@printf '%s\n' $(RUN_FILES) tools/fourstate/reset_tb.sv > $(RUN_DIR)/files.f
	@$(CHECK_SIM) sim -f $(RUN_DIR)/files.f $(RUN_OPTIONS) -nospecify --top reset_tb $(CHECK_SIM_OPTIONS) \
	  > $(RUN_DIR)/sim.log 2>&1; status=$$?; grep '^PASS\|^FAIL\|^ERROR' $(RUN_DIR)/sim.log | head -20; \
	  tail -1 $(RUN_DIR)/sim.log; test $$status -eq 0 && tail -1 $(RUN_DIR)/sim.log | grep -q 'fourstate_reset: PASS'

check-fourstate:
	@test -n "$(RTL_FILES)" || (echo "fourstate_reset: FAIL (cannot run) no RTL files"; exit 1)
	@$(CHECKS_MAKE) run-reset RUN_DIR=$(CHECKS)/fourstate \
	  RUN_FILES="$(RTL_FILES) $(CHECK_MACRO_MODELS) $(CHECK_GATE_MODEL)"

# Handshake outputs at power-up, from random start states: make run-power-up RUN_DIR=DIR RUN_FILES="FILES"
# Each row of the batch is one seed at one LANES value and core period. The simulator runs the block in two states
# and draws every flop's start value from the row's --seed, which the bench also gets as +seed for its closing line.
# The units' assertions are left out (--two-state-no-assert): until the logic's reset has acted they judge a state
# that no reset has made, and they are run from reset by the bench and the four-state check.
POWER_UP_BENCH = $(ECO_SOURCES)/tb/srad_power_up_tb.sv
POWER_UP_LANES := 2 4
POWER_UP_PERIODS := 1.0 0.9
POWER_UP_SEEDS := 256
POWER_UP_JOBS := 4
POWER_UP_SECONDS := 150
POWER_UP_ROW_SECONDS := 60
POWER_UP_OPTIONS := -nospecify --top srad_power_up_tb --threads 1 --build-threads 1 --two-state=random \
  --two-state-module sedge_rad --two-state-no-assert

run-power-up:
	@rm -rf $(RUN_DIR) && mkdir -p $(RUN_DIR)
	@printf '%s\n' $(RUN_FILES) > $(RUN_DIR)/files.f
	@seed=0; for lanes in $(POWER_UP_LANES); do for period in $(POWER_UP_PERIODS); do \
	  for row in $$(seq $(POWER_UP_SEEDS)); do \
	    seed=$$((seed + 1)); echo "-G LANES=$$lanes --seed $$seed +seed=$$seed +period_ns=$$period"; \
	  done; \
	done; done > $(RUN_DIR)/rows.txt
	@missing=$$(for file in $(RUN_FILES); do test -s $$file || echo $$file; done | head -1); \
	if [ -n "$$missing" ]; then echo "power_up: FAIL (cannot run) no file $$missing"; exit 1; fi; \
	timeout --kill-after=30 $(POWER_UP_SECONDS) $(CHECK_SIM) batch --plain -f $(RUN_DIR)/files.f $(POWER_UP_OPTIONS) \
	  --lanes $(RUN_DIR)/rows.txt --out $(RUN_DIR)/batch -j $(POWER_UP_JOBS) --timeout $(POWER_UP_ROW_SECONDS) \
	  > $(RUN_DIR)/batch.log 2>&1; status=$$?; \
	rows=$$(wc -l < $(RUN_DIR)/rows.txt); passed=0; failed=0; broken=0; first_failure=""; first_broken=""; \
	: > $(RUN_DIR)/failures.txt; \
	for row in $$(seq 0 $$((rows - 1))); do \
	  output=$(RUN_DIR)/batch/rows/$$row; \
	  closing=$$(grep -h '^power_up: ' $$output/stdout 2>/dev/null | tail -1); \
	  record=$$(grep "^$$row " $(RUN_DIR)/batch/records.txt 2>/dev/null | cut -d' ' -f2-); \
	  name="row $$((row + 1)) ($$(sed -n $$((row + 1))p $(RUN_DIR)/rows.txt))"; \
	  case "$$closing" in \
	    "power_up: FAIL ("[0-9]*) \
	      failed=$$((failed + 1)); echo "$$closing" >> $(RUN_DIR)/failures.txt; \
	      [ -n "$$first_failure" ] || first_failure=$$closing;; \
	    "power_up: PASS "*) \
	      if [ "$$record" = "V EXIT status=0" ]; then passed=$$((passed + 1)); continue; fi; \
	      broken=$$((broken + 1)); \
	      [ -n "$$first_broken" ] || first_broken="$$name: $$record after its closing line";; \
	    *) \
	      broken=$$((broken + 1)); \
	      last=$$(cat $$output/stdout $$output/stderr 2>/dev/null | grep -v '^ ' | tail -1); \
	      [ -n "$$first_broken" ] || \
	        first_broken="$$name: no closing line, $${record:-no record}$${last:+, $$last}";; \
	  esac; \
	done; \
	if [ $$failed -gt 0 ]; then \
	  sed 's/^power_up: FAIL ([0-9]* failures) first //; s/, seed .*//' $(RUN_DIR)/failures.txt \
	    | sort | uniq -c | sort -rn | head -5; \
	fi; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	  echo "power_up: FAIL (cannot run) time-out after $(POWER_UP_SECONDS) s, $$passed of $$rows rows passed"; exit 1; \
	elif [ $$broken -gt 0 ]; then \
	  tail -3 $(RUN_DIR)/batch.log; \
	  echo "power_up: FAIL (cannot run) $$broken of $$rows rows gave no verdict, first $$first_broken"; exit 1; \
	elif [ $$failed -gt 0 ]; then \
	  echo "power_up: FAIL ($$failed of $$rows seeds) $$(echo "$$first_failure" \
	    | sed 's/^power_up: FAIL (\([0-9]*\) failures) \(.*\)/\2, \1 failures in that run/')"; exit 1; \
	fi; \
	echo "power_up: PASS $$passed of $$rows seeds, $(POWER_UP_SEEDS) at each of LANES $(POWER_UP_LANES)" \
	  "and $(POWER_UP_PERIODS) ns" | sed 's/\([0-9]\) \([0-9]\)/\1, \2/g'

# Power-up check on the level's sources, then on a copy whose combiner clock gate opens with the logic's reset, as
# before the fix, which must fail
POWER_UP_SELFTEST = $(CHECKS)/power_up_selftest
POWER_UP_COPY = $(foreach file,$(RTL_FILES),$(POWER_UP_SELFTEST)/rtl/$(notdir $(file)))
POWER_UP_MODELS = $(CHECK_MACRO_MODELS) $(CHECK_GATE_MODEL) $(POWER_UP_BENCH)

check-power-up:
	@test -n "$(RTL_FILES)" || (echo "power_up: FAIL (cannot run) no RTL files"; exit 1)
	@mkdir -p $(CHECKS)
	@$(CHECKS_MAKE) run-power-up RUN_DIR=$(CHECKS)/power_up RUN_FILES="$(RTL_FILES) $(POWER_UP_MODELS)" \
	  > $(CHECKS)/power_up.log 2>&1; sources=$$?; grep -v '^make' $(CHECKS)/power_up.log; \
	rm -rf $(POWER_UP_SELFTEST) && mkdir -p $(POWER_UP_SELFTEST)/rtl; \
	cp $(RTL_FILES) $(POWER_UP_SELFTEST)/rtl/ 2>/dev/null; \
	sed -i 's/comb_clock_request | ~rst_core_early_n/comb_clock_request | ~rst_core_sync_n/' \
	  $(POWER_UP_SELFTEST)/rtl/sedge_rad.sv 2>/dev/null; \
	if grep -q 'comb_clock_request | ~rst_core_sync_n' $(POWER_UP_SELFTEST)/rtl/sedge_rad.sv 2>/dev/null; then \
	  $(CHECKS_MAKE) run-power-up RUN_DIR=$(POWER_UP_SELFTEST)/run RUN_FILES="$(POWER_UP_COPY) $(POWER_UP_MODELS)" \
	    > $(POWER_UP_SELFTEST)/run.log 2>&1; copy=$$?; \
	  grep '^ *[0-9]* ' $(POWER_UP_SELFTEST)/run.log; \
	  copy_closing=$$(grep '^power_up: ' $(POWER_UP_SELFTEST)/run.log | tail -1); \
	else \
	  copy=0; copy_closing="no combiner gate enable to change in the copy"; \
	fi; \
	echo "power_up self-test, combiner gate on the logic's reset: $$copy_closing"; \
	sources_closing=$$(grep '^power_up: ' $(CHECKS)/power_up.log | tail -1); \
	case "$$sources:$$sources_closing" in \
	  "0:power_up: PASS "*) ;; \
	  *"power_up: FAIL ("[0-9]*) \
	     echo "check-power-up: FAIL on the sources, $${sources_closing#power_up: FAIL }"; exit 1;; \
	  *) reason=$${sources_closing#power_up: FAIL (cannot run) }; \
	     echo "check-power-up: FAIL (cannot run) on the sources, $${reason:-no closing line}"; exit 1;; \
	esac; \
	expected='^power_up: FAIL ([0-9]* of [0-9]* seeds) first sym_valid high at edge 2'; \
	if [ $$copy -eq 0 ] || ! echo "$$copy_closing" | grep -q "$$expected"; then \
	  echo "check-power-up: FAIL, the copy with the combiner gate on the logic's reset does not fail at sym_valid"; \
	  exit 1; \
	fi; \
	echo "check-power-up: PASS, the sources pass and the copy with the combiner gate on the logic's reset fails"

# Hand-off views read back, after make views: the GDS, the abstract on a scratch design, the scan chain
# description on the netlist, each mode's constraints at each corner, and each Liberty view against flat
# timing of the netlist and SPEF with the constraints that the view was made from
VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK := $(CHECKS)/views
VIEWS_CHECK := scripts/check_views.tcl
TIMING_CHECK := sta -no_splash -exit
GDS_CHECK := klayout -zz -r scripts/check_views_gds.py
CHECK_THREADS ?= 4
VIEWS_CORNERS := slow fast
VIEWS_MODES := func shift

views-check:
	@rm -rf $(VIEWS_WORK) && mkdir -p $(VIEWS_WORK)
	@status=0; \
	part() { \
	  log=$(VIEWS_WORK)/$$1.log; shift; \
	  env $(CHECK_ENV) CHECK_THREADS=$(CHECK_THREADS) CHECK_WORK=$(VIEWS_WORK) "$$@" > $$log 2>&1 || status=1; \
	  grep -v -E '^(\[(INFO|WARNING) |Warning [0-9]+:|read |wrote )' $$log; \
	}; \
	part files CHECK_VIEWS_PART=files CHECK_VIEWS=$(VIEWS_DIR) $(LAYOUT_CHECK) $(VIEWS_CHECK); \
	part gds $(GDS_CHECK) -rd gds=$(VIEWS_DIR)/$(DESIGN).gds -rd lef=$(VIEWS_DIR)/$(DESIGN).lef -rd design=$(DESIGN) \
	  -rd macros="$(MACROS)"; \
	part abstract CHECK_VIEWS_PART=abstract CHECK_LEF=$(VIEWS_DIR)/$(DESIGN).lef CHECK_NETLIST=$(VIEWS_DIR)/$(DESIGN).v \
	  $(LAYOUT_CHECK) $(VIEWS_CHECK); \
	part chains CHECK_VIEWS_PART=chains CHECK_CHAINS=$(VIEWS_DIR)/$(DESIGN)_scan_chains.txt \
	  CHECK_NETLIST=$(VIEWS_DIR)/$(DESIGN).v $(LAYOUT_CHECK) $(VIEWS_CHECK); \
	for corner in $(VIEWS_CORNERS); do \
	  for mode in $(VIEWS_MODES); do \
	    part constraints_$${mode}_$$corner CHECK_VIEWS_PART=constraints CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      CHECK_SDC=$(VIEWS_DIR)/$(DESIGN)_$${mode}_$$corner.sdc CHECK_NETLIST=$(VIEWS_DIR)/$(DESIGN).v \
	      CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN).spef $(TIMING_CHECK) $(VIEWS_CHECK); \
	  done; \
	  part flat_$$corner CHECK_VIEWS_PART=flat CHECK_CORNER=$$corner CHECK_SDC=$(VIEWS_DIR)/model/$(DESIGN)_$$corner.sdc \
	    CHECK_NETLIST=$(VIEWS_DIR)/$(DESIGN).v CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN).spef \
	    CHECK_ARCS=$(VIEWS_WORK)/arcs_$$corner.txt $(TIMING_CHECK) $(VIEWS_CHECK); \
	  part model_$$corner CHECK_VIEWS_PART=model CHECK_CORNER=$$corner CHECK_LIBERTY=$(VIEWS_DIR)/$(DESIGN)_$$corner.lib \
	    CHECK_LIBRARY=$(LEVEL)_$$corner CHECK_SDC=$(VIEWS_DIR)/model/$(DESIGN)_$$corner.sdc \
	    CHECK_NETLIST=$(VIEWS_DIR)/$(DESIGN).v CHECK_ARCS=$(VIEWS_WORK)/arcs_$$corner.txt $(TIMING_CHECK) $(VIEWS_CHECK); \
	done; \
	passed=$$(cat $(VIEWS_WORK)/*.log | grep -c '^views_[a-z_]*: PASS'); \
	failed=$$(cat $(VIEWS_WORK)/*.log | grep -c '^views_[a-z_]*: FAIL'); \
	echo "views-check: $$passed parts passed, $$failed failed"; \
	test $$status -eq 0 && test $$failed -eq 0

# Self-test: every check passes on a stand-in layout and fails, for the expected reason, on each bad copy
SELFTEST := $(CHECKS)/selftest
STANDIN := python3 tests/cases/checks/make_layout.py --targets scripts/targets.tcl \
  $(foreach lef,$(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS),--lef $(lef))
BAD := python3 tests/cases/checks/make_bad.py

# Reference of the block with two new x beside it, for the equivalence x account
X_CASE := tests/cases/checks/x_new_sources.sv
x_case_reference = $(SYNTH_TOOL) ref --top x_new_sources $(foreach lib,$(REFERENCE_LIBS),--lib $(lib)) \
  $(foreach macro,$(MACROS),--blackbox $(macro)) --findings $(1).findings -o $(1) $(RTL_FILES) $(X_CASE)

# case, check, item named in the check's closing line
SELFTEST_CASES := \
  aspect,floorplan,outline utilization,floorplan,utilization orientation,floorplan,macros \
  bank_order,floorplan,grid_row not_flush,floorplan,grid_row keepout,floorplan,keepout \
  pin_side,floorplan,pin_sides pin_layer,floorplan,pin_layers supply_layer,floorplan,supply_pins \
  long_chain,scan,chain_0 mixed_clocks,scan,chain_0 unchained,scan,coverage scan_enable,scan,scan_enable \
  fanout,fanout,combiner_fanout slvt,vt,slvt_share truncated,scan,reading

# Some cases read the placed layout and netlist, so the self-test waits for placement
check-selftest: $(CHECKS)/cells.v $(PLACED_DEF)
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@$(STANDIN) --def $(SELFTEST)/standin.def
	@$(STANDIN) --def $(SELFTEST)/small.def --verilog $(SELFTEST)/small.v --abstract $(SELFTEST)/small.lef \
	  --chains $(SELFTEST)/small_chains.txt --flops-per-chain 9 --no-filler
	@$(STANDIN) --def $(SELFTEST)/flat.def --flops-per-chain 9 --no-filler --flat-names
	@STANDIN_DEF=$(SELFTEST)/flat.def STANDIN_SPEF=$(SELFTEST)/flat.spef $(LAYOUT_CHECK) \
	  tests/cases/checks/standin_parasitics.tcl > $(SELFTEST)/flat_spef.log 2>&1 || (tail -3 $(SELFTEST)/flat_spef.log; exit 1)
	@passed=0; failed=0; \
	expect() { \
	  want=$$1; name=$$2; pattern=$$3; shift 3; \
	  "$$@" > $(SELFTEST)/$$name.log 2>&1; status=$$?; \
	  reason=$$(grep '^[a-z_]*: \(PASS\|FAIL\)' $(SELFTEST)/$$name.log | tail -1); \
	  [ -n "$$reason" ] || reason=$$(tail -1 $(SELFTEST)/$$name.log); \
	  if { [ $$want = pass ] && [ $$status -eq 0 ]; } || { [ $$want = fail ] && [ $$status -ne 0 ]; }; then \
	    if echo "$$reason" | grep -q -- "$$pattern"; then \
	      passed=$$((passed + 1)); echo "selftest $$name: $$reason"; return; \
	    fi; \
	  fi; \
	  failed=$$((failed + 1)); echo "selftest $$name: WRONG (exit $$status): $$reason"; \
	}; \
	for check in floorplan scan fanout vt; do \
	  expect pass good_$$check ": PASS" env CHECK_DEF=$(SELFTEST)/standin.def $(LAYOUT_CHECK) scripts/check_$$check.tcl; \
	done; \
	for entry in $(SELFTEST_CASES); do \
	  case=$$(echo $$entry | cut -d, -f1); check=$$(echo $$entry | cut -d, -f2); item=$$(echo $$entry | cut -d, -f3); \
	  $(BAD) $$case $(SELFTEST)/standin.def $(SELFTEST)/$$case.def; \
	  expect fail $$case "FAIL ([^)]*) $$item" env CHECK_DEF=$(SELFTEST)/$$case.def $(LAYOUT_CHECK) scripts/check_$$check.tcl; \
	done; \
	expect fail missing_def "FAIL (cannot run) cannot read" \
	  env CHECK_DEF=$(SELFTEST)/missing.def $(LAYOUT_CHECK) scripts/check_vt.tcl; \
	expect pass reset_good "fourstate_reset: PASS" $(CHECKS_MAKE) run-reset \
	  RUN_DIR=$(SELFTEST)/reset_good RUN_FILES=tests/cases/checks/reset_stub.sv; \
	expect fail reset_unreset_irq "FAIL (1 outputs) irq unknown" $(CHECKS_MAKE) run-reset \
	  RUN_DIR=$(SELFTEST)/reset_bad RUN_FILES=tests/cases/checks/reset_stub.sv RUN_OPTIONS=+define+UNRESET_IRQ; \
	expect pass shift_good "scan_shift: PASS" $(CHECKS_MAKE) run-shift \
	  RUN_DIR=$(SELFTEST)/shift_good RUN_DEF=$(SELFTEST)/small.def RUN_NETLIST=$(SELFTEST)/small.v; \
	$(BAD) scan_enable_low $(SELFTEST)/small.v $(SELFTEST)/small_bad.v; \
	expect fail shift_scan_enable_low "FAIL (1 chains) chain 3:" $(CHECKS_MAKE) run-shift \
	  RUN_DIR=$(SELFTEST)/shift_bad RUN_DEF=$(SELFTEST)/small.def RUN_NETLIST=$(SELFTEST)/small_bad.v; \
	expect pass latency_good "combiner_latency: PASS" $(CHECKS_MAKE) run-latency \
	  RUN_DIR=$(SELFTEST)/latency_good RUN_NETLIST=$(PLACED_NETLIST); \
	python3 tests/cases/checks/delay_symbols.py $(PLACED_NETLIST) $(SELFTEST)/late_symbols.v; \
	expect fail latency_late_symbols "FAIL ([0-9]* failures) symbol 0, .* 16 cycles apart, expected 15" \
	  $(CHECKS_MAKE) run-latency RUN_DIR=$(SELFTEST)/latency_late RUN_NETLIST=$(SELFTEST)/late_symbols.v; \
	expect fail latency_missing_netlist "FAIL (cannot run) no netlist" $(CHECKS_MAKE) run-latency \
	  RUN_DIR=$(SELFTEST)/latency_missing RUN_NETLIST=$(SELFTEST)/missing.v; \
	expect pass classes_good "cell_classes: PASS" env CHECK_DEF=$(PLACED_DEF) CHECK_LOGS="$(PLACED_LOGS)" \
	  CHECK_REPORT=$(SELFTEST)/classes_good.txt CHECK_INSTANCES=$(SELFTEST)/classes_good.tsv \
	  $(LAYOUT_CHECK) scripts/cell_classes.tcl; \
	python3 tests/cases/checks/make_power_table.py $(SELFTEST)/classes_good.tsv $(SELFTEST)/power_good.tsv; \
	python3 tests/cases/checks/make_power_table.py --drop $(SELFTEST)/classes_good.tsv $(SELFTEST)/power_short.tsv; \
	power() { python3 scripts/power_groups.py --power $(SELFTEST)/$$1.tsv --classes $(SELFTEST)/classes_good.tsv \
	  --report $(SELFTEST)/$$1_groups.txt; }; \
	expect pass power_groups_good "power_groups: PASS" power power_good; \
	expect fail power_groups_short "FAIL (cannot run) 1 classed cells have no power figure" power power_short; \
	expect fail causes_bad_header "FAIL (cannot run) .*unexpected header" env CAUSES_DEF=$(SELFTEST)/flat.def \
	  CAUSES_SPEF=$(SELFTEST)/flat.spef CAUSES_CLASSES=tests/cases/checks/classes_bad_header.tsv \
	  CAUSES_REPORT=$(SELFTEST)/causes_bad.txt $(LAYOUT_CHECK) scripts/repair_causes.tcl; \
	$(BAD) unnamed_cell $(PLACED_DEF) $(SELFTEST)/unnamed_cell.def; \
	expect fail classes_unnamed_cell "FAIL ([^)]*) classes: 1 cells in no class, first spare_buffer_0" \
	  env CHECK_DEF=$(SELFTEST)/unnamed_cell.def CHECK_LOGS="$(PLACED_LOGS)" CHECK_REPORT=$(SELFTEST)/classes_bad.txt \
	  $(LAYOUT_CHECK) scripts/cell_classes.tcl; \
	expect fail classes_missing_log "FAIL (cannot run) cannot read" env CHECK_DEF=$(PLACED_DEF) \
	  CHECK_LOGS=$(SELFTEST)/missing.log CHECK_REPORT=$(SELFTEST)/classes_missing.txt \
	  $(LAYOUT_CHECK) scripts/cell_classes.tcl; \
	clocks() { env CLOCK_DEF=$(SELFTEST)/$$1.def CLOCK_SPEF=$(SELFTEST)/$$2.spef CLOCK_CORNER=$$3 CLOCK_SDC=$(SDC_FUNC) \
	  CLOCK_REPORT=$(SELFTEST)/clocks_$$1.txt $(LAYOUT_CHECK) scripts/clock_figures.tcl; }; \
	expect pass clocks_good "clock_figures: done, slow corner" clocks flat flat slow; \
	$(BAD) unclocked_fabric $(SELFTEST)/flat.def $(SELFTEST)/unclocked.def; \
	expect fail clocks_unclocked_fabric "FAIL (1 clocks) fabric_clk (clk_fabric) has no register sinks" \
	  clocks unclocked flat fast; \
	$(BAD) bare_clock_net $(SELFTEST)/flat.spef $(SELFTEST)/bare.spef; \
	expect fail clocks_bare_clock_net "FAIL (cannot run) no parasitics .* first clk_u_comb" clocks flat bare fast; \
	expect fail clocks_missing_parasitics "FAIL (cannot run) cannot read" clocks flat missing slow; \
	mkdir -p $(SELFTEST)/x_sources; \
	$(call reference,$(SELFTEST)/x_sources/$(DESIGN).v,$(RTL_FILES)) > $(SELFTEST)/x_sources/reference.log 2>&1; \
	expect pass x_sources_good "x_sources: PASS" tools/prove.sh --sources-only $(SELFTEST)/x_sources/$(DESIGN).v; \
	$(call x_case_reference,$(SELFTEST)/x_sources/x_new_sources.v) > $(SELFTEST)/x_sources/x_new_sources.log 2>&1; \
	expect fail x_sources_new "FAIL (3 unaccounted) $(X_CASE):47 read past the end; $(X_CASE):50 written x" \
	  tools/prove.sh --sources-only $(SELFTEST)/x_sources/x_new_sources.v; \
	expect fail x_sources_missing "FAIL (cannot run) no findings" \
	  tools/prove.sh --sources-only $(SELFTEST)/x_sources/missing.v; \
	abstract() { env CHECK_VIEWS_PART=abstract CHECK_LEF=$$1 CHECK_NETLIST=$(SELFTEST)/small.v \
	  CHECK_WORK=$(SELFTEST)/views $(LAYOUT_CHECK) $(VIEWS_CHECK); }; \
	expect pass views_abstract_good "views_abstract: PASS" abstract $(SELFTEST)/small.lef; \
	for entry in abstract_pin_side,pin_sides abstract_pin_layer,pin_layers; do \
	  case=$$(echo $$entry | cut -d, -f1); item=$$(echo $$entry | cut -d, -f2); \
	  $(BAD) $$case $(SELFTEST)/small.lef $(SELFTEST)/$$case.lef; \
	  expect fail views_$$case "FAIL ([^)]*) $$item" abstract $(SELFTEST)/$$case.lef; \
	done; \
	expect fail views_missing_lef "FAIL (cannot run) cannot read" abstract $(SELFTEST)/missing.lef; \
	expect pass abstracts_same "compare_abstracts: PASS" \
	  python3 scripts/compare_abstracts.py $(SELFTEST)/small.lef $(SELFTEST)/small.lef; \
	expect fail abstracts_pin_moved "FAIL (1 differences) pin " \
	  python3 scripts/compare_abstracts.py $(SELFTEST)/small.lef $(SELFTEST)/abstract_pin_side.lef; \
	chains() { env CHECK_VIEWS_PART=chains CHECK_CHAINS=$$1 CHECK_NETLIST=$(SELFTEST)/small.v \
	  $(LAYOUT_CHECK) $(VIEWS_CHECK); }; \
	expect pass views_chains_good "views_chains: PASS" chains $(SELFTEST)/small_chains.txt; \
	$(BAD) chains_swapped $(SELFTEST)/small_chains.txt $(SELFTEST)/chains_swapped.txt; \
	expect fail views_chains_swapped "FAIL ([^)]*) chain_5" chains $(SELFTEST)/chains_swapped.txt; \
	model() { env CHECK_VIEWS_PART=model CHECK_CORNER=slow CHECK_LIBERTY=$$1 CHECK_LIBRARY=$${2-sedge_rad_standin} \
	  CHECK_SDC=tests/cases/checks/views_block.sdc \
	  CHECK_NETLIST=tests/cases/checks/views_block.v CHECK_ARCS=tests/cases/checks/views_block_arcs.txt \
	  CHECK_WORK=$(SELFTEST)/views $(TIMING_CHECK) $(VIEWS_CHECK); }; \
	expect pass views_model_good "views_model_slow: PASS" model tests/cases/checks/views_block.lib; \
	$(BAD) liberty_short_setup tests/cases/checks/views_block.lib $(SELFTEST)/short_setup.lib; \
	expect fail views_liberty_short_setup "FAIL ([^)]*) tolerance: 1 arcs" model $(SELFTEST)/short_setup.lib; \
	expect fail views_liberty_other_level "FAIL ([^)]*) library: views_block.lib names its library sedge_rad_standin, not sedge_rad_1g1_slow" \
	  model tests/cases/checks/views_block.lib sedge_rad_1g1_slow; \
	expect fail views_liberty_no_level "FAIL (cannot run) CHECK_LIBRARY is not set" model tests/cases/checks/views_block.lib ""; \
	mkdir -p $(SELFTEST)/grade/constraints; cp constraints/*.sdc $(SELFTEST)/grade/constraints; \
	sed -i 's/-period 900 /-period 1000 /' $(SELFTEST)/grade/constraints/sedge_rad_1g1_func.sdc; \
	expect pass grade_constraints_good "grade_constraints: PASS" \
	  python3 scripts/grade_constraints.py --level sedge_rad_1g1 --period 900 --check; \
	expect fail grade_constraints_stale "grade_constraints: FAIL (1 files)" \
	  python3 scripts/grade_constraints.py --level sedge_rad_1g1 --period 900 --check --root $(SELFTEST)/grade; \
	sed -i '/^create_clock -name core_clk/d' $(SELFTEST)/grade/constraints/sedge_rad_func.sdc; \
	expect fail grade_constraints_no_clock "grade_constraints: FAIL (cannot run) .*matched 0 times" \
	  python3 scripts/grade_constraints.py --level sedge_rad_1g1 --period 900 --check --root $(SELFTEST)/grade; \
	echo "check-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
