# -----------------------------------------------------------------------------
# write_netlist.tcl
# Verilog netlist of a saved layout stage
# -----------------------------------------------------------------------------
# Physical cells (taps, fill, decaps) stay in; the cell models give them empty
# bodies.

read_db $::env(STAGE_DB)
write_verilog $::env(NETLIST)
