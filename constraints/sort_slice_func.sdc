# ---------------------------------------------------------------------------
# sort_slice_func.sdc : sort slice, functional mode
# ---------------------------------------------------------------------------
# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------------------
# core_clk
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------------------
# Slice ports
# ---------------------------------------------------------------------------
# Every port is registered on both sides of the slice edge and gets 65% of
# the period outside, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max 764 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0   [all_inputs -no_clocks]
set_output_delay {*}$outside -max 764 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
# scan_out comes from the lockup latches, which open on the falling edge, and
# nothing captures it while scan_en is 0. Its setup is timed in shift mode
# only; hold stays checked here.
set_false_path -setup -to [get_ports scan_out*]
