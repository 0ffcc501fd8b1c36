# Tool commands

# Synthesis
SYNTH = TMPDIR=/tmp gatesyn tools/synth.tcl
# Lint reads the kit's models of the clock gate and the SRAM as trusted black boxes.
LINT = gatesyn lint --rules chip --top xpic --blackbox sg13g2_slgcp_1 --blackbox RM_IHPSG13_1P_256x64_c2_bm_bist
LINT_FLAGS = $(addprefix --ours ,$(KIT_MODELS))

# Layout, one session a script
LAYOUT = laypnr -exit -no_splash -threads 4

# Simulation
SIM = poppy verilate --binary --timing -Wno-fatal --build-jobs 4

# Equivalence, run from the folder above its inputs
EQUIV = eqcheck --config

# Sign-off
SIGNOFF = signoff

# Reader of the design description
PYTHON = python3
