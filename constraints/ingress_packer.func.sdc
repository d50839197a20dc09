# ingress_packer, functional mode (ps, fF)

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]

for {set lane 0} {$lane < 16} {incr lane} {
    create_clock -name rx_clk_$lane -period 1204.5 [get_ports rx_clk_$lane]
}

create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Functional mode: the root muxes select clk_core and ring_clk.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low outside shift, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The scan clock is held low outside shift, and every clock mux deselects it anyway.
set_case_analysis 0 [get_ports scan_clk]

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

# Lanes (south)
# The SerDes launches lane data against the clock it sends, so these budgets
# count from the rx_clk pin and take no reference register.
for {set lane 0} {$lane < 16} {incr lane} {
    set lane_inputs [get_ports "rx_valid_$lane rx_data_$lane\[*\]"]
    set_input_delay -clock rx_clk_$lane -max 420 $lane_inputs
    set_input_delay -clock rx_clk_$lane -min 60 $lane_inputs
}

# Output bus and credits (north)
set core_clock [at_mean_arrival clk_core]
set bus_outputs [get_ports {out_valid out_port[*] out_data[*]}]
set_output_delay {*}$core_clock -max 450 $bus_outputs
set_output_delay {*}$core_clock -min 0 $bus_outputs

set_input_delay {*}$core_clock -max 500 [get_ports credit_return*]
set_input_delay {*}$core_clock -min 0 [get_ports credit_return*]

# Register ring (southwest)
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# Scan ports (southwest)
# Scan ports are observed only in shift, on scan_clk. In function mode each
# keeps the clock of its chain, with 40% of its period outside, so that it
# stays constrained and hold-checked. Partition p takes
# scan_in_port[12p+11:12p] as {ring, rx[3:0], core[6:0]}.
set_input_delay {*}$core_clock -max 400 [get_ports scan_in_core*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in_core*]
set_output_delay {*}$core_clock -max 400 [get_ports scan_out_core*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out_core*]

set_input_delay {*}$ring_clock -max 4000 [get_ports scan_in_ring]
set_input_delay {*}$ring_clock -min 0 [get_ports scan_in_ring]
set_output_delay {*}$ring_clock -max 4000 [get_ports scan_out_ring]
set_output_delay {*}$ring_clock -min 0 [get_ports scan_out_ring]

for {set port 0} {$port < 4} {incr port} {
    for {set chain 0} {$chain < 12} {incr chain} {
        set bit [expr {12 * $port + $chain}]
        if {$chain < 7} {
            set chain_clock $core_clock
            set chain_in 400
            set chain_out 400
        } elseif {$chain < 11} {
            set chain_clock [at_mean_arrival rx_clk_[expr {4 * $port + $chain - 7}]]
            set chain_in 400
            set chain_out 400
        } else {
            set chain_clock $ring_clock
            set chain_in 4000
            set chain_out 4000
        }
        set_input_delay {*}$chain_clock -max $chain_in [get_ports "scan_in_port\[$bit\]"]
        set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in_port\[$bit\]"]
        set_output_delay {*}$chain_clock -max $chain_out [get_ports "scan_out_port\[$bit\]"]
        set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out_port\[$bit\]"]
    }
}

# No setup check on the scan ports in function mode: scan_en holds every scan
# flop on D, so nothing is captured from scan_in, and nothing outside samples
# scan_out.
set_false_path -setup -from [get_ports scan_in_*]
set_false_path -setup -to [get_ports scan_out_*]

# Resets
# The reset pins have no launch clock. Each gets a zero input delay on the
# clock its synchronizer samples on, so that the first stage's D pin counts as
# constrained, and the path delay below stays the only bound.
set_input_delay -clock clk_core 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
for {set lane 0} {$lane < 16} {incr lane} {
    set_input_delay -clock rx_clk_$lane 0 [get_ports rx_rst_n_$lane]
}

# core_rst_n and ring_rst_n are asynchronous and only reach the first stage of
# their reset synchronizers in the clock root. One core period bounds the wire.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# No hold check on an asynchronous input
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Each rx_rst_n goes straight to its partition's lane reset synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rx_rst_n_*]
# No hold check on an asynchronous input
set_false_path -hold -from [get_ports rx_rst_n_*]

# Crossings
for {set port 0} {$port < 4} {incr port} {
    # Lane lock leaves each partition from an rx register and is synchronized
    # in the clock root. One core period bounds the wire to the first stage.
    set_max_delay 1000 -ignore_clock_latency -through [get_pins "u_port$port/lane_lock\[*\]"] -to [get_clocks clk_core]
    # No hold check between unrelated clocks
    set_false_path -hold -through [get_pins "u_port$port/lane_lock\[*\]"] -to [get_clocks clk_core]
}

# Port enable goes from the ring head to a synchronizer in the clock root.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]

# Port status and credit errors reach the ring as held levels or acknowledged
# requests through synchronizers, so the bound keeps their data ahead.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
