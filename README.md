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

![Routed top](runs/ingress_packer_route.png)

The four partitions stand against the south edge, where the lanes enter,
and the slice cluster sits under the output pins on the north edge, with
the write buses and read data routed in the strip between them.

**Status.** The design is not signed off as a whole. Both levels are routed
to GDS with scan and their clock trees, and the sign-off command has run
whole on each. The partition `port_deskew` ends in **SIGNOFF PASS** at
`4ac7ca0` ([record](runs/port_deskew_signoff.rst)). The top ends in
**SIGNOFF OPEN** at `952ca6f`: 27 checks pass, and two stay open, the
top's static drop (6.35% against 2.4%) and the inputs that reach a partition
pin or the clock root with no buffer at the top
([record](runs/ingress_packer_signoff.rst)). Flat timing across the hierarchy
misses setup by 12.1 ps on two scan outputs in function mode and misses hold
in scan shift. Every open item stands in [signoff/pending](signoff/pending)
with its figure and cause.

**RTL freeze.** The RTL under `rtl/` is frozen at commit `0288009`, the last
commit that changed it. A change to it from here on needs a reason from a
sign-off report, a review or a failing test, named in its commit message.

## Targets

Each figure names the run that made it (records in [runs/](runs/README.rst))
and the commit it was run at. Figures that rest on the lane FIFO or slice
macros use their typical-only views and are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| port throughput (`FIGURE port_gbps`) | at least 212.5 Gb/s | 212.50048 | testbench `+test=workload`, both sign-off runs |
| credit to `out_valid`, uncontended | at most 5 cycles | 3 | testbench `+test=credit_stall` |
| testbench runs at both levels | every run passes | all pass, also in four states | whole sign-off runs, `make bench-four-state` |
| line and branch coverage | at least 90% each | 100% and 98.0% (partition), 100% and 98.4% (top) | whole sign-off runs; `make ci` |
| mutants caught, all / control logic | at least 85% / 70% | 96.7% / 80% (partition), 100% / 95% (top) | whole sign-off runs |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | [partition](runs/port_deskew_signoff.rst) `4ac7ca0` |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass, ir and electrical open | [top](runs/ingress_packer_signoff.rst) `952ca6f` |
| setup, every mode and corner | no negative slack | +167 ps partition, +11.8 ps top | whole sign-off runs |
| hold, every mode and corner | no negative slack | +12.0 ps partition, +19.4 ps top | whole sign-off runs |
| flat timing, function mode, SS and FF | no negative slack | setup -12.1 ps at SS (two scan outputs of `u_port3`), hold +13.0 ps, lane inputs +33.2 ps at FF | `make flat-timing` on the `952ca6f` run |
| flat timing, scan shift | no negative slack | hold -246 ps at SS (synchronizer and lane D pins, scan outputs) | same, open |
| clock slew at TT | at most 60 ps | 51.3 ps partition, 27.1 ps top | whole sign-off runs |
| clk_core insertion, pin to every flop and macro | at most 600 ps | 574.2 ps | `make check-clock-targets`, routed top `952ca6f` |
| clk_core skew across the block | at most 100 ps | 45.4 ps | same |
| clk_core skew within the top, within a partition | at most 80 ps | 26.9 ps (worst level) | same |
| routed tap arrivals against the trunk plan | within 30 ps | at most 21.6 ps off | same |
| regional gate enables, setup at SS / hold at FF | no negative slack | G0 to G3 at least +411.9 / +271.3 ps, cluster gate +91.9 / +243.8 ps | gate enable report of the routed top, `952ca6f` |
| rx_clk insertion and skew per lane | at most 350 / 80 ps | 182.6 / 57.2 ps | same |
| clk_core flops behind a clock gate | at least 85% | 95.0% | `make check-gated-share`, routed netlists `952ca6f` |
| SLVT share of cells | at most 32% | 5.65% | `make check-vt-share`, routed `952ca6f` |
| partition utilization | 54% | 67.1% routed (54.0% at floorplan) | `make check-channel-width`, missed, pending |
| channels between partitions | at most 12 um | 11.376 um | same |
| static IR drop, partition share | at most 0.6% | 0.316% | [partition](runs/port_deskew_signoff.rst) `4ac7ca0` |
| static IR drop, top share | at most 2.4% | 6.35% | [top](runs/ingress_packer_signoff.rst) `952ca6f`, open |
| DRC and LVS, both levels | clean | clean (deck on sampled windows) | whole sign-off runs |
| scan chains flush, routed netlists | every chain | 12 of 12 partition, 51 of 51 top | `make scan-shift` |
| no control output unknown after reset | none | none | `make check-xstate` |
| planned cells, partition | about 24,000 | 20,639 synthesized (depth 3) | partition sign-off |

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the project's check scripts and their self-tests
(the scan and flat timing checks' too), the four-state reset check, the
partition's synthesis and placement with the flow checks and the floorplan
and scan check, equivalence of the partition netlists with the RTL, a scan
flush of the placed partition, the early sign-off of both levels, and the
sign-off command's design, testbench, coverage and mutant checks at both
levels.

`make signoff` builds both levels from the sources to GDS, runs the sign-off
command on the partition and then on the top, and runs the project's own
checks (`check-targets` on the routed netlists, `scan-shift`, `flat-timing`)
and `make handoff`, which collects each level's GDS, LEF, Liberty for each
corner, routed netlist, parasitics and SDC for both modes under
`build/handoff/`. It lists a verdict for every step and takes about two hours.

Other targets: `make final-port_deskew`, `make final-ingress_packer` and the
stages before them (`flow/*/targets.mk`, `flow/*/post.mk`), `make
bench-four-state` (every testbench run in four states), `make model` (the
Murphi models, outside CI), `make check-targets`.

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
