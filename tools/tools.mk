# =============================================================================
# tools.mk  Commands of the synthesis, layout, simulation and equivalence tools
# =============================================================================

THREADS      ?= 4

# commands
SYNTH_CMD    ?= gatesyn
PNR_CMD      ?= laypnr -exit -no_init -no_splash -threads $(THREADS)
SIM_CMD      ?= poppy
EQ_CMD       ?= eqcheck

# simulator options of the project's own checks
SIM_RUN        ?= $(SIM_CMD) sim --top
SIM_ZERO_DELAY ?= -nospecify

# scripts that hold the tools' own options
SYNTH_SCRIPT := tools/synth.tcl
EQ_SCRIPT    := tools/equiv.sh
CTS_HOOK     := $(abspath tools/hooks/cts.tcl)

export SYNTH_CMD PNR_CMD SIM_CMD EQ_CMD THREADS CTS_HOOK
