# -----------------------------------------------------------------------------
# lfc_cluster_shared.toml
# Cluster top sign-off settings of both revisions
# -----------------------------------------------------------------------------
# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "lfc_quadrant"
lef  = "build/lfc_quadrant/abstract/lfc_quadrant.lef"
gds  = "build/lfc_quadrant/final.gds"
lib  = { slow = "build/lfc_quadrant/abstract/lfc_quadrant_ss.lib", typical = "build/lfc_quadrant/abstract/lfc_quadrant_tt.lib", fast = "build/lfc_quadrant/abstract/lfc_quadrant_ff.lib" }

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["frst_n", "crst_n"]
modes  = ["func"]
reason = "each reset pin drives its domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_loader.req", "u_loader.ack", "u_loader.running_flag", "u_loader.fold_reset_event", "u_loader.fold_reset_taken"]
reason = "the register port's request and acknowledge, the running flag and the fold reset's event and its answer cross between cclk and fclk each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_loader.hold_quadrants", "u_loader.hold_top", "u_loader.hold_ctrl", "u_loader.hold_folds", "u_loader.hold_sram", "u_loader.hold_word", "u_loader.hold_lane", "u_loader.hold_data"]
reason = "the cclk side holds the request's target, address and data from raising req until the acknowledge returns; the fold side takes them when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_loader.error"]
reason = "the fold side holds error with its acknowledge; the cclk side takes it into write_while_running when the synchronized acknowledge arrives"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "the scan inputs pass through to the quadrants' chains; in functional mode scan_en holds every scan flop on its functional input, and shift mode times them"

[[crossing]]
scheme = "static"
from   = ["fuse_repair"]
reason = "repair fuses are set before the fold reset is released and never change while the fabric runs"

# -----------------------------------------------------------------------------
# Scan and structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["rp_rdata[6]", "rp_rdata[7]", "rp_rdata[9]", "rp_rdata[11]", "rp_rdata[13]", "rp_rdata[14]", "rp_rdata[15]", "rp_rdata[16]", "rp_rdata[19]", "rp_rdata[20]", "rp_rdata[21]", "rp_rdata[23]", "rp_rdata[24]", "rp_rdata[25]", "rp_rdata[28]", "rp_rdata[29]", "rp_rdata[31]"]
reason = "register port read bits that no register uses (none of CTRL, FOLDS, STATUS or INFO sets them) are tied to 0"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after the floorplan"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
[power]
workload = "test=workload,seed=1"
from_ns  = "busy_from_ns"
to_ns    = "busy_to_ns"
