# ============================================================================
# zcull_tile.toml
# Sign-off configuration of the quadrant tile
# ============================================================================

include = "signoff/zcull_tile.limits.toml"
design = "designs/zcull_tile.json"

[files]
synth = "build/zcull_tile/synth.v"
odb   = "build/zcull_tile/final.odb"
gds   = "build/zcull_tile/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/zcull_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zcull_tile.shift.sdc"]

# Port budgets from the top floorplan: a flop in the top's trunk or south
# band drives each input over a short wire, and each output reaches a flop
# there, so each side of a boundary path takes half the period. Every input
# goes straight to a register; the wakes are registered on the free clock
# before they open a clock gate.
[[timing.port]]
name       = "*"
modes      = ["func"]
input_ns   = [0.0, 0.50]
output_ns  = [0.0, 0.50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# The tile's bench is the top's, which also holds the SRAMs.
[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/fakeregfile_64x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "every flop is swapped to a scan flop after the floorplan and the two chains are stitched after global placement"

# ---------------------------------------------------------------- hand-off views
# The committed text views (make handoff-copy) against the ones that
# make handoff-views builds again from the final databases.
[[rebuilt]]
committed = "handoff/zcull_tile/*.lef"
built     = "build/handoff/zcull_tile/*.lef"

[[rebuilt]]
committed = "handoff/zcull_tile/*.lib"
built     = "build/handoff/zcull_tile/*.lib"

[[rebuilt]]
committed = "handoff/zcull_tile/*.v"
built     = "build/handoff/zcull_tile/*.v"

[[rebuilt]]
committed = "handoff/zcull_tile/*.sdc"
built     = "build/handoff/zcull_tile/*.sdc"
