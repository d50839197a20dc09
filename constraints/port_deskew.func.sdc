# port_deskew, functional mode (ps, fF)

# Clocks
# The top muxes and gates clk_core at its root and brings it to this pin,
# so the partition defines clk_core on its own pin.
create_clock -name clk_core -period 1000 [get_ports clk_core]

foreach lane {0 1 2 3} {
    create_clock -name rx_clk_$lane -period 1204.5 [get_ports rx_clk_$lane]
}

create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Functional mode: the lane muxes select rx_clk and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low outside shift.
set_case_analysis 0 [get_ports scan_en]
# The scan clock is held low outside shift, and the lane muxes deselect it anyway.
set_case_analysis 0 [get_ports scan_clk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The lane FIFO macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
# The views for the top are written with ::views_without_drivers set, because
# an abstract counts the clock port's driver into every arc.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl

# Lanes (south)
# The SerDes launches lane data against the clock it sends, so these budgets
# count from the rx_clk pin and take no reference register.
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports "rx_valid_$lane rx_data_$lane\[*\]"]
    set_input_delay -clock rx_clk_$lane -max 420 $lane_inputs
    set_input_delay -clock rx_clk_$lane -min 60 $lane_inputs
}

foreach lane {0 1 2 3} {
    set lane_clock [at_mean_arrival rx_clk_$lane]
    set_output_delay {*}$lane_clock -max 600 [get_ports "lane_lock\[$lane\]"]
    set_output_delay {*}$lane_clock -min 0 [get_ports "lane_lock\[$lane\]"]
}

# Core interface (north)
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {pack_slot core_reset core_restart}]
set_input_delay {*}$core_clock -max 400 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs

set core_outputs [get_ports {pack_valid pack_data[*]}]
set_output_delay {*}$core_clock -max 500 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Register ring (west in, east out)
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_reset ring_in_*}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs

set_output_delay {*}$ring_clock -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# Scan ports (west)
# Scan ports are observed only in shift, on scan_clk. In function mode each
# keeps the clock of its chain, so that it stays constrained and
# hold-checked, with the top's share of the budget outside.
set_input_delay {*}$core_clock -max 400 [get_ports scan_in_core*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in_core*]
set_output_delay {*}$core_clock -max 500 [get_ports scan_out_core*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out_core*]

foreach lane {0 1 2 3} {
    set lane_clock [at_mean_arrival rx_clk_$lane]
    set_input_delay {*}$lane_clock -max 400 [get_ports "scan_in_rx\[$lane\]"]
    set_input_delay {*}$lane_clock -min 0 [get_ports "scan_in_rx\[$lane\]"]
    set_output_delay {*}$lane_clock -max 500 [get_ports "scan_out_rx\[$lane\]"]
    set_output_delay {*}$lane_clock -min 0 [get_ports "scan_out_rx\[$lane\]"]
}

set_input_delay {*}$ring_clock -max 4000 [get_ports scan_in_ring]
set_input_delay {*}$ring_clock -min 0 [get_ports scan_in_ring]
set_output_delay {*}$ring_clock -max 4000 [get_ports scan_out_ring]
set_output_delay {*}$ring_clock -min 0 [get_ports scan_out_ring]

# No setup check on the scan ports in function mode: scan_en holds every scan
# flop on D, so nothing is captured from scan_in, and nothing outside samples
# scan_out.
set_false_path -setup -from [get_ports scan_in_*]
set_false_path -setup -to [get_ports scan_out_*]

# Lane resets
foreach lane {0 1 2 3} {
    # Zero input delay on the lane clock, which the synchronizer samples on,
    # only gives the asynchronous pin a clock. The path delay is its bound.
    set_input_delay -clock rx_clk_$lane 0 [get_ports rx_rst_n_$lane]

    # rx_rst_n is asynchronous and only reaches the first stage of its lane's
    # reset synchronizer. One core period bounds its wire.
    set_max_delay 1000 -ignore_clock_latency -from [get_ports rx_rst_n_$lane]
    # No hold check on an asynchronous input
    set_false_path -hold -from [get_ports rx_rst_n_$lane]
}

# Crossings
foreach lane {0 1 2 3} {
    # The Gray write pointer, overrun and lane lock reach clk_core through
    # two-flop synchronizers. One core period bounds the skew between pointer bits.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to [get_clocks clk_core]
    # No hold check between unrelated clocks
    set_false_path -hold -from [get_clocks rx_clk_$lane] -to [get_clocks clk_core]

    # The Gray read pointer goes back to the lane through a synchronizer, with the same bound.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk_$lane]
    # No hold check between unrelated clocks
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk_$lane]

    # Lane lock also reaches the ring node's status synchronizer, with the same bound.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to [get_clocks ring_clk]
    # No hold check between unrelated clocks
    set_false_path -hold -from [get_clocks rx_clk_$lane] -to [get_clocks ring_clk]

    # Lane settings stay in ring registers and are taken once their change
    # toggle has passed a synchronizer, so the bound keeps the data ahead of the toggle.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks rx_clk_$lane]
    # No hold check between unrelated clocks
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks rx_clk_$lane]
}

# Core settings are qualified by a synchronized change toggle in the same way,
# and the status push acknowledge comes back to the core through a synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]

# Status is pushed into the ring as a snapshot and a request, which the ring
# takes after the request's synchronizer, so the bound keeps the snapshot ahead.
# core_reset reaches the ring node's synchronizer as a level.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
