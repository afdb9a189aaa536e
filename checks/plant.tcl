# -----------------------------------------------------------------------------
# plant.tcl
# Writes a bad copy of a placed level from one case
# -----------------------------------------------------------------------------
# LEVEL, DEF (the good one), CASE (the case's script) and OUT (the bad DEF),
# with TECH_LEF, CELL_LEFS and MACRO_LEFS as for checks/floorplan.tcl.

source flow/$::env(LEVEL)/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

source $::env(CASE)

file mkdir [file dirname $::env(OUT)]
write_def $::env(OUT)
