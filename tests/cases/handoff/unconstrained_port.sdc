# -----------------------------------------------------------------------------
# unconstrained_port.sdc
# Quadrant constraints that leave the fold reset free
# -----------------------------------------------------------------------------
# fails: ports
# says: unconstrained: frst_n$

create_clock -name fclk -period 833 [get_ports fclk]

set_input_delay  290 -clock fclk [get_ports {seq_* ld_* gs_in* fuse_repair* scan_en scan_in*}]
set_output_delay 290 -clock fclk [get_ports {gs_out* scan_out*}]
