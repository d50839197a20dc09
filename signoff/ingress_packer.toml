include = "signoff/ingress_packer.limits.toml"
design = "design.json"

[files]
synth = "build/ingress_packer/synth/ingress_packer.v"
def = "build/ingress_packer/final.def"
gds = "build/ingress_packer/final.gds"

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
lef = "build/port_deskew/views/port_deskew.lef"
gds = "build/port_deskew/views/port_deskew.gds"
lib = { slow = "build/port_deskew/views/port_deskew_SS.lib", typical = "build/port_deskew/views/port_deskew_TT.lib", fast = "build/port_deskew/views/port_deskew_FF.lib" }

# Scan ports, timed in functional mode on the clock of their chain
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

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the scan ports stand in the RTL with their outputs tied low"

# Feed points on the M9 bump grid, 40 um for each rail
[power]
sources.VDD = [
  ["M9", 20.0, 20.0], ["M9", 60.0, 20.0], ["M9", 100.0, 20.0], ["M9", 140.0, 20.0],
  ["M9", 180.0, 20.0], ["M9", 220.0, 20.0], ["M9", 260.0, 20.0], ["M9", 300.0, 20.0],
  ["M9", 340.0, 20.0], ["M9", 380.0, 20.0], ["M9", 420.0, 20.0], ["M9", 460.0, 20.0],
  ["M9", 20.0, 60.0], ["M9", 60.0, 60.0], ["M9", 100.0, 60.0], ["M9", 140.0, 60.0],
  ["M9", 180.0, 60.0], ["M9", 220.0, 60.0], ["M9", 260.0, 60.0], ["M9", 300.0, 60.0],
  ["M9", 340.0, 60.0], ["M9", 380.0, 60.0], ["M9", 420.0, 60.0], ["M9", 460.0, 60.0],
  ["M9", 20.0, 100.0], ["M9", 60.0, 100.0], ["M9", 100.0, 100.0], ["M9", 140.0, 100.0],
  ["M9", 180.0, 100.0], ["M9", 220.0, 100.0], ["M9", 260.0, 100.0], ["M9", 300.0, 100.0],
  ["M9", 340.0, 100.0], ["M9", 380.0, 100.0], ["M9", 420.0, 100.0], ["M9", 460.0, 100.0],
  ["M9", 20.0, 140.0], ["M9", 60.0, 140.0], ["M9", 100.0, 140.0], ["M9", 140.0, 140.0],
  ["M9", 180.0, 140.0], ["M9", 220.0, 140.0], ["M9", 260.0, 140.0], ["M9", 300.0, 140.0],
  ["M9", 340.0, 140.0], ["M9", 380.0, 140.0], ["M9", 420.0, 140.0], ["M9", 460.0, 140.0],
]
sources.VSS = [
  ["M9", 40.0, 40.0], ["M9", 80.0, 40.0], ["M9", 120.0, 40.0], ["M9", 160.0, 40.0],
  ["M9", 200.0, 40.0], ["M9", 240.0, 40.0], ["M9", 280.0, 40.0], ["M9", 320.0, 40.0],
  ["M9", 360.0, 40.0], ["M9", 400.0, 40.0], ["M9", 440.0, 40.0],
  ["M9", 40.0, 80.0], ["M9", 80.0, 80.0], ["M9", 120.0, 80.0], ["M9", 160.0, 80.0],
  ["M9", 200.0, 80.0], ["M9", 240.0, 80.0], ["M9", 280.0, 80.0], ["M9", 320.0, 80.0],
  ["M9", 360.0, 80.0], ["M9", 400.0, 80.0], ["M9", 440.0, 80.0],
  ["M9", 40.0, 120.0], ["M9", 80.0, 120.0], ["M9", 120.0, 120.0], ["M9", 160.0, 120.0],
  ["M9", 200.0, 120.0], ["M9", 240.0, 120.0], ["M9", 280.0, 120.0], ["M9", 320.0, 120.0],
  ["M9", 360.0, 120.0], ["M9", 400.0, 120.0], ["M9", 440.0, 120.0],
]
