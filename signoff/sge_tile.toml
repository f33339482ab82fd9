# =============================================================================
# sge_tile.toml
# Sign-off configuration of the tile partition
# =============================================================================

include  = "signoff/sge_tile.limits.toml"
design   = "designs/sge_tile.json"
patience = 2

[vars]
flow = "build/flow/results/asap7/sge_tile/base"

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
[files]
synth = "$flow/1_2_yosys.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sge_tile.func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/sge_tile.mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sge_tile.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/sge_tile.capture.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every tile port is registered on both sides of the boundary and the top's
# spine takes 60% of the period, so each side of the tile sees 60% outside.
[[timing.port]]
name       = ["*"]
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/sram/fakeregfile_128x64.sv"]

# The top's SRAMs stand in the rest of the engine around the tile in the bench
[[macro]]
name  = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops at the floorplan and chains are stitched after global placement"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The forward scatter pass with all tiles at full rate, between the window
# figures that the workload run prints
[power]
workload = "workload"
from_ns  = "scatter_start_ns"
to_ns    = "scatter_end_ns"

[power.macro_mw]
fakeram7_256x32    = 1.5
fakeram_256x128    = 3.0
fakeregfile_128x64 = 1.5
