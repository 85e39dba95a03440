# ---------------------------------------------------------------------------
# sort_slice.toml : sign-off configuration of the sort slice
# ---------------------------------------------------------------------------
include = "signoff/sort_slice.limits.toml"
design  = "designs/sort_slice.json"

# The KLayout deck is slow on ASAP7, so every time-out is tripled.
patience = 3

[files]
synth = "build/flow/sort_slice/results/asap7/sort_slice/base/1_2_yosys.v"
odb   = "build/flow/sort_slice/results/asap7/sort_slice/eco/6_final.odb"
gds   = "build/flow/sort_slice/results/asap7/sort_slice/eco/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sort_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sort_slice_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Every slice port is registered on both sides of the edge and gets 65% of
# the core period outside the slice. In shift, scan_out leaves the lockup
# latches after the falling edge, so outputs keep 25% outside.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.764]
output_ns = [0.0, 0.764]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.25]
output_ns = [0.0, 1.25]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted after floorplan; functional mode holds scan_en low"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain ends on a DLLx1 lockup latch, open while core_clk is low, so the next slice can take its last bit with a late clock"
