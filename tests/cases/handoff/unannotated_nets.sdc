# -----------------------------------------------------------------------------
# unannotated_nets.sdc
# Quadrant constraints, read with the clock port's parasitics alone
# -----------------------------------------------------------------------------
# fails: spef
# says: [1-9][0-9]* with a load
# spef: tests/cases/flat/clock_port.spef

create_clock -name fclk -period 833 [get_ports fclk]

set_input_delay  290 -clock fclk [get_ports {frst_n seq_* ld_* gs_in* fuse_repair* scan_en scan_in*}]
set_output_delay 290 -clock fclk [get_ports {gs_out* scan_out*}]
