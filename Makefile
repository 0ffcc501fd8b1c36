# XPIC block build

include tools/tools.mk
.DEFAULT_GOAL := all

# Speed grades
# GRADE selects the sample period, the build folder, the design description and
# the sign-off configuration. The 160 MHz grade is the default, and the 176 MHz
# grade is synthesized and laid out apart at 5.68 ns. The functional constraints
# read the period from XPIC_SAMPLE_PERIOD, which every recipe gets.
GRADE ?= 160
grade_period.160 := 6.25
grade_period.176 := 5.68
SAMPLE_PERIOD := $(grade_period.$(GRADE))
ifeq ($(SAMPLE_PERIOD),)
$(error GRADE is 160 or 176, not $(GRADE))
endif
export XPIC_SAMPLE_PERIOD := $(SAMPLE_PERIOD)
# The 176 MHz grade is synthesized for 5.45 ns, 4% under its period. With the
# memory test's compare on the weight register, its channel products ended the
# ECO stage 0.10 to 0.48 ns short when synthesized for 5.68 ns. The grade has no
# power goal, so the faster and larger logic costs nothing that is held to a limit.
synth_period.160 := 6.25
synth_period.176 := 5.45
SYNTH_PERIOD := $(synth_period.$(GRADE))
ifeq ($(GRADE),160)
BUILD := build/xpic
CONFIG := signoff/xpic.toml
DESIGN := design.json
else
BUILD := build/xpic_$(GRADE)
CONFIG := signoff/xpic_$(GRADE).toml
DESIGN := designs/xpic_$(GRADE).json
endif
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
VIEWS_DIR := $(BUILD)/views
BENCH_DIR := $(BUILD)/bench
STAMPS := $(BUILD)/stamps

