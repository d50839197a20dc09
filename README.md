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

![Floorplan of the top with its clock trunk](runs/ingress_packer_trunk_only.png)

The four partitions stand against the south edge, where the lanes enter,
over a band of lane input buffers, and the slice cluster sits under the output
pins on the north edge, with the write buses and read data routed in the
strip between them. The picture shows the outline, the partitions and the
slices with the core clock trunk, its gates and taps
([routed top](runs/ingress_packer_route.png), [routed
partition](runs/port_deskew_route.png)).

**Status.** The design is not signed off as a whole. The partition
`port_deskew` ends in **SIGNOFF PASS** (28 checks) at `9396c39`. The top ends
in **SIGNOFF OPEN** at `a2c7ba8`: 28 checks pass and one stays open, the top's
static drop, which the sign-off command counts with each macro at its Liberty
power (2.76% on VDD and 2.88% on VSS, against 2.5%) and has no setting to
count at the specification's 2 mW and 3 mW. At the specification's macro
powers the project's own analysis gives 1.84% and 2.02% (`make ir-spec`,
[record](runs/closure_power.rst)); the item stands in
[signoff/pending](signoff/pending) with that reason. Both runs were made with
`signoff run --record` in a clean checkout of the named commit; the top was
built there at `a2c7ba8` on the partition built at `9396c39`. Flat timing
across the hierarchy, the clock targets and every other project check pass.

**RTL freeze.** The RTL under `rtl/` was frozen at `0288009`. One change
came after, with its reason in the commit (`3eb15f2`): a lane now drops its
lock when `SILENT_LIMIT` is written below its current silent count, which the
testbench showed it did not, against design review R6.

## Targets

Each figure names the run that made it (records in [runs/](runs/README.rst))
and the commit it was run at. Figures that rest on the lane FIFO or slice
macros use their typical-only views and are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| port throughput (`FIGURE port_gbps`) | at least 212.5 Gb/s | 212.50048 | testbench `+test=workload`, both sign-off runs |
| credit to `out_valid`, uncontended | at most 5 cycles | 3 | testbench `+test=credit_stall` |
| testbench runs at both levels | every run passes | 21 of 21 (partition), 33 of 33 (top) | whole sign-off runs |
| line and branch coverage | at least 90% each | 100% and 98.0% (partition), 100% and 98.4% (top) | whole sign-off runs; `make ci` |
| mutants caught, all / control logic | at least 85% / 70% | 96.7% / 80% (partition), 100% / 95% (top) | whole sign-off runs |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | [partition](runs/closure_floorplan.rst) `9396c39` |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, the static drop open (`tool:`) | [top](runs/closure_timing.rst) `a2c7ba8` |
| setup, every mode and corner | no negative slack | +138.1 ps partition, +85.5 ps top | whole sign-off runs |
| hold, every mode and corner | no negative slack | +12.3 ps partition, +25.0 ps top | whole sign-off runs |
| flat timing, function mode, SS and FF | no negative slack | setup +88.5 ps at SS, hold +12.3 ps at FF, lane inputs +44.1 ps at FF | `make flat-timing` on both sign-off runs, [record](runs/closure_timing.rst) |
| flat timing, scan shift, SS and FF | no negative slack | hold +49.3 ps at SS, +12.3 ps at FF; setup +834 ps | same |
| clock slew at TT | at most 60 ps | 39.0 ps partition, 28.2 ps top | whole sign-off runs |
| clk_core insertion, pin to every flop and macro | at most 600 ps | 537.4 ps | `make check-clock-targets`, routed top `a2c7ba8`, [record](runs/closure_clock.rst) |
| clk_core skew across the block | at most 100 ps | 57.4 ps | same |
| clk_core skew within the top, within a partition | at most 80 ps | 40.2 ps (worst level, a partition) | same |
| routed tap arrivals against the trunk plan | within 30 ps | at most 12.4 ps off | same |
| regional gate enables, setup at SS / hold at FF | no negative slack | G0 to G3 at least +472.2 / +258.0 ps, cluster gate +96.3 / +238.9 ps | gate enable report of the routed top, `a2c7ba8` |
| rx_clk insertion and skew per lane | at most 350 / 80 ps | 167.7 / 38.9 ps | same |
| clk_core flops behind a clock gate | at least 85% | 95.0% | `make check-gated-share`, routed netlists `a2c7ba8` |
| SLVT share of cells | at most 32% | 5.74% | `make check-vt-share`, same |
| partition utilization, routed | 54% within one point | 53.57% | `make check-channel-width`, same |
| outline area, partition / top | 10,400 to 11,900 / 84,000 to 95,000 um2 | 11,105 / 89,021 um2 | sign-off's `die_area_um2` goals |
| channels between partitions | at most 12 um | 11.376 um | `make check-channel-width` |
| static IR drop, partition share | at most 0.5% | 0.227% | [partition](runs/closure_floorplan.rst) `9396c39` |
| static IR drop, top share | at most 2.5% | 2.76% (VDD) and 2.88% (VSS) at the macros' Liberty power (pending, `tool:`); 1.84% and 2.02% at the specification's macro powers | [record](runs/closure_power.rst) `a2c7ba8` |
| DRC and LVS, both levels | clean | clean at both levels (deck on sampled windows) | whole sign-off runs |
| scan chains flush, routed netlists | every chain | 12 of 12 partition, 51 of 51 top | `make scan-shift`, `a2c7ba8` |
| no control output unknown after reset | none | none | `make check-xstate` |
| planned cells, partition / top | about 24,000 / 5,200 | 20,616 / 5,165 synthesized | sign-off's size check |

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

`make signoff` builds both levels from the sources to GDS, with the ECO stage
on each routed database (`flow/common/eco.tcl`: sizing, buffering and hold
cells in function mode and in scan shift, with incremental routing), runs the
sign-off command on the partition and then on the top, the top's drop with
the macros at the specification's powers (`make ir-spec`), and the project's
own checks (`check-targets` on the routed netlists, `scan-shift`,
`flat-timing`) and `make handoff`, which collects each level's GDS, LEF,
Liberty for each corner, routed netlist, parasitics and SDC for both modes
under `build/handoff/`. It lists a verdict for every step and takes about two
hours.

Other targets: `make final-port_deskew`, `make final-ingress_packer` and the
stages before them (`flow/*/targets.mk`, `flow/*/post.mk`), `make
bench-four-state` (every testbench run in four states), `make model` (the
Murphi models, outside CI), `make check-targets`, `make
picture-trunk-ingress_packer` (the trunk picture above).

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
