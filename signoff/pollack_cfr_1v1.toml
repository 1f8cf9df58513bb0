# ==============================================================================
# pollack_cfr_1v1.toml  Sign-off configuration of release 1.1
# ==============================================================================

include = ["signoff/pollack_cfr.limits.toml", "signoff/power_sources.toml"]
name    = "pollack_cfr-1v1"
design  = "design_1v1.json"

# ------------------------------------------------------------------------------
# Layout results
# ------------------------------------------------------------------------------

# Release 1.1 is the ECO on the routed release 1.0 under build/eco.
# -D layout=FOLDER judges a copy of the results elsewhere.
[vars]
layout = "build/eco/layout"
synth  = "build/eco/synth"

[files]
synth = "$synth/pollack_cfr.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen release 1.0
# ------------------------------------------------------------------------------

# The rebuilt release 1.0, which make checks against the released DEF. The
# change adds cells and moves register and gate inputs to them, so netlist
# and logic differ, and the new cells stand in the base layers, which the
# router reaches on Metal2 to Metal5 for the changed nets. No release 1.0 cell
# moves or goes, and no register or clock-tree cell is added.
[frozen]
start  = "build/layout/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is a logic change on the routed release 1.0, whose hand-off views chip integration holds"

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

[power]
workload = "test=workload,revision=1"