# Sources from the design description
design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); print(*$1)')
RTL := $(call design,d["files"])
BENCH_TOP := $(call design,[d["bench"]["top"]])
BENCH_FILES := $(call design,d["bench"]["files"])
PERIOD := $(call design,[d["clocks"][0]["period_ns"]])
CONSTRAINTS := $(wildcard constraints/*.sdc)

# Kit models for simulation
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Layout scripts
# Each stage runs its scripts in flow/, one layout session a script, and they
# all read flow/settings.tcl. The scripts find the netlist, the constraints and
# the layout folder in the variables below, and write their databases there.
STAGES := floorplan place cts route eco finish
FLOW_SETTINGS := flow/settings.tcl $(LAYOUT_HOOKS)
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_replace.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/slices.tcl flow/place.tcl
CTS_SCRIPTS := flow/cts.tcl
ROUTE_SCRIPTS := flow/route.tcl
ECO_SCRIPTS := flow/eco.tcl
FINISH_SCRIPTS := flow/finish.tcl
FLOORPLAN_DB := $(LAYOUT_DIR)/3_pdn.odb
PLACE_DB := $(LAYOUT_DIR)/5_place.odb
PLACE_DEF := $(LAYOUT_DIR)/5_place.def
PLACE_NETLIST := $(LAYOUT_DIR)/5_place.v
SCAN_CHAINS := $(LAYOUT_DIR)/5_place.chains
CTS_DB := $(LAYOUT_DIR)/6_cts.odb
ROUTE_DB := $(LAYOUT_DIR)/7_route.odb
ECO_DB := $(LAYOUT_DIR)/8_eco.odb
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_GDS := $(LAYOUT_DIR)/final.gds
export XPIC_BUILD := $(BUILD)
export XPIC_LAYOUT := $(LAYOUT_DIR)
export XPIC_NETLIST := $(SYNTH_DIR)/xpic.v
export XPIC_SDC := $(SYNTH_DIR)/xpic.sdc
layout = $(foreach script,$1,XPIC_SAMPLE_PERIOD=$(SAMPLE_PERIOD) $(LAYOUT) $(script) &&) true

# Stage digests
# A stage runs again only when the contents of its inputs or its command change,
# whatever their dates, or when its output is missing.
# $(call stage,NAME,INPUTS,COMMAND,OUTPUT)
$(shell mkdir -p $(STAMPS))
define stage
	$(file >$(STAMPS)/$1.command,$3)
	@digest=$$(sha256sum $2 $(STAMPS)/$1.command | sha256sum | cut -c1-64); \
	if [ "$$digest" = "$$(cat $(STAMPS)/$1.digest 2>/dev/null)" ] && [ -e $4 ]; then \
	  echo "$1: inputs unchanged"; \
	else \
	  echo "$1: running"; \
	  rm -f $(STAMPS)/$1.digest; \
	  $3 && echo $$digest > $(STAMPS)/$1.digest; \
	fi
endef

.PHONY: all grade-design-check ci-steps picture fill-timing grade-paths port-slack power-breakdown power-trial power-range equiv-final own-checks route-check model-test cases-check rtl-lint bench function synth $(STAGES) views views-compare abstract-trial signoff early equiv \
	xstate xstate-netlist channel-hold clock-gates mbist-faults scan-shift check-floorplan check-slices check-spares tm2-spacing tm2-free notch-windows density-record antenna-deck antenna-deck-run antenna-probe-check antenna-strict antenna-strict-probe-check spare-trial ci clean

all: finish

# Design description of the 176 MHz grade
# designs/xpic_176.json is written from design.json by scripts/grade_design.py,
# with the grade's sample period. The check fails when it is stale.
grade-design-check:
	$(PYTHON) scripts/grade_design.py design.json --period $(grade_period.176) --output designs/xpic_176.json --check

# Reference model
model-test:
	$(PYTHON) model/test_model.py

# Generated testbench vectors
# The generator has no output option, so its output folder is set on import.
CASES_DIR := $(BUILD)/cases
cases-check:
	rm -rf $(CASES_DIR)
	$(PYTHON) -c 'import sys; sys.path.insert(0, "tests"); import gen_cases; gen_cases.CASES = sys.argv[1]; sys.exit(gen_cases.main())' $(CASES_DIR)
	diff -r tests/cases $(CASES_DIR)
	@echo "cases-check: tests/cases equals a fresh generation"

# RTL checks
rtl-lint:
	$(LINT) $(LINT_FLAGS) $(RTL)

# Testbench, one run for each entry of plusargs
# A run passes when it exits cleanly and its last line, the simulator's own
# closing lines aside, is BENCH PASS.
bench:
	$(call stage,bench-build,$(RTL) $(BENCH_FILES) $(KIT_MODELS),$(SIM) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR) $(KIT_MODELS) $(RTL) $(BENCH_FILES),$(BENCH_DIR)/V$(BENCH_TOP))
	@$(PYTHON) -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")' | \
	while read -r arguments; do \
	  echo "bench: $$arguments"; \
	  $(BENCH_DIR)/V$(BENCH_TOP) $$arguments +period_ns=$(PERIOD) > $(BENCH_DIR)/run.log 2>&1; \
	  status=$$?; \
	  cat $(BENCH_DIR)/run.log; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/run.log | tail -n 1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then echo "bench: $$arguments failed"; exit 1; fi; \
	done

# Sign-off checks of the sources and the testbench
FUNCTION_CHECKS := lock,design,bench,mutants
function:
	$(SIGNOFF) run $(CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/ci_function

# Synthesis
# CHANNELS overrides the RTL's channel count for a trial size.
CHANNELS ?=
synth:
	$(call stage,synth,$(RTL) $(CONSTRAINTS) tools/synth.tcl,XPIC_SAMPLE_PERIOD=$(SYNTH_PERIOD) XPIC_CHANNELS=$(CHANNELS) $(SYNTH) $(SYNTH_DIR) $(RTL),$(SYNTH_DIR)/xpic.v)

# Layout stages
floorplan: synth
	$(call stage,floorplan,$(STAMPS)/synth.digest $(FLOORPLAN_SCRIPTS) $(FLOW_SETTINGS),$(call layout,$(FLOORPLAN_SCRIPTS)),$(FLOORPLAN_DB))

place: floorplan
	$(call stage,place,$(STAMPS)/floorplan.digest $(PLACE_SCRIPTS) flow/slice_map.tcl flow/spares.tcl $(FLOW_SETTINGS),$(call layout,$(PLACE_SCRIPTS)),$(PLACE_DEF))

cts: place
	$(call stage,cts,$(STAMPS)/place.digest $(CTS_SCRIPTS) $(FLOW_SETTINGS) $(CONSTRAINTS),$(call layout,$(CTS_SCRIPTS)),$(CTS_DB))

route: cts
	$(call stage,route,$(STAMPS)/cts.digest $(ROUTE_SCRIPTS) $(FLOW_SETTINGS),$(call layout,$(ROUTE_SCRIPTS)),$(ROUTE_DB))

# The ECO stage repairs what routing left in any mode, and passes the routed
# layout on unchanged when every mode meets its margins. It runs a session a
# step, each at one corner: hold repair at the fast corner, setup, slew and
# capacitance at the slow corner with the fill allowance and then on the wires
# as drawn, hold again, then the timing of the result at each corner.
ECO_STEPS := repair_fast_1 repair_slow_2 repair_slow_3 repair_fast_4 judge_slow judge_fast
eco_steps = $(foreach step,$(ECO_STEPS),XPIC_ECO_STEP=$(step) XPIC_SAMPLE_PERIOD=$(SAMPLE_PERIOD) $(LAYOUT) flow/eco.tcl &&) true

eco: route
	$(call stage,eco,$(STAMPS)/route.digest $(ECO_SCRIPTS) $(FLOW_SETTINGS) $(CONSTRAINTS),$(eco_steps),$(ECO_DB))

# Fill runs the kit's own fill procedures on the merged GDS, then a second pass
# of its own where the kit's fixed grid left room, and lists the metal fill. The
# final layout is then extracted once more with the fill, for the timing check
# and the views. Two ECO steps then repair setup against that extraction and
# hold after it, and where they change the layout the stage finishes and fills
# it again. The fill adds capacitance unevenly, up to half again on a net, more
# than the ECO stage's allowance for it.
FILL_ECO_STEPS := fill_slow_5 fill_fast_6
fill_eco_steps = $(foreach step,$(FILL_ECO_STEPS),XPIC_ECO_STEP=$(step) XPIC_SAMPLE_PERIOD=$(SAMPLE_PERIOD) $(LAYOUT) flow/eco.tcl &&) true
finish_pass = $(foreach script,$(FINISH_SCRIPTS) flow/fill_parasitics.tcl,$(if $(filter flow/fill_parasitics.tcl,$(script)),$(FILL) && )XPIC_FINISH_SOURCE=$1 XPIC_SAMPLE_PERIOD=$(SAMPLE_PERIOD) $(LAYOUT) $(script) &&) true
FINISH_INPUTS := $(STAMPS)/eco.digest $(FINISH_SCRIPTS) $(ECO_SCRIPTS) flow/fill.py flow/fill_parasitics.tcl $(FLOW_SETTINGS) $(CONSTRAINTS)

finish: eco
	$(call stage,finish,$(FINISH_INPUTS),$(call finish_pass,8_eco) && $(fill_eco_steps) && \
	  if cmp -s $(LAYOUT_DIR)/9_fill.v $(LAYOUT_DIR)/8_eco.v; then echo "finish: the fill needs no repair"; \
	  else echo "finish: the fill repair changed the layout and the stage runs again on it"; $(call finish_pass,9_fill); fi,$(FINAL_GDS))

FILL = klayout -b -r flow/fill.py -rd input=$(LAYOUT_DIR)/9_merged.gds -rd output=$(FINAL_GDS) -rd work=$(LAYOUT_DIR)

# Timing with the fill counted
# Every mode is timed at both corners, once with the final layout's own
# parasitics and once with those of the fill, a session a corner each, with the
# port budgets of the functional mode. The check fails on any negative slack with
# the fill. FILL_SDC replaces the functional constraints, for a trial of a bad
# input.
FILL_TIMING_DIR := $(BUILD)/fill_timing
FILL_SDC ?=
fill-timing: finish
	@mkdir -p $(FILL_TIMING_DIR)
	@for parasitics in drawn filled; do \
	  rm -f $(FILL_TIMING_DIR)/$$parasitics.txt; \
	  for corner in slow fast; do \
	    XPIC_FILL_TIMING=$(FILL_TIMING_DIR) XPIC_PARASITICS=$$parasitics XPIC_CORNER=$$corner XPIC_FILL_SDC=$(FILL_SDC) \
	      $(LAYOUT) scripts/fill_timing.tcl > $(FILL_TIMING_DIR)/$${parasitics}_$$corner.log 2>&1 || \
	      { echo "fill-timing: FAIL, the $$parasitics session at the $$corner corner stopped (log in $(FILL_TIMING_DIR))"; exit 1; }; \
	    grep '^fill_timing:' $(FILL_TIMING_DIR)/$${parasitics}_$$corner.log; \
	    cat $(FILL_TIMING_DIR)/$${parasitics}_$$corner.txt >> $(FILL_TIMING_DIR)/$$parasitics.txt; \
	  done; \
	done
	$(PYTHON) scripts/fill_timing_table.py $(FILL_TIMING_DIR)/drawn.txt $(FILL_TIMING_DIR)/filled.txt \
	  --hold-margin 0.02 --table $(FILL_TIMING_DIR)/table.rst

# Failing paths at another sample period
# The functional constraints are read with the sample period, the clock's and
# the crossing bounds', set to GRADE_PERIOD, and the final layout is timed at the
# slow corner with its fill. The failing endpoints are then classed by unit and
# path kind, and the period that the layout reaches is printed.
GRADE_PERIOD ?= 5.68
GRADE_DIR := $(BUILD)/grade
grade-paths: finish
	@mkdir -p $(GRADE_DIR)
	XPIC_SAMPLE_PERIOD=$(GRADE_PERIOD) GRADE_PERIOD=$(GRADE_PERIOD) GRADE_SDC=constraints/xpic_func.sdc \
	  GRADE_SPEF=$(LAYOUT_DIR)/final_filled_slow.spef GRADE_OUT=$(GRADE_DIR)/paths.txt \
	  $(LAYOUT) scripts/grade_paths.tcl > $(GRADE_DIR)/paths.log 2>&1 || \
	  { echo "grade-paths: FAIL (log in $(GRADE_DIR))"; exit 1; }
	@grep '^grade_paths' $(GRADE_DIR)/paths.log
	$(PYTHON) scripts/grade_classes.py $(GRADE_DIR)/paths.txt --period $(GRADE_PERIOD)

# Hand-off views
# flow/views.tcl writes one view a session into XPIC_VIEWS, named by XPIC_VIEW:
# the abstract and netlist, the resolved constraints of each mode, the Liberty
# and SPEF of each corner, and the Liberty of the shift mode at each corner, which
# serves capture as well. A corner's Liberty is written with only that corner
# loaded, because a session with several corners writes the slow clock-to-output
# into the fast view.
export XPIC_VIEWS := $(VIEWS_DIR)
VIEWS_INPUTS := $(STAMPS)/finish.digest flow/views.tcl flow/slice_map.tcl $(FLOW_SETTINGS)
MODE_INPUTS := $(VIEWS_INPUTS) constraints/xpic_scan.sdc /opt/signoff/sdc.tcl
views: finish
	$(call stage,views-abstract,$(VIEWS_INPUTS),XPIC_VIEW=abstract $(LAYOUT) flow/views.tcl,$(VIEWS_DIR)/xpic.lef)
	$(call stage,views-func,$(MODE_INPUTS) constraints/xpic_func.sdc,XPIC_VIEW=func $(LAYOUT) flow/views.tcl,$(VIEWS_DIR)/xpic_func.sdc)
	$(call stage,views-shift,$(MODE_INPUTS) constraints/xpic_shift.sdc,XPIC_VIEW=shift $(LAYOUT) flow/views.tcl,$(VIEWS_DIR)/xpic_shift.sdc)
	$(call stage,views-capture,$(MODE_INPUTS) constraints/xpic_capture.sdc,XPIC_VIEW=capture $(LAYOUT) flow/views.tcl,$(VIEWS_DIR)/xpic_capture.sdc)
	$(call stage,views-slow,$(VIEWS_INPUTS) $(STAMPS)/views-func.digest,XPIC_VIEW=slow $(LAYOUT) flow/views.tcl,$(VIEWS_DIR)/xpic_slow.lib)
	$(call stage,views-fast,$(VIEWS_INPUTS) $(STAMPS)/views-func.digest,XPIC_VIEW=fast $(LAYOUT) flow/views.tcl,$(VIEWS_DIR)/xpic_fast.lib)
	$(call stage,views-shift-slow,$(VIEWS_INPUTS) $(STAMPS)/views-shift.digest,XPIC_VIEW=shift_slow $(LAYOUT) flow/views.tcl,$(VIEWS_DIR)/xpic_shift_slow.lib)
	$(call stage,views-shift-fast,$(VIEWS_INPUTS) $(STAMPS)/views-shift.digest,XPIC_VIEW=shift_fast $(LAYOUT) flow/views.tcl,$(VIEWS_DIR)/xpic_shift_fast.lib)
	cp $(FINAL_GDS) $(VIEWS_DIR)/xpic.gds
	@ls -l $(VIEWS_DIR)

# Test modes against each other
# Each test mode's model is written with its own case analysis, scan_en and
# test_mode held, into MODES_DIR. Capture needs a view of its own only where its
# arcs differ from those of shift. The shift view, which times both controls,
# must hold every arc of the shift mode's own model and be nowhere more optimistic.
MODES_DIR := $(BUILD)/views_modes
views-compare: views
	@mkdir -p $(MODES_DIR); \
	status=0; \
	for corner in slow fast; do \
	  for mode in shift capture; do \
	    echo "views-compare: $$mode model at the $$corner corner, controls held"; \
	    XPIC_VIEW=$${mode}_$$corner XPIC_CONTROLS=held XPIC_MODEL_DIR=$(MODES_DIR) \
	      $(LAYOUT) flow/views.tcl > $(MODES_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep '^views:' $(MODES_DIR)/$${mode}_$$corner.log; \
	  done; \
	  echo "views-compare: capture against shift, $$corner corner"; \
	  $(PYTHON) scripts/compare_liberty.py $(MODES_DIR)/xpic_shift_$$corner.lib $(MODES_DIR)/xpic_capture_$$corner.lib || status=1; \
	  echo "views-compare: shift view against the shift mode, $$corner corner"; \
	  $(PYTHON) scripts/compare_liberty.py --bound $(MODES_DIR)/xpic_shift_$$corner.lib $(VIEWS_DIR)/xpic_shift_$$corner.lib || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "views-compare: FAIL (logs in $(MODES_DIR))"; exit 1; fi; \
	echo "views-compare: PASS"

# Abstract trial
# The abstract and the Liberty views are read as the chip reads them. The first
# script places the block in a die of its own, probes the notch and routes to
# every pin. The second feeds the block's supply stripes only where the chip's
# TopMetal2 straps cross them, every TRIAL_STRAP_PITCH um. The third compares
# every port arc of the view that serves a mode with the final layout's timing in
# that mode, a session a corner and mode, and reads the test modes' constraints
# back as they are handed over, in a session of their own. TRIAL_LEF or TRIAL_LIB
# replaces a view, and TRIAL_CORNERS and TRIAL_MODES the corners and modes, for a
# trial of a bad input.
TRIAL_DIR := $(BUILD)/abstract_trial
TRIAL_CORNERS ?= slow fast
TRIAL_MODES ?= func shift capture
TRIAL_STRAP_PITCH ?= 200
TRIAL_LEF ?=
TRIAL_LIB ?=
abstract-trial: views
	@mkdir -p $(TRIAL_DIR); \
	status=0; \
	echo "abstract-trial: outline, placement and route"; \
	XPIC_TRIAL=$(TRIAL_DIR) TRIAL_LEF=$(TRIAL_LEF) $(LAYOUT) scripts/abstract_trial.tcl > $(TRIAL_DIR)/outline.log 2>&1 || status=1; \
	grep -E '^(abstract_trial|ABSTRACT)' $(TRIAL_DIR)/outline.log; \
	echo "abstract-trial: supply fed at the chip's straps"; \
	XPIC_TRIAL=$(TRIAL_DIR) TRIAL_STRAP_PITCH=$(TRIAL_STRAP_PITCH) $(LAYOUT) scripts/abstract_supply.tcl > $(TRIAL_DIR)/supply.log 2>&1 || status=1; \
	grep -E '^(abstract_supply|ABSTRACT)' $(TRIAL_DIR)/supply.log; \
	for corner in $(TRIAL_CORNERS); do \
	  for mode in $(TRIAL_MODES); do \
	    echo "abstract-trial: $$corner corner, $$mode mode"; \
	    XPIC_TRIAL=$(TRIAL_DIR) XPIC_CORNER=$$corner XPIC_MODE=$$mode TRIAL_LIB=$(TRIAL_LIB) \
	      $(LAYOUT) scripts/abstract_timing.tcl > $(TRIAL_DIR)/timing_$${corner}_$$mode.log 2>&1 || status=1; \
	    grep -E '^(abstract_timing|ABSTRACT)' $(TRIAL_DIR)/timing_$${corner}_$$mode.log; \
	    if [ $$mode != func ]; then \
	      XPIC_TRIAL=$(TRIAL_DIR) XPIC_CORNER=$$corner XPIC_MODE=$$mode XPIC_READ_BACK=1 \
	        $(LAYOUT) scripts/abstract_timing.tcl > $(TRIAL_DIR)/read_back_$${corner}_$$mode.log 2>&1 || status=1; \
	      grep -E '(WNS|^ABSTRACT)' $(TRIAL_DIR)/read_back_$${corner}_$$mode.log; \
	    fi; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "abstract-trial: FAIL (logs in $(TRIAL_DIR))"; exit 1; fi; \
	echo "abstract-trial: PASS"

# Spare reach trial
# On a scratch copy of the final database, three spares are wired one at a time
# into nearby nets, with every cell held, and routed incrementally. The layout of
# the release is not changed. SPARE_TRIAL_SPARES names other spares, in the order
# column, tree, register block, for a trial of a bad input.
SPARE_TRIAL_DIR := $(BUILD)/spare_trial
SPARE_TRIAL_SPARES ?=
spare-trial: finish
	@mkdir -p $(SPARE_TRIAL_DIR)
	@echo "spare-trial: three spares on a copy of $(FINAL_DB)"
	@XPIC_TRIAL=$(SPARE_TRIAL_DIR) TRIAL_DB=$(FINAL_DB) TRIAL_SPARES="$(SPARE_TRIAL_SPARES)" \
	  $(LAYOUT) scripts/spare_trial.tcl > $(SPARE_TRIAL_DIR)/trial.log 2>&1; \
	status=$$?; \
	grep -E '^(spare_trial|SPARE)' $(SPARE_TRIAL_DIR)/trial.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'SPARE TRIAL PASS' $(SPARE_TRIAL_DIR)/trial.log; then \
	  echo "spare-trial: FAIL (log in $(SPARE_TRIAL_DIR))"; exit 1; fi

# Slack of each port budget in the functional mode, a session a corner
PORT_SDC ?=
port-slack: finish
	@for corner in slow fast; do \
	  XPIC_CORNER=$$corner XPIC_PORT_SDC=$(PORT_SDC) $(LAYOUT) scripts/port_slack.tcl > $(BUILD)/port_slack_$$corner.log 2>&1; \
	  status=$$?; \
	  grep '^port_slack' $(BUILD)/port_slack_$$corner.log; \
	  if [ $$status -ne 0 ] || ! grep -qx 'port_slack: PASS' $(BUILD)/port_slack_$$corner.log; then \
	    echo "port-slack: FAIL at the $$corner corner"; exit 1; fi; \
	done

# Power breakdown of the final layout
# It reads a finished sign-off power run on the same final layout, from its
# activity, typical parasitics, port loads and SRAM Liberty, and has no layout
# prerequisite. The first session reads copies of the Liberty files in which the
# kit's default internal power counts as the sign-off counts it, so that its total
# reconciles with the sign-off's power_mw. The second reads the kit's files as
# they are, for the difference. Each session also runs the clock-only pass.
POWER_SIGNOFF_DIR ?= build/so_power
POWER_DIR := $(BUILD)/power_breakdown
POWER_STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_LIB = $(POWER_SIGNOFF_DIR)/power/macro0.lib
POWER_DB ?= $(FINAL_DB)
POWER_NETLIST ?= $(FINAL_NETLIST)
power_session = POWER_SIGNOFF=$(POWER_SIGNOFF_DIR) POWER_OUT=$(POWER_DIR) POWER_DB=$(POWER_DB) POWER_TAG=$1 \
	  POWER_LIBS="$2" $(LAYOUT) scripts/power_breakdown.tcl > $(POWER_DIR)/$1.log 2>&1; \
	status=$$?; \
	grep '^power_breakdown' $(POWER_DIR)/$1.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'power_breakdown: done' $(POWER_DIR)/$1.log; then \
	  echo "power-breakdown: FAIL in the $1 session (log in $(POWER_DIR))"; exit 1; fi

power-breakdown:
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/power_defaults.py $(POWER_STDCELL_LIB) $(POWER_DIR)/stdcell_typ.lib
	$(PYTHON) scripts/power_defaults.py $(POWER_SRAM_LIB) $(POWER_DIR)/sram_typ.lib
	@$(call power_session,signoff,$(POWER_DIR)/stdcell_typ.lib $(POWER_DIR)/sram_typ.lib)
	@$(call power_session,kit,$(POWER_STDCELL_LIB) $(POWER_SRAM_LIB))
	$(PYTHON) scripts/power_groups.py --tables $(POWER_DIR) --netlist $(POWER_NETLIST) \
	  --report $(POWER_SIGNOFF_DIR)/report.json --liberty $(POWER_STDCELL_LIB) --liberty $(POWER_SRAM_LIB) \
	  --summary $(POWER_DIR)/summary.txt

# Power trial of a layout stage
# The workload runs in four states on the netlist of POWER_TRIAL_STAGE (place,
# cts or finish) with the kit's cell models, first whole, which must pass and
# gives the bench's window, then again up to the window's end with the activity
# recorded from its start. A layout session then reads the stage's database at
# the typical corner with the functional constraints, the parasitics and that
# activity, and reports power. The clock tree stage keeps no netlist, so the trial
# writes one from its database. POWER_TRIAL_SPEF replaces the routed parasitics,
# and POWER_TRIAL_RUN the bench's run, for a trial of another input.
POWER_TRIAL_STAGE ?= cts
POWER_TRIAL_RUN ?= +test=workload
# the run prints the activity window as FIGURE <window>_start_ns and _end_ns
POWER_TRIAL_WINDOW ?= workload
POWER_TRIAL_SPEF ?=
POWER_TRIAL_DIR = $(BUILD)/power_trial/$(POWER_TRIAL_STAGE)
POWER_TRIAL_SCOPE := power_trial_top.bench.dut
power_trial_netlist.place = $(PLACE_NETLIST)
power_trial_netlist.finish = $(FINAL_NETLIST)
POWER_TRIAL_NETLIST = $(or $(power_trial_netlist.$(POWER_TRIAL_STAGE)),$(POWER_TRIAL_DIR)/netlist.v)
POWER_TRIAL_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_TRIAL_LIBS = $(POWER_TRIAL_DIR)/stdcell_typ.lib $(POWER_TRIAL_DIR)/sram_typ.lib
POWER_TRIAL_ENV = POWER_TRIAL_STAGE=$(POWER_TRIAL_STAGE) POWER_TRIAL_DIR=$(POWER_TRIAL_DIR) POWER_TRIAL_LIBS="$(POWER_TRIAL_LIBS)" \
	POWER_TRIAL_NETLIST=$(POWER_TRIAL_NETLIST) POWER_TRIAL_SCOPE=$(POWER_TRIAL_SCOPE) \
	POWER_TRIAL_ACTIVITY=$(POWER_TRIAL_DIR)/window.saif POWER_TRIAL_SPEF=$(POWER_TRIAL_SPEF)

power-trial: $(POWER_TRIAL_STAGE)
	rm -rf $(POWER_TRIAL_DIR)
	mkdir -p $(POWER_TRIAL_DIR)
	$(if $(power_trial_netlist.$(POWER_TRIAL_STAGE)),,$(POWER_TRIAL_ENV) POWER_TRIAL_STEP=netlist \
	  $(LAYOUT) scripts/power_trial.tcl > $(POWER_TRIAL_DIR)/netlist.log 2>&1)
	$(PYTHON) scripts/power_defaults.py $(POWER_STDCELL_LIB) $(POWER_TRIAL_DIR)/stdcell_typ.lib
	$(PYTHON) scripts/power_defaults.py $(POWER_TRIAL_SRAM_LIB) $(POWER_TRIAL_DIR)/sram_typ.lib
	printf '%s\n' $(KIT_MODELS) $(POWER_TRIAL_NETLIST) $(BENCH_FILES) tests/power_trial_top.sv > $(POWER_TRIAL_DIR)/files.f
	@echo "power-trial: $(POWER_TRIAL_RUN) on $(POWER_TRIAL_NETLIST), whole run"
	@begin=$$(date +%s); \
	$(call SIM_FOUR_STATE,$(POWER_TRIAL_DIR)/files.f,power_trial_top) $(POWER_TRIAL_RUN) +period_ns=$(PERIOD) \
	  > $(POWER_TRIAL_DIR)/whole.log 2>&1; \
	status=$$?; \
	grep -E '^(FIGURE|BENCH)' $(POWER_TRIAL_DIR)/whole.log; \
	echo "power-trial: whole run took $$(( $$(date +%s) - begin )) s"; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(POWER_TRIAL_DIR)/whole.log; then \
	  echo "power-trial: FAIL, the run failed on the netlist (log in $(POWER_TRIAL_DIR))"; exit 1; fi
	@start=$$(sed -n 's/^FIGURE $(POWER_TRIAL_WINDOW)_start_ns \([0-9][0-9]*\)$$/\1/p' $(POWER_TRIAL_DIR)/whole.log); \
	end=$$(sed -n 's/^FIGURE $(POWER_TRIAL_WINDOW)_end_ns \([0-9][0-9]*\)$$/\1/p' $(POWER_TRIAL_DIR)/whole.log); \
	if [ -z "$$start" ] || [ -z "$$end" ]; then echo "power-trial: FAIL, the run printed no $(POWER_TRIAL_WINDOW) window"; exit 1; fi; \
	echo "power-trial: activity from $$start to $$end ns"; \
	begin=$$(date +%s); \
	$(call SIM_FOUR_STATE,$(POWER_TRIAL_DIR)/files.f,power_trial_top) \
	  $(call SIM_ACTIVITY,$(POWER_TRIAL_DIR)/window.saif,$(POWER_TRIAL_SCOPE),$${start}000) \
	  $(POWER_TRIAL_RUN) +period_ns=$(PERIOD) +power_trial_end_ns=$$end > $(POWER_TRIAL_DIR)/window.log 2>&1; \
	status=$$?; \
	grep '^power_trial:' $(POWER_TRIAL_DIR)/window.log; \
	echo "power-trial: window run took $$(( $$(date +%s) - begin )) s"; \
	if [ $$status -ne 0 ] || [ ! -s $(POWER_TRIAL_DIR)/window.saif ]; then \
	  echo "power-trial: FAIL, no activity recorded (log in $(POWER_TRIAL_DIR))"; exit 1; fi; \
	echo "power-trial: power of the $(POWER_TRIAL_STAGE) stage at the typical corner"; \
	begin=$$(date +%s); \
	$(POWER_TRIAL_ENV) POWER_TRIAL_STEP=power POWER_TRIAL_START_NS=$$start POWER_TRIAL_END_NS=$$end \
	  $(LAYOUT) scripts/power_trial.tcl > $(POWER_TRIAL_DIR)/power.log 2>&1; \
	status=$$?; \
	grep -E '^(power_trial|Error)' $(POWER_TRIAL_DIR)/power.log; \
	echo "power-trial: power report took $$(( $$(date +%s) - begin )) s"; \
	if [ $$status -ne 0 ]; then echo "power-trial: FAIL (log in $(POWER_TRIAL_DIR))"; exit 1; fi

# Power range of the final layout
# Each folder of POWER_RANGE_CASES holds a case named workload, which the power
# trial runs on the final layout as +test=workload, so that each run has the
# bench's own window, into a folder of its own. The defaults are the workload and
# the workload's traffic with a pilot on every sample, adapting at the workload's
# step and at the largest, and frozen.
# POWER_RANGE_SPEF replaces the routed parasitics, for example with the sign-off's
# typical extraction, and POWER_RANGE_CASES the folders, for a trial of a bad input.
POWER_RANGE_CASES ?= tests/cases tests/cases/power_pilot_every tests/cases/power_pilot_every_frozen tests/cases/power_pilot_every_step4
# The memory test case runs as +test=mbist_power, whose window is the run itself,
# from the start edge to the done edge, with the workload's samples arriving.
POWER_RANGE_MBIST ?= tests/cases/power_mbist
POWER_RANGE_SPEF ?=
POWER_RANGE_DIR := $(BUILD)/power_range
power_range_run = $(POWER_RANGE_DIR)/$(subst /,_,$1)

# $(call power_range_trial,CASES)
define power_range_trial
	@echo "power-range: $(or $2,workload) of $1"
	@begin=$$(date +%s); \
	$(MAKE) --no-print-directory power-trial POWER_TRIAL_STAGE=finish POWER_TRIAL_RUN="+test=$(or $2,workload) +cases=$1" \
	  POWER_TRIAL_WINDOW=$(or $3,workload) POWER_TRIAL_DIR=$(call power_range_run,$1) POWER_TRIAL_SPEF=$(POWER_RANGE_SPEF) \
	  || { echo "power-range: FAIL, the trial of $1 failed"; exit 1; }; \
	echo "power-range: $1 took $$(( $$(date +%s) - begin )) s"

endef

power-range: finish
	rm -rf $(POWER_RANGE_DIR)
	mkdir -p $(POWER_RANGE_DIR)
	$(foreach cases,$(POWER_RANGE_CASES),$(call power_range_trial,$(cases)))
	$(foreach cases,$(POWER_RANGE_MBIST),$(call power_range_trial,$(cases),mbist_power,mbist))
	$(PYTHON) scripts/power_range.py --period $(PERIOD) --table $(POWER_RANGE_DIR)/range.txt \
	  $(foreach cases,$(POWER_RANGE_CASES) $(POWER_RANGE_MBIST),$(cases)=$(call power_range_run,$(cases)))

# Layout picture for the README, drawn by OpenROAD from the final DEF
PICTURE := $(if $(filter 160,$(GRADE)),runs/layout.png,runs/layout_$(GRADE).png)
picture: finish
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(LAYOUT_DIR)/final.png openroad -no_splash -exit flow/picture.tcl
	convert $(LAYOUT_DIR)/final.png -resize 640x -colors 64 $(PICTURE)

# Sign-off
# The project's own checks run on the final layout first, then the sign-off
# command judges the whole block.
FINAL_NETLIST := $(LAYOUT_DIR)/final.v
FINAL_DB := $(LAYOUT_DIR)/final.odb
# Equivalence of a layout netlist with the RTL
# EQUIV_STAGE names the layout stage whose netlist is proven, the final one
# unless set. The scan outputs are left out of the comparison and scan_en is held
# low, so the proof covers the functional mode with test_mode free.
EQUIV_STAGE ?= finish
equiv_netlist.place = $(PLACE_NETLIST)
equiv_netlist.route = $(LAYOUT_DIR)/7_route.v
equiv_netlist.eco = $(LAYOUT_DIR)/8_eco.v
equiv_netlist.finish = $(FINAL_NETLIST)
EQUIV_NETLIST ?= $(equiv_netlist.$(EQUIV_STAGE))
EQUIV_LAYOUT_DIR = $(BUILD)/equiv_$(EQUIV_STAGE)

equiv-final: $(EQUIV_STAGE)
	$(if $(EQUIV_NETLIST),,$(error stage $(EQUIV_STAGE) writes no netlist))
	$(EQUIV_LAYOUT_JOB) $(SYNTH_DIR) $(EQUIV_NETLIST) $(EQUIV_LAYOUT_DIR) $(RTL)
	cd $$(realpath $(BUILD)) && $(EQUIV) $(notdir $(EQUIV_LAYOUT_DIR))/equiv.yaml

own-checks: views
	$(MAKE) --no-print-directory route-check tm2-spacing tm2-free notch-windows port-slack fill-timing xstate channel-hold clock-gates mbist-faults equiv-final
	$(MAKE) --no-print-directory xstate-netlist XSTATE_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory check-floorplan check-slices check-spares CHECK_DB=$(FINAL_DB)

# SIGNOFF_FLAGS passes --record or --release to the sign-off command.
SIGNOFF_FLAGS ?=
signoff: own-checks
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS)

# Constraints and taps before routing, on the placed design once there is one
EARLY_INPUT ?= $(firstword $(wildcard $(PLACE_DEF)) $(SYNTH_DIR)/xpic.v)
early: synth
	$(SIGNOFF) run $(CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/early

# Equivalence of the synthesized netlist with the RTL
equiv: synth
	cd $$(realpath $(BUILD)) && $(EQUIV) synth/equiv.yaml

# Reset check in four states
# The design starts unknown and both resets are asserted for their minimum
# lengths. A run passes when it exits cleanly and prints XSTATE PASS.
XSTATE_DIR := $(BUILD)/xstate
XSTATE_NETLIST ?= $(SYNTH_DIR)/xpic.v

# $(call xstate_run,NAME,SOURCES)
define xstate_run
	mkdir -p $(XSTATE_DIR)
	printf '%s\n' $(KIT_MODELS) $2 tests/xstate_tb.sv > $(XSTATE_DIR)/$1.f
	@$(call SIM_FOUR_STATE,$(XSTATE_DIR)/$1.f,xstate_tb) > $(XSTATE_DIR)/$1.log 2>&1; \
	status=$$?; \
	cat $(XSTATE_DIR)/$1.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'XSTATE PASS' $(XSTATE_DIR)/$1.log; then echo "xstate: $1 failed"; exit 1; fi
endef

xstate:
	$(call xstate_run,rtl,$(RTL))

xstate-netlist: synth
	$(call xstate_run,netlist,$(XSTATE_NETLIST))

# Weight hold of one channel
# The channel runs alone in four states with the kit's clock gate model, and a run
# passes when it exits cleanly and prints CHANNEL HOLD PASS. CHANNEL_HOLD_FAULT
# names a patch in tests/faults/ for a trial of a bad input. It is applied to a
# copy of the clock gate wrapper in the run's own folder, and the run must fail.
# The copy is written by its real path, because patch refuses to write through
# the build link.
CHANNEL_HOLD_FAULT ?=
CHANNEL_HOLD_DIR = $(BUILD)/channel_hold/$(or $(CHANNEL_HOLD_FAULT),rtl)
CHANNEL_HOLD_GATE = $(if $(CHANNEL_HOLD_FAULT),$(CHANNEL_HOLD_DIR)/xpic_clock_gate.sv,rtl/xpic_clock_gate.sv)

channel-hold:
	rm -rf $(CHANNEL_HOLD_DIR)
	mkdir -p $(CHANNEL_HOLD_DIR)
	$(if $(CHANNEL_HOLD_FAULT),patch -s -o $$(realpath $(CHANNEL_HOLD_DIR))/xpic_clock_gate.sv rtl/xpic_clock_gate.sv tests/faults/$(CHANNEL_HOLD_FAULT).patch)
	printf '%s\n' $(KIT_MODELS) $(CHANNEL_HOLD_GATE) rtl/xpic_channel.sv tests/channel_hold_tb.sv > $(CHANNEL_HOLD_DIR)/files.f
	@$(call SIM_FOUR_STATE,$(CHANNEL_HOLD_DIR)/files.f,channel_hold_tb) > $(CHANNEL_HOLD_DIR)/run.log 2>&1; \
	status=$$?; \
	cat $(CHANNEL_HOLD_DIR)/run.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'CHANNEL HOLD PASS' $(CHANNEL_HOLD_DIR)/run.log; then echo "channel-hold: failed"; exit 1; fi

# Clock gates of the LMS error path and the weight memory
# The canceller and the update run together, and one weight memory runs with the
# kit's SRAM model, in four states with the kit's clock gate model. A run passes
# when it exits cleanly and prints CLOCK GATES PASS. CLOCK_GATES_FAULT names a
# patch in tests/faults/ for a trial of a bad input. It is applied to a copy of the
# RTL file that the patch names, in the run's own folder, and the run must fail.
CLOCK_GATES_FAULT ?=
CLOCK_GATES_DIR = $(BUILD)/clock_gates/$(or $(CLOCK_GATES_FAULT),rtl)
CLOCK_GATES_RTL := rtl/xpic_clock_gate.sv rtl/xpic_booth_row.sv rtl/xpic_csa.sv rtl/xpic_csa_tree.sv \
	rtl/xpic_canceller.sv rtl/xpic_lms.sv rtl/xpic_weight_ram.sv
CLOCK_GATES_PATCHED = $(if $(CLOCK_GATES_FAULT),$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' tests/faults/$(CLOCK_GATES_FAULT).patch))
CLOCK_GATES_SOURCES = $(foreach file,$(CLOCK_GATES_RTL),$(if $(filter $(file),$(CLOCK_GATES_PATCHED)),$(CLOCK_GATES_DIR)/$(notdir $(file)),$(file)))

clock-gates:
	$(if $(CLOCK_GATES_FAULT),$(if $(filter $(CLOCK_GATES_RTL),$(CLOCK_GATES_PATCHED)),,$(error tests/faults/$(CLOCK_GATES_FAULT).patch changes no file of the clock gate test)))
	rm -rf $(CLOCK_GATES_DIR)
	mkdir -p $(CLOCK_GATES_DIR)
	$(foreach file,$(CLOCK_GATES_PATCHED),patch -s -o $$(realpath $(CLOCK_GATES_DIR))/$(notdir $(file)) $(file) tests/faults/$(CLOCK_GATES_FAULT).patch &&) true
	printf '%s\n' $(KIT_MODELS) $(CLOCK_GATES_SOURCES) tests/clock_gates_tb.sv > $(CLOCK_GATES_DIR)/files.f
	@$(call SIM_FOUR_STATE,$(CLOCK_GATES_DIR)/files.f,clock_gates_tb) > $(CLOCK_GATES_DIR)/run.log 2>&1; \
	status=$$?; \
	cat $(CLOCK_GATES_DIR)/run.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'CLOCK GATES PASS' $(CLOCK_GATES_DIR)/run.log; then echo "clock-gates: failed"; exit 1; fi

# Memory test against planted SRAM faults
# The whole block runs with the project's own SRAM model in place of the kit's,
# in four states, and the test plants one fault at a time in the memory of one
# channel. A run passes when it exits cleanly and prints MBIST FAULTS PASS.
# MBIST_FAULTS_FAULT names a patch in tests/faults/ for a trial of a bad input.
# It is applied to a copy of the RTL file that the patch names, in the run's own
# folder, and the run must fail.
MBIST_FAULTS_FAULT ?=
MBIST_FAULTS_DIR = $(BUILD)/mbist_faults/$(or $(MBIST_FAULTS_FAULT),rtl)
MBIST_FAULTS_PATCHED = $(if $(MBIST_FAULTS_FAULT),$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' tests/faults/$(MBIST_FAULTS_FAULT).patch))
MBIST_FAULTS_SOURCES = $(foreach file,$(RTL),$(if $(filter $(file),$(MBIST_FAULTS_PATCHED)),$(MBIST_FAULTS_DIR)/$(notdir $(file)),$(file)))
MBIST_FAULTS_CELLS = $(filter-out %_bm_bist.v,$(KIT_MODELS))

mbist-faults:
	$(if $(MBIST_FAULTS_FAULT),$(if $(filter $(RTL),$(MBIST_FAULTS_PATCHED)),,$(error tests/faults/$(MBIST_FAULTS_FAULT).patch changes no RTL file)))
	rm -rf $(MBIST_FAULTS_DIR)
	mkdir -p $(MBIST_FAULTS_DIR)
	$(foreach file,$(MBIST_FAULTS_PATCHED),patch -s -o $$(realpath $(MBIST_FAULTS_DIR))/$(notdir $(file)) $(file) tests/faults/$(MBIST_FAULTS_FAULT).patch &&) true
	printf '%s\n' $(MBIST_FAULTS_CELLS) $(MBIST_FAULTS_SOURCES) tests/mbist_sram_model.sv tests/mbist_faults_tb.sv > $(MBIST_FAULTS_DIR)/files.f
	@$(call SIM_FOUR_STATE,$(MBIST_FAULTS_DIR)/files.f,mbist_faults_tb) > $(MBIST_FAULTS_DIR)/run.log 2>&1; \
	status=$$?; \
	cat $(MBIST_FAULTS_DIR)/run.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'MBIST FAULTS PASS' $(MBIST_FAULTS_DIR)/run.log; then echo "mbist-faults: failed"; exit 1; fi

# Scan shift through every chain
# The chains are traced in the stitched netlist and must follow the order of the
# chain list that the stitching step writes.
SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST ?= $(PLACE_NETLIST)
SCAN_REFERENCE ?= $(SCAN_CHAINS)

scan-shift: place
	mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/trace_scan_chains.py $(SCAN_NETLIST) $(addprefix --cells ,$(KIT_MODELS)) \
	  $(if $(SCAN_REFERENCE),--reference $(SCAN_REFERENCE)) \
	  --chains $(SCAN_DIR)/scan_chains.txt --include $(SCAN_DIR)/scan_chains.svh
	printf '%s\n' $(KIT_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@$(call SIM_FOUR_STATE,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)) > $(SCAN_DIR)/run.log 2>&1; \
	status=$$?; \
	cat $(SCAN_DIR)/run.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'SCAN PASS' $(SCAN_DIR)/run.log; then echo "scan-shift: failed"; exit 1; fi

# Floorplan, scan and slice checks on a layout database
CHECK_DB ?= $(PLACE_DB)
# The check allows the utilization to grow from the floorplan's 63% by the clock
# tree, the repairs and the spares, 7 points in the 160 MHz grade. The 176 MHz
# grade's repair at 5.68 ns takes 2.6 points more of the same core, so it is
# allowed 8.
utilization_growth.160 := 0.07
utilization_growth.176 := 0.08
check-floorplan: place
	CHECK_DB=$(CHECK_DB) CHECK_GROWTH=$(utilization_growth.$(GRADE)) $(LAYOUT) scripts/check_floorplan.tcl

check-slices: place
	CHECK_DB=$(CHECK_DB) $(LAYOUT) scripts/check_slices.tcl

# Spare cells as planned: present, tied, open, and kept through every repair
check-spares: place
	CHECK_DB=$(CHECK_DB) $(LAYOUT) scripts/check_spares.tcl

# Routed figures against signoff/pending
# Router markers, unrouted nets, antennas and negative slack in any mode fail
# unless an open item lists them. The ECO stage writes the figures of the layout
# that finish takes.
route-check: eco
	$(PYTHON) scripts/check_route.py $(LAYOUT_DIR)/8_eco.figures signoff/pending $(basename $(notdir $(CONFIG)))

# TopMetal2 wide-line spacing in the final layout
tm2-spacing: finish
	$(PYTHON) scripts/check_tm2_spacing.py $(FINAL_GDS)

# TopMetal2 left empty for the chip
# It stands in for the kit's global TopMetal2 density rule, which the chip's own
# straps and fill meet over the block.
tm2-free: finish
	$(PYTHON) scripts/check_tm2_free.py $(FINAL_GDS)

# Density of the windows over the notch
# It stands in for the kit's local density rules where their windows reach into
# the notch, which the rules count as empty area of the block.
notch-windows: finish
	$(PYTHON) scripts/check_notch_windows.py $(FINAL_GDS)

# Density record
# The kit's density deck judges global densities and every 800 um window of a
# chip, so TopMetal2 and the windows over the notch are the chip's to meet. It runs
# here with its own configuration and folder, apart from the block's verdict, with
# the kit's extra rules for the fill's width and space. The record fails if any
# rule other than those of the chip fails.
DENSITY_DIR := $(BUILD)/density_record
DENSITY_CONFIG := signoff/xpic_density.toml
DENSITY_CHIP_RULES := TM2.c AFil.g2 M2Fil.h

density-record: finish
	@echo "density-record: drc with the density deck on $(FINAL_GDS)"
	-$(SIGNOFF) run $(DENSITY_CONFIG) -D build=$(BUILD) --only drc --out $(DENSITY_DIR) > $(BUILD)/density_record.log 2>&1
	@tail -n 1 $(BUILD)/density_record.log
	$(PYTHON) scripts/density_record.py $(DENSITY_DIR) --chip-rules $(DENSITY_CHIP_RULES) --require-extra \
	  --table $(BUILD)/density_rules.rst --fill-table $(BUILD)/fill_rules.rst

# Antennas under the kit's antenna deck
# The deck takes paths from its own folder, so they are given whole. It reads
# the merged GDS before fill, since fill joins no net, and runs on one core for
# about an hour, so it stays out of the own checks and runs for a release.
ANTENNA_DIR := $(BUILD)/antenna
ANTENNA_GDS ?= $(LAYOUT_DIR)/9_merged.gds
ANTENNA_TOP ?= xpic
KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DECK ?= $(KIT_ANTENNA_DECK)

antenna-deck: finish
	$(MAKE) --no-print-directory antenna-deck-run

antenna-deck-run: $(ANTENNA_DECK)
	mkdir -p $(ANTENNA_DIR)
	rm -f $(ANTENNA_DIR)/$(ANTENNA_TOP).lyrdb
	klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	  -rd report=$(abspath $(ANTENNA_DIR)/$(ANTENNA_TOP).lyrdb) > $(ANTENNA_DIR)/$(ANTENNA_TOP).log 2>&1
	$(PYTHON) scripts/count_antenna_markers.py $(ANTENNA_DIR)/$(ANTENNA_TOP).lyrdb

# A probe layout of one inverter whose input ends in a 20 um strap must pass.
# The planted fault writes it first with a strap over the limit.
ANTENNA_PROBE := $(ANTENNA_DIR)/probe.gds

$(ANTENNA_PROBE):
	mkdir -p $(ANTENNA_DIR)
	$(PYTHON) tests/faults/antenna_probe.py 20 $@

antenna-probe-check: $(ANTENNA_PROBE)
	$(MAKE) --no-print-directory antenna-deck-run ANTENNA_GDS=$(ANTENNA_PROBE) ANTENNA_TOP=antenna_probe

# Antennas layer by layer
# scripts/strict_antenna_deck.py writes a copy of the kit's deck into the build
# folder that judges each layer by the diffusion joined to the gates up to that
# layer, so that a gate whose driver joins it only on a higher metal is held to
# the limit without a diode on the layers below. It runs on the merged GDS for a
# release, like the kit's deck. The probe check runs it on an inverter driven
# through Metal2 alone, whose strap of ANTENNA_DRIVEN_STRAP um (20 by default)
# must pass; with 300 um it fails, where the kit's deck passes.
STRICT_ANTENNA_DIR := $(BUILD)/antenna_strict
STRICT_ANTENNA_DECK := $(STRICT_ANTENNA_DIR)/antenna_strict.drc
ANTENNA_DRIVEN_STRAP ?= 20
ANTENNA_DRIVEN_PROBE := $(STRICT_ANTENNA_DIR)/probe_driven_$(ANTENNA_DRIVEN_STRAP).gds

$(STRICT_ANTENNA_DECK): scripts/strict_antenna_deck.py $(KIT_ANTENNA_DECK)
	mkdir -p $(STRICT_ANTENNA_DIR)
	$(PYTHON) scripts/strict_antenna_deck.py $(KIT_ANTENNA_DECK) $@

$(ANTENNA_DRIVEN_PROBE):
	mkdir -p $(STRICT_ANTENNA_DIR)
	$(PYTHON) tests/faults/antenna_probe.py $(ANTENNA_DRIVEN_STRAP) $@ driven-on-metal2

antenna-strict: finish $(STRICT_ANTENNA_DECK)
	$(MAKE) --no-print-directory antenna-deck-run ANTENNA_DECK=$(STRICT_ANTENNA_DECK) ANTENNA_DIR=$(STRICT_ANTENNA_DIR)

antenna-strict-probe-check: $(ANTENNA_DRIVEN_PROBE) $(STRICT_ANTENNA_DECK)
	$(MAKE) --no-print-directory antenna-deck-run ANTENNA_DECK=$(STRICT_ANTENNA_DECK) ANTENNA_DIR=$(STRICT_ANTENNA_DIR) \
	  ANTENNA_GDS=$(ANTENNA_DRIVEN_PROBE) ANTENNA_TOP=antenna_probe

# Continuous integration
# CI takes the layout as far as CI_LAYOUT_STAGE and checks the database, DEF and
# netlist of that stage. Each step is a make call of its own, in order, and the
# first that fails stops the run. Layout runs at a fixed thread count, because
# placement changes with it.
CI_LAYOUT_STAGE := eco
CI_THREADS := 4
stage_files.place := $(LAYOUT_DIR)/5_place
stage_files.cts := $(LAYOUT_DIR)/6_cts
stage_files.route := $(LAYOUT_DIR)/7_route
stage_files.eco := $(LAYOUT_DIR)/8_eco
CI_FILES = $(stage_files.$(CI_LAYOUT_STAGE))
CI_SETTINGS = LAYOUT_THREADS=$(CI_THREADS) XSTATE_NETLIST=$(CI_FILES).v SCAN_NETLIST=$(CI_FILES).v \
	CHECK_DB=$(CI_FILES).odb EARLY_INPUT=$(PLACE_DEF) EQUIV_STAGE=$(CI_LAYOUT_STAGE)
CI_STEPS = model-test cases-check rtl-lint channel-hold clock-gates antenna-probe-check antenna-strict-probe-check function synth equiv floorplan $(CI_LAYOUT_STAGE) \
	$(CI_CHECKS.$(CI_LAYOUT_STAGE)) equiv-final xstate xstate-netlist scan-shift check-floorplan check-slices check-spares early
CI_CHECKS.eco := route-check
CI_TIMES := $(BUILD)/ci_times.txt

# The 176 MHz grade's part checks its design description, runs its testbench at
# 5.68 ns, and takes its own synthesis and layout through the same stage, with
# the route check, the equivalence of the stage's netlist and the early sign-off.
CI_GRADE_STEPS = grade-design-check function synth equiv floorplan $(CI_LAYOUT_STAGE) $(CI_CHECKS.$(CI_LAYOUT_STAGE)) equiv-final early
CI_GRADE_FUNCTION := lock,design,bench

ci:
	$(MAKE) --no-print-directory ci-steps
	$(MAKE) --no-print-directory ci-steps GRADE=176 CI_STEPS="$(CI_GRADE_STEPS)" FUNCTION_CHECKS=$(CI_GRADE_FUNCTION)
	@echo "ci: pass"

ci-steps:
	@mkdir -p $(BUILD)
	@: > $(CI_TIMES)
	@for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step $(CI_SETTINGS); \
	  status=$$?; \
	  echo "$$step $$(( $$(date +%s) - start )) s" | tee -a $(CI_TIMES); \
	  if [ $$status -ne 0 ]; then echo "ci: $$step failed"; exit 1; fi; \
	done
	@echo "ci: $(GRADE) MHz grade passed"

clean:
	rm -rf $(BUILD)
