kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx_clk_*"
modes = ["func"]
period_ns = 1.2045
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["rx_data_*", "rx_valid_*"]
modes = ["func"]
input_ns = [0.060, 0.420]
against = "pin"

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.450]
against = "mean"

[[timing.port]]
name = ["credit_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
against = "mean"

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 4.0]
against = "mean"

[[goal]]
figure = "bench_port_gbps"
min = 212.5

[[goal]]
figure = "die_area_um2"
min = 84000
max = 95000
