# ==============================================================================
# pollack_cfr_1v2.toml  Sign-off configuration of release 1.2
# ==============================================================================

include = ["signoff/pollack_cfr.limits.toml", "signoff/power_sources.toml", "signoff/spare_flops_1v2.toml"]
name    = "pollack_cfr-1v2"
design  = "design_1v2.json"

# ------------------------------------------------------------------------------
# Layout results
# ------------------------------------------------------------------------------

# Release 1.2 is the ECO on the routed release 1.1 under build/eco2.
# -D layout=FOLDER judges a copy of the results elsewhere, and
# -D power_corner=CORNER takes power and IR drop at another corner of the kit.
[vars]
layout       = "build/eco2/layout"
synth        = "build/eco2/synth"
power_corner = "typ_1p20V_25C"

[files]
synth = "$synth/pollack_cfr.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen release 1.1
# ------------------------------------------------------------------------------

# The rebuilt release 1.1, which make checks against the released DEF. No
# release 1.1 cell moves or goes. The check counts every added flop as a change
# of the clock tree, so the spare flops whose clock input is tied low are
# excepted, each by its name. frozen.except comes from
# signoff/spare_flops_1v2.toml, which scripts/spare_frozen.py writes from the
# spare inventory; make eco2-spares fails when it differs from the inventory's
# tied flops, so a spare flop that a change connects leaves the exception.
# Left out of keep:
#   netlist      spare, tie and multiplexer cells are added, eight register
#                inputs move to the multiplexers
#   logic        the ID read takes bits 15:8 from the revision straps
#   base_layers  the new cells stand in free sites of the base layers
# The new nets and some neighbours are routed on Metal1 to Metal4, so layers
# keeps Via4 and everything above: Metal5 and the grid's TopVia1 and
# TopMetal1 stay as released, and TopVia2 and TopMetal2 stay empty.
[frozen]
start  = "build/eco/layout/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 adds spare cells and metal-configurable revision straps to the routed release 1.1, whose hand-off views chip integration holds; the 120 spare flops whose clock input the inventory finds tied low are excepted because the clock-tree comparison counts every added flop"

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

# Full load is the steady state of the workload run, in which every keyed
# carrier is at the output, as the testbench prints it. Power and drop are
# then averaged over neither the setup writes nor the fill and drain of the
# pipeline.
[power]
workload = "test=workload"
corner   = "$power_corner"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"
