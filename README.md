# Ingress deskew and packer

`ingress_packer` takes sixteen 64-bit SerDes lanes at 830.08 MHz, four for
each of four 200GbE ports, removes the lane-to-lane skew of each port,
restores the logical lane order, strips the alignment markers and packs every
port's stream into 1024-bit words for a channelized FEC decoder, one word per
cycle at most on a credit-controlled output bus. The block is built in ASAP7
at 1.0 GHz. Each port is served by a copy of the hardened partition
`port_deskew` (lane inputs, 128x64 lane FIFOs, deskew controller, crossbar,
gearbox), and the top holds the core clock root with its regional gates, the
write calendar, an output FIFO of sixteen 64x64 slice macros and the read
scheduler. A register ring on its own clock runs through the top and the
four partitions.

![Routed top](runs/ingress_packer_trunk.png)

The four partitions stand against the south edge, where the lanes enter,
and the slice cluster sits under the output pins on the north edge, with
the write buses and read data routed in the strip between them.

**Status.** The design is not signed off as a whole. The RTL, testbench, models,
constraints and the flow through global placement are complete at both
levels, and CI runs them. The partition `port_deskew` is routed to GDS and
its whole sign-off run at commit `4807d4f` ends in **SIGNOFF PASS**
([record](runs/port_deskew_signoff.rst)). The top has been taken through its
clock trunk, routing and GDS on views of an older partition build, and has
not yet been through the sign-off command. Every open item stands in
[signoff/pending](signoff/pending) with its reason.

## Targets

Each figure names the run that made it (records in [runs/](runs/README.rst))
and the commit it was run at. Figures that rest on the lane FIFO or slice
macros use their typical-only views and are estimates. The routed figures
come from databases built before the last RTL and floorplan commits, so
they are the state of those runs, not of this checkout's next build.

| target | limit | measured | run, commit |
|---|---|---|---|
| port throughput (`FIGURE port_gbps`) | at least 212.5 Gb/s | 212.50048 | testbench `+test=workload` |
| credit to `out_valid`, uncontended | at most 5 cycles | 3 | testbench `+test=credit_stall` |
| testbench, twelve runs at both levels | every run passes | 12 of 12, also in four states | `make ci`, `make bench-four-state` at `50ecbce` |
| mutants caught, all / control logic | at least 85% / 70% | pass at both levels | `make ci` at `50ecbce` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | [whole sign-off](runs/port_deskew_signoff.rst) `4807d4f` |
| setup, partition, every mode and corner | no negative slack | +167 ps (sign-off) | same |
| hold, partition, every mode and corner | no negative slack | +12.0 ps (sign-off) | same |
| clock slew at TT, partition | at most 60 ps | 51.3 ps | same |
| setup at SS and hold at FF, top (extracted, not sign-off) | no negative slack | +12.5 ps, +28.5 ps | [trunk](runs/ingress_packer_trunk.rst) `b6e7a0b` |
| clk_core insertion, pin to every flop and macro | at most 600 ps | 581.2 ps | [trunk](runs/ingress_packer_trunk.rst) `b6e7a0b`, `make check-clock-targets` |
| clk_core skew across the block | at most 100 ps | 55.1 ps | same |
| clk_core skew within the top, within a partition | at most 80 ps | 27.9 ps, 29.8 ps | same |
| routed tap arrivals against the trunk plan | within 30 ps | at most 15.4 ps off | same |
| regional gate enables, setup at SS / hold at FF | no negative slack | G0 to G3 +371 / +276 ps, cluster +76.8 / +213.6 ps | same |
| rx_clk insertion and skew per lane | at most 350 / 80 ps | 176.4 / 44.5 ps | same |
| clk_core flops behind a clock gate | at least 85% | 93.99% | `make check-gated-share`, placed netlists `e521938` |
| SLVT share of cells | at most 32% | 0.05% partition, 1.61% whole block | `make check-vt-share`, placed `e521938` |
| partition utilization | 54% | 63.6% placed, 67.1% routed (54.0% at floorplan) | missed, pending |
| channels between partitions | at most 12 um | 11.376 um | `make check-channel-width` |
| static IR drop, partition share | at most 0.6% | 0.316% | [whole sign-off](runs/port_deskew_signoff.rst) `4807d4f`, [IR fix](runs/port_deskew_ir.rst) |
| static IR drop, top share | at most 2.4% | not run | open |
| routing layers | partition M1 to M6, top M7, M8 and M9 power | held by the flow settings | `make check-port_deskew` |
| DRC, top | clean | 24 router faults between paired slice blockages | [trunk](runs/ingress_packer_trunk.rst), open |
| planned cells, partition | about 24,000 | 20,657 synthesized (depth 3) | [placement](runs/port_deskew_place.rst) |

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the project's check scripts and their self-tests,
the four-state reset check, the partition's synthesis and placement with the
flow checks and the floorplan and scan check, equivalence of the partition
netlists with the RTL, the early sign-off of both levels, and the sign-off
command's design, testbench and mutant checks at both levels.

Other targets: `make place-port_deskew`, `make place-ingress_packer`, the
partition's clock tree, routing and views (`flow/port_deskew/post.mk`),
`make bench-four-state` (every testbench run in four states), `make model`
(the Murphi models, outside CI), `make check-targets`.

Required tools: the machine's `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Verilator, Python 3.11 and, for the
models, the Debian package `rumur`. The synthesis, layout, simulation and
equivalence tools and the steps each one runs are listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a cache
folder. Stages are redone when the content of their inputs changes.

## Contents

| folder | what |
|---|---|
| `doc/` | specification, interfaces, floorplan, trunk plan, design review, protocol models, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `design.json`, `designs/` | self-checking top testbench and the level descriptions |
| `model/` | word-level reference model and the Murphi models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | floorplan generators, grid, scan, placement, clock tree and routing scripts |
| `scripts/` | the project's own target checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool-specific make include, synthesis script and versions |
