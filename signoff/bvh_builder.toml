# ---------------------------------------------------------------------------
# bvh_builder.toml : sign-off configuration of the top
# ---------------------------------------------------------------------------
include = "signoff/bvh_builder.limits.toml"
design  = "designs/bvh_builder.json"

[files]
synth = "build/flow/bvh_builder/results/asap7/bvh_builder/base/1_2_yosys.v"
odb   = "build/flow/bvh_builder/results/asap7/bvh_builder/base/6_final.odb"
gds   = "build/flow/bvh_builder/results/asap7/bvh_builder/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bvh_builder_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bvh_builder_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "sort_slice"
lef  = "build/flow/sort_slice/results/asap7/sort_slice/base/sort_slice.lef"
gds  = "build/flow/sort_slice/results/asap7/sort_slice/base/6_final.gds"
lib  = { slow = "build/flow/sort_slice/results/asap7/sort_slice/base/sort_slice_slow.lib", fast = "build/flow/sort_slice/results/asap7/sort_slice/base/sort_slice_fast.lib", typical = "build/flow/sort_slice/results/asap7/sort_slice/base/sort_slice_typical.lib" }
