# ==============================================================================
# pollack_cfr_2v0.toml  Sign-off configuration of release 2.0
# ==============================================================================

include = ["signoff/pollack_cfr.limits.toml", "signoff/power_sources.toml"]
name    = "pollack_cfr-2v0"
design  = "design_2v0.json"

# ------------------------------------------------------------------------------
# Layout results
# ------------------------------------------------------------------------------

# Release 2.0 is rebuilt from its RTL in releases/2v0/rtl/ under build/r20/r2.
# -D layout=FOLDER judges a copy of the results elsewhere, and
# -D power_corner=CORNER takes power and IR drop at another corner of the kit.
[vars]
layout       = "build/r20/r2/layout"
synth        = "build/r20/r2/synth"
power_corner = "typ_1p20V_25C"

[files]
synth = "$synth/pollack_cfr.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen release 1.2
# ------------------------------------------------------------------------------

# The rebuilt release 1.2, which make checks against the released DEF. Chip
# integration holds its outline and pins, which release 2.0 keeps.
# Left out of keep:
#   netlist      synthesized afresh from the RTL of release 2.0
#   logic        the RTL takes in the ECO logic of releases 1.1 and 1.2 and
#                changes for power, and synthesis builds it anew
#   placement    every cell is placed anew
#   clock_tree   the tree is built anew on the new placement
#   base_layers  the cells and their sites change with the placement
# layers is not set, because every layer is routed anew.
[frozen]
start  = "build/eco2/layout/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a new base-layer release built from RTL; it keeps the outline, ports and pins of release 1.2, whose hand-off views chip integration holds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pollack_cfr.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pollack_cfr.sdc"]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["sym_data[7]", "sym_data[8]", "sym_data[9]", "sym_data[10]", "sym_data[11]",
          "sym_data[12]", "sym_data[13]", "sym_data[14]", "sym_data[15]"]
reason = "reserved bits of the symbol bus, which the specification ignores"

# ------------------------------------------------------------------------------
# Scan, stitched in the layout
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; scan_en is held low in functional mode"

# Scan data ports carry no functional data with scan_en low. In the functional
# mode they keep the budget of the other south-edge test ports, which is
# tighter than their shift-mode budget, so that no port is left untimed.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 3.5]

# ------------------------------------------------------------------------------
# Crossings between reg_clk and clk
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.*request_level*"]
reason = "four-phase request level into the clk domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.*acknowledge_level*"]
reason = "acknowledge level back into the reg_clk domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.*hold_*"]
reason = "address, direction and write data held stable while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.*read_data*"]
reason = "read data held stable while the synchronized acknowledge is high"

# ------------------------------------------------------------------------------
# Power workload
# ------------------------------------------------------------------------------

# Full load is the steady state of the workload run as the testbench prints
# it, from the first output sample of the carrier that starts last to the last
# sample of the carrier that stops first. Power and drop are then averaged over
# neither the setup writes nor the fill and drain of the pipeline. The window
# holds one gap between bursts, carrier 3 silent from sample 5,437 to 5,566,
# 130 of its 8,439 samples (1.5%); it is kept so that releases compare.
[power]
workload = "test=workload,revision=3"
corner   = "$power_corner"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"
