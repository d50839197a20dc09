include = "signoff/port_deskew.limits.toml"
design = "designs/port_deskew.json"

[files]
synth = "build/port_deskew/synth.v"
def = "build/port_deskew/final.def"
gds = "build/port_deskew/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/port_deskew.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_deskew.shift.sdc"]

# Lane FIFO: the kit's abstract and typical timing, with our own model
# because the shipped one has other ports
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/common/fakeregfile_128x64.sv"]

# Port budgets of the partition, split from the top's cycle in the plan
[[timing.port]]
name = ["rx_data_*", "rx_valid_*"]
modes = ["func"]
input_ns = [0.060, 0.420]
against = "pin"

[[timing.port]]
name = ["pack_slot", "core_reset", "core_restart"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["pack_valid", "pack_data*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["lane_lock*"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["ring_reset", "ring_in_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Scan ports are observed only in shift. In function mode they keep the
# clock of their chain and a hold check, and their setup is cut in the SDC
[[timing.port]]
name = ["scan_in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_out_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

# In shift every port that is not a clock, mode pin or reset is timed on scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every input is driven by a top buffer of this size and every output sees
# a short wire and one buffer input at the top
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# The lane pin registers hang on a shallow branch of their rx_clk, away from
# the tree's mean, because lane budgets count from the clock pin
[[timing.offset]]
name = ["u_lane*.rx_valid_pin*", "u_lane*.rx_data_pin*"]
reason = "pin registers of the lanes, timed against the rx_clk pin"

# Resets
[[crossing]]
scheme = "reset"
from = ["rx_rst_n_*"]
modes = ["func"]
reason = "each lane reset is asserted from outside and released through its own two-flop synchronizer on rx_clk"

# Lane FIFO pointers and lane state into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.write_pointer_gray"]
reason = "Gray-coded write pointer, one bit changes for each word written"

[[crossing]]
scheme = "synchroniser"
from = ["u_deskew.free_pointer_gray"]
reason = "Gray-coded read pointer back into each lane for the full test"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.overrun"]
reason = "overrun is a level held while the FIFO stays full"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.lane_lock"]
reason = "lane lock is a slow level, taken by the core as a restart cause and by the ring as status"

# Settings from the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.settings_toggle"]
reason = "settings change toggle into each lane and the core"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.marker_interval", "u_ring_node.lock_config", "u_ring_node.silent_limit"]
reason = "settings are held in the ring domain and loaded only after the synchronized change toggle or at the end of a restart"

# Status into the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_status_push.push_request"]
reason = "status push request into the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_push_sync.stage2"]
reason = "the ring returns its synchronized request to the core as the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_status_push.push_alignment", "u_status_push.push_lane_map", "u_status_push.push_skew", "u_status_push.push_restarts", "u_status_push.push_realigns", "u_status_push.push_drops", "u_status_push.push_errors"]
reason = "the core loads the snapshot only while request and acknowledge are both low, and the ring takes it a cycle after its synchronized request rises"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset"]
to = ["u_ring_node.u_core_reset_sync.stage1"]
reason = "the core reset is a level of at least one clk_core cycle, which the ring node takes only to hold its copy of the controller state at 00 while the core is in reset. A pulse shorter than a ring_clk cycle may be missed, and the first push after the reset then carries the state"

[[crossing]]
scheme = "qualified"
from = ["u_status_push.push_state"]
reason = "the acquiring and aligned pair is loaded into the snapshot together, only while request and acknowledge are both low, and the ring takes both bits on one edge a cycle after its synchronized request rises, so a read returns a state the controller was in"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the scan ports stand in the RTL with their outputs tied low"

# The top feeds every M6 pin of the partition from its M7 straps, so the
# drop is taken from those pins, as it is when no sources are given. The
# bumps lie above the top's M8 and M9 and count against the top's share.
[power]
# Power is taken over the workload's sustained traffic, which draws more
# than its bring-up (gates closed until lock) and drain.
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

# Power goals of release 2.0, the project's own. Each lane FIFO's read clock
# pin is gated on its reads, so the macros' power in the sustained window
# falls from release 1.3's 20.4 mW toward the 18.6 mW that the Liberty gives
# for reads in 83% of cycles; the bounds keep 0.2 mW over that estimate for
# the gates' own power and the signal pins.
[[goal]]
figure = "macro_power_mw"
max = 18.8

[[goal]]
figure = "power_mw"
max = 35.0
