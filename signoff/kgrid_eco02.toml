# =============================================================================
# kgrid_eco02.toml
# Sign-off configuration of ECO 02, busy hand-over and queue level
# =============================================================================

include = "signoff/kgrid.limits.toml"
design  = "$build/eco02/src/design.json"
patience = 4

# cfg_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[vars]
build = "build"

[files]
synth = "$build/eco02/synth/kgrid.v"
odb   = "$build/eco02/pnr/final.odb"
gds   = "$build/eco02/pnr/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["$build/eco02/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["$build/eco02/src/tb/models/fakeram7_64x28.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from cfg_clk to core_clk flops"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of a response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
          "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]",
          "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are word aligned, and no register holds write data above bit 24"

# -----------------------------------------------------------------------------
# Benches
# -----------------------------------------------------------------------------

# The top-level bench with monitors bound into the kit clock gates and the top.
# It checks that the gates close while the block is idle, which no port shows.
# It counts for coverage and mutants, not at a release.
[[extra_bench]]
top      = "kgrid_tb"
files    = ["$build/eco02/src/tb/kgrid_tb.sv", "$build/eco02/src/tb/kgrid_gate_checks.sv"]
plusargs = ["+test=errors +cases=$build/eco02/src/tests/cases",
            "+test=phases +cases=$build/eco02/src/tests/cases",
            "+test=arith +cases=$build/eco02/src/tests/cases"]

# -----------------------------------------------------------------------------
# Frozen layout and goals
# -----------------------------------------------------------------------------

# The ECO starts from release 1.2's final database, which is ECO 01's. Its
# new cells take filler sites, and it removes no start cell.
[frozen]
start = "$build/eco01/pnr/final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Estimates made before the layout run, from the patch: an AND2 for BUSY and
# one for QUEUE_LEVEL, and a copy of one gate that keeps the write decode off
# the new reset term. The nets are the three outputs and the seven nets that
# lose or gain a pin.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 3

[[goal]]
figure = "nets_rerouted"
max    = 10
