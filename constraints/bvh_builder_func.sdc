# ---------------------------------------------------------------------------
# bvh_builder_func.sdc : BVH builder top, functional mode
# ---------------------------------------------------------------------------
# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 1176  [get_ports core_clk]
create_clock -name fab_clk  -period 2500  [get_ports fab_clk]
create_clock -name tck      -period 40000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# scan_en is held at 0 by case analysis: scan shift is timed in the shift
# mode. The flow sets SCAN_EN_FREE to leave it switching, so that placement
# and repair also see the shift paths and fix their hold. scan_en then
# changes only between shifts of the 5000 ps shift clock, so its paths get
# four core periods for setup and keep their hold check on the launch edge.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_multicycle_path -setup 4 -from [get_ports scan_en]
    set_multicycle_path -hold  3 -from [get_ports scan_en]

    # The crossing bounds below would hold scan_en to the fabric and TCK
    # registers within one core period, which its tree across the die
    # misses by 400 ps, and repair then works on those paths alone. The
    # shift mode times them at the shift period, the only one at which
    # scan_en switches.
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks {fab_clk tck}]
}

# ---------------------------------------------------------------------------
# Port drive and load
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical only, so their arcs carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
# The three clocks are asynchronous. The fabric and TCK domains meet only
# through the core domain, so only core crossings are bounded. Every path
# between them ends on a
# sync_bit first stage or on data that a synchronized request or acknowledge
# qualifies. Each is bounded to the faster clock's period, without clock
# latency, so that a first stage settles within one cycle and held data is
# stable before the synchronized level that qualifies it arrives. Hold has no
# meaning across asynchronous clocks and is not checked there.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks fab_clk]  -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks tck]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks tck]      -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {fab_clk tck}]
set_false_path -hold -from [get_clocks fab_clk]  -to [get_clocks {core_clk tck}]
set_false_path -hold -from [get_clocks tck]      -to [get_clocks {core_clk fab_clk}]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers of each clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]
set test [at_mean_arrival tck]

# Primitive link and core reset
set_input_delay  {*}$core -max 470 [get_ports {prim_valid prim_first prim_data* core_rst_n}]
set_input_delay  {*}$core -min 0   [get_ports {prim_valid prim_first prim_data* core_rst_n}]
set_output_delay {*}$core -max 470 [get_ports prim_ready]
set_output_delay {*}$core -min 0   [get_ports prim_ready]

# Node link
set_input_delay  {*}$core -max 590 [get_ports node_ready]
set_input_delay  {*}$core -min 0   [get_ports node_ready]
set_output_delay {*}$core -max 590 [get_ports {node_valid node_first node_last node_data*}]
set_output_delay {*}$core -min 0   [get_ports {node_valid node_first node_last node_data*}]

# AHB-Lite and fabric reset
set_input_delay  {*}$fabric -max 1250 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay  {*}$fabric -min 0    [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay  {*}$fabric -max 470  [get_ports fab_rst_n]
set_input_delay  {*}$fabric -min 0    [get_ports fab_rst_n]
set_output_delay {*}$fabric -max 1250 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -min 0    [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# Test port and test reset; tp_tdo leaves a falling-edge register, half a
# period after the rising edge that the budget counts from.
set_input_delay  {*}$test -max 18000 [get_ports {tp_tms tp_tdi}]
set_input_delay  {*}$test -min 0     [get_ports {tp_tms tp_tdi}]
set_input_delay  {*}$test -max 470   [get_ports tck_rst_n]
set_input_delay  {*}$test -min 0     [get_ports tck_rst_n]
set_output_delay {*}$test -max 18000 [get_ports tp_tdo]
set_output_delay {*}$test -min 0     [get_ports tp_tdo]

# Scan: chains 0 to 7 on core_clk, 8 on fab_clk, 9 on tck
set_input_delay  {*}$core   -max 470 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core   -min 0   [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$fabric -max 470 [get_ports {scan_in[8]}]
set_input_delay  {*}$fabric -min 0   [get_ports {scan_in[8]}]
set_input_delay  {*}$test   -max 470 [get_ports {scan_in[9]}]
set_input_delay  {*}$test   -min 0   [get_ports {scan_in[9]}]
set_output_delay {*}$core   -max 470 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core   -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$fabric -max 470 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[8]}]
set_output_delay {*}$test   -max 470 [get_ports {scan_out[9]}]
set_output_delay {*}$test   -min 0   [get_ports {scan_out[9]}]

# ---------------------------------------------------------------------------
# Scan paths
# ---------------------------------------------------------------------------
# Each slice chain ends on a lockup latch that opens on the falling edge, and
# while scan_en is 0 no register takes its scan input. Setup from the slices'
# scan outputs and to the top's scan outputs is timed in shift mode only;
# hold stays checked here. The scan outputs reach only scan-flop SI pins and
# the top's scan_out ports, and with scan_en at 0 no SI pin is selected, so no
# functional value is captured on these paths.
set_false_path -setup -through [get_pins */scan_out*]
set_false_path -setup -to [get_ports scan_out*]
