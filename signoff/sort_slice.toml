# ---------------------------------------------------------------------------
# sort_slice.toml : sign-off configuration of the sort slice
# ---------------------------------------------------------------------------
include = "signoff/sort_slice.limits.toml"
design  = "designs/sort_slice.json"

[files]
synth = "build/flow/sort_slice/results/asap7/sort_slice/base/1_2_yosys.v"
odb   = "build/flow/sort_slice/results/asap7/sort_slice/base/6_final.odb"
gds   = "build/flow/sort_slice/results/asap7/sort_slice/base/6_final.gds"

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
