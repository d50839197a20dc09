# ingress_packer, scan shift mode (ps, fF)

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Shift mode: the root muxes and the partitions' lane muxes select scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are deselected by the scan muxes, so they are held low here.
set_case_analysis 0 [get_ports {clk_core ring_clk}]
for {set lane 0} {$lane < 16} {incr lane} {
    # Each lane clock is deselected by its mux in the partition.
    set_case_analysis 0 [get_ports rx_clk_$lane]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The output FIFO slices have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
# The hand-off views are written with ::views_without_drivers set, because
# an abstract counts the clock port's driver into every arc.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Ports on the scan clock
# Every port that is not a clock, a mode pin or a reset is timed on scan_clk
# in shift, with 40% of the period outside.
set scan_clock [at_mean_arrival scan_clk]
set shift_inputs [get_ports {rx_valid_* rx_data_* credit_return* ring_in_* scan_in_*}]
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
# The synthesized netlist has no scan flops yet, since they are swapped in
# after the floorplan.
set deselected_flops [get_cells -quiet -filter "ref_name =~ SDFH* && name !~ u_clock_root.u_*_reset_sync.stage1*" *]
if {[llength $deselected_flops] > 0} {
  set_false_path -to [get_pins -of_objects $deselected_flops -filter "lib_pin_name == D"]
}

# The partitions' functional inputs reach only such D pins in shift, which
# the partition's view can't tell apart from its scan inputs.
set partition_inputs [get_pins {u_port*/rx_data_* u_port*/rx_valid_* u_port*/pack_slot u_port*/core_reset
    u_port*/core_restart u_port*/ring_reset u_port*/ring_in_*}]
set_false_path -through $partition_inputs

# Resets
# The resets stay asynchronous in shift. Each only reaches the first stage of
# its reset synchronizer, whose output scan_mode holds off.
# Zero input delay on scan_clk, which clocks every synchronizer here, only
# gives the pins a clock. The path delay is their bound.
set_input_delay -clock scan_clk 0 [get_ports {core_rst_n ring_rst_n rx_rst_n_*}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n rx_rst_n_*}]
# No hold check on an asynchronous input
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n rx_rst_n_*}]
