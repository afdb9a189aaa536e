# -----------------------------------------------------------------------------
# tools.mk
# Tools of the flow, their commands and options
# -----------------------------------------------------------------------------

# Synthesis
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_FLAGS  :=

# Place and route
PNR          := laypnr
PNR_FLAGS     = -no_init -no_splash -threads $(THREADS) -exit
PNR_HOOKS    := tools/hooks/pnr.tcl

# Simulation and equivalence
SIM          := poppy
EQUIV        := eqcheck

# Pictures and the GDS merge
KLAYOUT       := klayout
KLAYOUT_FLAGS := -zz

# Command lines used by the make rules
synth_command   = $(SYNTH) $(SYNTH_FLAGS) $(SYNTH_SCRIPT)
pnr_command     = PNR_HOOKS=$(PNR_HOOKS) $(PNR) $(PNR_FLAGS)
klayout_command = $(KLAYOUT) $(KLAYOUT_FLAGS)

# Words that enter the content stamps of every stage
TOOL_WORDS = $(synth_command) | $(pnr_command) | $(klayout_command)
