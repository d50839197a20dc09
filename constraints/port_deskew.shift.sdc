# port_deskew, scan shift mode (ps, fF)

# Clocks
# In shift the top muxes scan_clk onto the clk_core and ring_clk branches it
# sends here, so the one scan clock is defined on all three pins.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk clk_core ring_clk}]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Shift mode: the lane muxes select scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
foreach lane {0 1 2 3} {
    # The lane clocks are deselected by their muxes, so they are held low here.
    set_case_analysis 0 [get_ports rx_clk_$lane]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The lane FIFO macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl

# Ports on the scan clock
# Every port that is not a clock, a mode pin or a lane reset is timed on
# scan_clk in shift, with 40% of the period outside.
set scan_clock [at_mean_arrival scan_clk]
set shift_inputs [get_ports {rx_valid_* rx_data_* pack_slot core_reset core_restart ring_reset ring_in_* scan_in_*}]
set_input_delay {*}$scan_clock -max 4000 $shift_inputs
set_input_delay {*}$scan_clock -min 0 $shift_inputs

set shift_outputs [all_outputs]
set_output_delay {*}$scan_clock -max 4000 $shift_outputs
set_output_delay {*}$scan_clock -min 0 $shift_outputs

# Functional inputs of the scan flops
# With scan_en at 1 every scan flop takes SI, and its D input is deselected.
# The kit's SDFH cells give D a check without a condition beside the two on
# scan_en, and case analysis leaves that one in place, so the D pins are
# taken out by name. The first stages of the reset synchronizers are left
# timed, because their asynchronous resets keep the bound set below.
set deselected_flops [get_cells -filter "ref_name =~ SDFH* && name !~ u_rx_reset?.stage1*" *]
set_false_path -to [get_pins -of_objects $deselected_flops -filter "lib_pin_name == D"]

# Lane resets
# Zero input delay on scan_clk only gives the pins a clock, as in function mode
set_input_delay -clock scan_clk 0 [get_ports rx_rst_n_*]

foreach lane {0 1 2 3} {
    # rx_rst_n stays asynchronous in shift. It only reaches the first stage of
    # the lane reset synchronizer, whose output scan_mode holds off.
    set_max_delay 1000 -ignore_clock_latency -from [get_ports rx_rst_n_$lane]
    # No hold check on an asynchronous input
    set_false_path -hold -from [get_ports rx_rst_n_$lane]
}
