# The top with a credit maximum of 31, changed by ECO on release 1.2's routed top
include = ["signoff/ingress_packer.limits.toml", "signoff/ingress_packer.common.toml"]
design = "designs/ingress_packer_eco_credit31.json"

# The design names the patched copies that make eco-credit31-sources writes,
# and the netlist of record is the patched RTL's own synthesis.
[files]
synth = "build/eco_credit31/synth/ingress_packer.v"
def = "build/eco_credit31/final.def"
gds = "build/eco_credit31/final.gds"

# Only the credit cones change. Their old cells are removed and the new ones
# placed around them, so no start cell may move or change size. The clock tree
# gains the four new count flops on their neighbours' leaf nets, and the M8
# and M9 mesh, ports, pins and outline stay as they were.
[frozen]
start = "build/ingress_packer/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
except = ["u_read_scheduler.gen_port[*].credit_count[4]*"]
reason = "the fifth bit of each port's credit count is a new flop on the clock leaf of the other four"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 260

[[goal]]
figure = "cells_removed"
max = 150
