# -----------------------------------------------------------------------------
# commands.mk
# Command lines of the equivalence and check simulations
# -----------------------------------------------------------------------------

# Equivalence: reference, job file and proof of one netlist
equiv_command = tools/eq/equiv.sh

# Four-state simulation of a file list, run in DIR:
# $(call sim_check,FILES,TOP,DIR,PLUSARGS)
sim_check = (cd $(3) && $(SIM) sim --seed 1 -f $(abspath $(1)) --top $(2) $(4))

# The same for gate netlists with the kit's cell models, without timing
sim_check_gates = (cd $(3) && $(SIM) sim --seed 1 -nospecify -f $(abspath $(1)) --top $(2) $(4))
