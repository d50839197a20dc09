# Settings of the top shared by its sign-off configuration

[[mode]]
name = "func"
sdc = ["constraints/ingress_packer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ingress_packer.shift.sdc"]

# Output FIFO slices: the kit's abstract and typical timing, with our own
# model because the shipped one has other ports
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/common/fakeregfile_64x64.sv"]

# Lane FIFOs inside the partitions
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/common/fakeregfile_128x64.sv"]

# The hardened partition, placed four times
[[macro]]
name = "port_deskew"
lef = "build/port_deskew/views_final/port_deskew.lef"
gds = "build/port_deskew/final.gds"
lib = { slow = "build/port_deskew/views_final/port_deskew_slow.lib", typical = "build/port_deskew/views_final/port_deskew_typical.lib", fast = "build/port_deskew/views_final/port_deskew_fast.lib" }

# Scan ports are observed only in shift. In function mode they keep the
# clock of their chain and a hold check, and their setup is cut in the SDC
[[timing.port]]
name = ["scan_in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_out_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

# In shift every port that is not a clock, mode pin or reset is timed on scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every input is driven by a buffer of this size outside the block, and every
# output sees a short wire and one buffer input
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted from outside and released through a two-flop synchronizer in the clock root"

[[crossing]]
scheme = "other"
from = ["rx_rst_n_*"]
modes = ["func"]
reason = "each lane reset goes straight to its partition pin, where its own synchronizer is checked at the partition's level"

# Scan inputs in function mode
[[crossing]]
scheme = "other"
from = ["scan_in_port"]
to = ["u_port*.scan_in_core", "u_port*.scan_in_ring", "u_port*.scan_in_rx"]
modes = ["func"]
reason = "the partitions' scan inputs feed only scan flops, which take them only while scan_en is 1; in function mode scan_en is 0, nothing is captured from them, and their setup is cut with that reason"

# Ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head.port_enable"]
reason = "port enable is a level written by software, synchronized in the clock root"

[[crossing]]
scheme = "synchroniser"
from = ["u_overflow_crossing.acknowledge"]
reason = "acknowledge of the credit error request, back into clk_core"

# Lanes to core
[[crossing]]
scheme = "synchroniser"
from = ["u_port*.lane_lock"]
reason = "lane lock leaves each partition from an rx register and is a slow level"

# Core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_root.gen_port*.enable", "u_clock_root.gen_port*.locked"]
reason = "gate and lock status are slow levels read by software"

[[crossing]]
scheme = "synchroniser"
from = ["u_overflow_crossing.request"]
reason = "four-phase request for a credit error, held until acknowledged"

[[crossing]]
scheme = "other"
from = ["u_clock_root.core_reset"]
to = ["u_port*.core_reset"]
modes = ["func"]
reason = "core_reset also reaches each partition's ring node, whose two-flop synchronizer on ring_clk is checked at the partition's level, where it only holds the copy of the controller state at 00 during a core reset"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the scan ports stand in the RTL with their outputs tied low"

# Power sources, written by scripts/power_sources.py from the outline. Do not edit.
# Die 516.780 x 172.260 um, bumps every 40 um from (20, 35) um.
[power]
sources.VDD = [
  ["M9", 18.500, 35.000], ["M9", 98.500, 35.000], ["M9", 178.500, 35.000], ["M9", 258.500, 35.000],
  ["M9", 338.500, 35.000], ["M9", 418.500, 35.000], ["M9", 498.500, 35.000], ["M9", 58.500, 75.000],
  ["M9", 138.500, 75.000], ["M9", 218.500, 75.000], ["M9", 298.500, 75.000], ["M9", 378.500, 75.000],
  ["M9", 458.500, 75.000], ["M9", 18.500, 115.000], ["M9", 98.500, 115.000], ["M9", 178.500, 115.000],
  ["M9", 258.500, 115.000], ["M9", 338.500, 115.000], ["M9", 418.500, 115.000], ["M9", 498.500, 115.000],
  ["M9", 58.500, 155.000], ["M9", 138.500, 155.000], ["M9", 218.500, 155.000], ["M9", 298.500, 155.000],
  ["M9", 378.500, 155.000], ["M9", 458.500, 155.000],
]
sources.VSS = [
  ["M9", 61.500, 35.000], ["M9", 141.500, 35.000], ["M9", 221.500, 35.000], ["M9", 301.500, 35.000],
  ["M9", 381.500, 35.000], ["M9", 461.500, 35.000], ["M9", 21.500, 75.000], ["M9", 101.500, 75.000],
  ["M9", 181.500, 75.000], ["M9", 261.500, 75.000], ["M9", 341.500, 75.000], ["M9", 421.500, 75.000],
  ["M9", 501.500, 75.000], ["M9", 61.500, 115.000], ["M9", 141.500, 115.000], ["M9", 221.500, 115.000],
  ["M9", 301.500, 115.000], ["M9", 381.500, 115.000], ["M9", 461.500, 115.000], ["M9", 21.500, 155.000],
  ["M9", 101.500, 155.000], ["M9", 181.500, 155.000], ["M9", 261.500, 155.000], ["M9", 341.500, 155.000],
  ["M9", 421.500, 155.000], ["M9", 501.500, 155.000],
]
# End of power sources

# Power is taken over the workload's sustained traffic, which draws more
# than its bring-up (gates closed until lock) and drain.
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"
