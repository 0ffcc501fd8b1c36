# Tool commands

# Synthesis
SYNTH = TMPDIR=/tmp gatesyn tools/synth.tcl
# Lint reads the kit's models of the clock gate and the SRAM as trusted black boxes.
LINT = gatesyn lint --rules chip --top xpic --blackbox sg13g2_slgcp_1 --blackbox RM_IHPSG13_1P_256x64_c2_bm_bist
LINT_FLAGS = $(addprefix --ours ,$(KIT_MODELS))

# Layout, one session a script
# The flow scripts keep the thread count given here, and placement depends on
# it. CI pins 4; a local run may raise LAYOUT_THREADS, and repeats only at the
# same count.
LAYOUT_THREADS ?= 4
# The flow scripts read the tool's own settings from the hook file.
LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT = XPIC_LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -exit -no_splash -threads $(LAYOUT_THREADS)

# Simulation
SIM = poppy verilate --binary --timing -Wno-fatal --build-jobs 4

# Four-state simulation, the kit's models without timing
# $(call SIM_FOUR_STATE,FILE_LIST,TOP[,INCLUDE_DIR]) compiles and runs at once, and
# exits 1 on $error.
SIM_FOUR_STATE = poppy sim --threads 4 -DFUNCTIONAL -nospecify -f $1 --top $2 --seed 1 $(if $3,+incdir+$3)

# Switching activity of one scope as SAIF, net by net, from a time in the
# simulator's steps (picoseconds under the testbench's timescale) to the end of
# the run. Zero-time glitches are not counted. Append it to SIM_FOUR_STATE:
# $(call SIM_ACTIVITY,FILE,SCOPE,FROM_PS)
SIM_ACTIVITY = --activity $1 --activity-scope $2 --activity-from $3

# Equivalence, run from the folder above its inputs
EQUIV = eqcheck --config

# Sign-off
SIGNOFF = signoff

# Reader of the design description
PYTHON = python3
# Equivalence job for a layout netlist, written from the synthesis job
EQUIV_LAYOUT_JOB = TMPDIR=/tmp tclsh tools/equiv_layout.tcl

# Commands the checks need, each looked up on PATH
TOOL_COMMANDS = signoff gatesyn laypnr poppy eqcheck openroad klayout verilator

.PHONY: tools-check
tools-check:
	@status=0; \
	for command in $(TOOL_COMMANDS); do \
	  if command -v $$command > /dev/null; then \
	    echo "tools-check: $$command found"; \
	  else \
	    echo "tools-check: $$command is not installed"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
