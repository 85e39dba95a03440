# ---------------------------------------------------------------------------
# bvh_builder.toml : sign-off configuration of the top
# ---------------------------------------------------------------------------
include = "signoff/bvh_builder.limits.toml"
design  = "designs/bvh_builder.json"

# The KLayout deck and the top's size are slow on ASAP7, so every time-out
# is tripled.
patience = 3

# The signed-off top is the database after the ECO stage. A diagnostic run
# on the routed database before it gives -D top_layout=.../base.
[vars]
slice_views = "build/flow/sort_slice/results/asap7/sort_slice/base"
top_layout  = "build/flow/bvh_builder/results/asap7/bvh_builder/eco"

[files]
synth = "build/flow/bvh_builder/results/asap7/bvh_builder/base/1_2_yosys.v"
odb   = "$top_layout/6_final.odb"
gds   = "$top_layout/6_final.gds"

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

# The routed slice's views; the early run of CI reads the placed slice's
# (-D slice_views=.../place_views).
[[macro]]
name = "sort_slice"
lef  = "$slice_views/sort_slice.lef"
gds  = "build/flow/sort_slice/results/asap7/sort_slice/eco/6_final.gds"
lib  = { slow = "$slice_views/sort_slice_slow.lib", fast = "$slice_views/sort_slice_fast.lib", typical = "$slice_views/sort_slice_typical.lib" }

# ---------------------------------------------------------------------------
# Port budgets in scan shift
# ---------------------------------------------------------------------------
# The functional budgets are the specification's. In shift every clock runs
# at 5 ns; inputs keep 65% outside, and outputs 25% because tp_tdo leaves
# a falling-edge register. Chain 9 starts on the falling-edge TDO
# register, so its scan_in is sampled half a shift period after the rising
# edge and keeps 1,250 ps outside (specification, Timing Budgets). An entry
# after "*" can only tighten it, so "*" holds that input's 1,250 ps and the
# entries below give every other input its 3,250 ps.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "prim_*"
modes     = ["shift"]
input_ns  = [0.0, 3.25]

[[timing.port]]
name      = "node_ready"
modes     = ["shift"]
input_ns  = [0.0, 3.25]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 3.25]

[[timing.port]]
name      = "tp_tms"
modes     = ["shift"]
input_ns  = [0.0, 3.25]

[[timing.port]]
name      = "tp_tdi"
modes     = ["shift"]
input_ns  = [0.0, 3.25]

[[timing.port]]
name      = "*_rst_n"
modes     = ["shift"]
input_ns  = [0.0, 3.25]

[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 3.25]

[[timing.port]]
name      = "scan_in[0]"
modes     = ["shift"]
input_ns  = [0.0, 3.25]

[[timing.port]]
name      = "scan_in[1]"
modes     = ["shift"]
input_ns  = [0.0, 3.25]

[[timing.port]]
name      = "scan_in[2]"
modes     = ["shift"]
input_ns  = [0.0, 3.25]

[[timing.port]]
name      = "scan_in[3]"
modes     = ["shift"]
input_ns  = [0.0, 3.25]

[[timing.port]]
name      = "scan_in[4]"
modes     = ["shift"]
input_ns  = [0.0, 3.25]

[[timing.port]]
name      = "scan_in[5]"
modes     = ["shift"]
input_ns  = [0.0, 3.25]

[[timing.port]]
name      = "scan_in[6]"
modes     = ["shift"]
input_ns  = [0.0, 3.25]

[[timing.port]]
name      = "scan_in[7]"
modes     = ["shift"]
input_ns  = [0.0, 3.25]

[[timing.port]]
name      = "scan_in[8]"
modes     = ["shift"]
input_ns  = [0.0, 3.25]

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
# The writable register fields are CTRL bit 0 and ERROR bits 0 to 2, and
# reserved bits ignore writes (interface specification, Registers). The
# slave treats SEQ transfers as NONSEQ, so HTRANS bit 0 is not read.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]",
          "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]",
          "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
          "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
          "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "write data above the writable fields, and the SEQ/NONSEQ bit of HTRANS, which the register slave does not distinguish"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
# Register accesses cross from fab_clk to core_clk and test requests from
# tck to core_clk by four-phase handshakes, as the specification describes
# under Crossings and Resets.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regfile.u_handshake.req", "u_core_regs.reg_ack", "u_tap_controller.u_handshake.req", "u_test_access.test_ack"]
reason = "request and acknowledge levels of the register and test-port handshakes, each into a two-flop sync_bit"

[[crossing]]
scheme = "reset"
from   = ["tck_rst_n"]
to     = ["u_test_access.u_tck_reset.stage1"]
reason = "the TCK reset is synchronized into the core domain"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
to     = ["u_core_regs.u_fab_reset.stage1"]
reason = "the fabric reset is synchronized into the core domain"

[[crossing]]
scheme = "reset"
from   = ["core_rst_pin_n"]
reason = "the registered core reset is synchronized into the fabric and TCK domains"

[[crossing]]
scheme = "qualified"
from   = ["u_tap_controller.test_write", "u_tap_controller.test_wdata", "u_tap_controller.test_row",
          "u_tap_controller.test_macro", "u_tap_controller.test_lane"]
reason = "test request fields, held while the request level is high and taken after its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_test_access.test_rdata"]
reason = "test read data, held while the acknowledge level is high and taken after its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regfile.reg_addr", "u_ahb_regfile.reg_wdata", "u_ahb_regfile.reg_write"]
reason = "register access fields, held while the request level is high and taken after its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.reg_rdata", "u_core_regs.reg_error"]
reason = "register read data and error, held while the acknowledge level is high and taken after its synchronizer"
