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

## Release 2.0 (in progress)

Release 2.0 clocks each macro pin only in the cycles that use it: the slices'
`wclk` and `rclk` get a write gate and a read gate below the cluster gate, and
each lane FIFO's `rclk` gets a read gate in the partition (doc/spec.rst). The
RTL counts to 31 credits itself, and the release 1.3 testbench is locked under
`tb/`. HEAD has the RTL, constraint and flow-check changes, but neither level
has been rebuilt from it yet, so HEAD has no layout figures and is not signed
off. The figures below are release 1.3's, from its own commit.

## Release 1.3

Release 1.3 is commit `20ee71f`. Its figures come from one run of `make
signoff SIGNOFF_FLAGS=--record` in a clean clone of that commit with an empty
`build/`, which took 261 minutes (record:
[runs/release_1.3.rst](runs/release_1.3.rst)). It is release 1.2 with one
functional ECO on the routed top: each port's credit counter counts to 31 in
place of 15, for a FEC decoder that buffers 31 words a port
([ECO record](runs/eco_credit31.rst)). The run rebuilt release 1.2's levels,
whose routed DEFs are byte-identical to release 1.2's, then made the ECO on
the routed top by a scripted stage (246 cells added, 136 removed, none moved
or resized, the partitions, clock trunk and grid untouched;
[picture](runs/ingress_packer_eco_credit31.png)) and judged it
with its own sign-off configuration
(`signoff/ingress_packer_eco_credit31.toml` at that commit), which
includes the locked limits, a `[frozen]` table and the ECO's cell-count
goals. Equivalence proves the ECO netlist equal to the patched RTL. At that
commit the frozen RTL, testbench and scripts still rebuilt release 1.2
exactly, and the change was a patch of the RTL and one of the testbench,
applied to copies. Since `8b3253c` the RTL under `rtl/` counts 31 credits
itself and the testbench under `tb/` is the patched one, so HEAD builds both
levels from the sources with no ECO step on the top.

**The block is not signed off.** The partition `port_deskew` ends in
**SIGNOFF PASS** (28 checks) and serves release 1.3 unchanged. The ECO top
`ingress_packer_eco_credit31`, which is release 1.3's top, ends in **SIGNOFF
OPEN**: 29 checks pass, `frozen`, `goals` and `levels` among them, and one
stays open, the top's static drop, as in release 1.2. The sign-off command
counts each macro at its Liberty power (5.5 mW a slice, 5.1 mW a lane FIFO
in the sustained workload) and has no setting that counts it at the
specification's 2 mW and 3 mW. At the Liberty power the ECO top's drop is
2.94% on VDD and 2.92% on VSS against its 2.5% share, worst at the slices.
The item stands in [tb/pending](tb/pending) with a reason that
starts with `tool:`, and the flat solve stands in for it: the whole block,
with the partitions' grids in place and each macro at the specification's
power, reads 1.43% on VDD and 1.55% on VSS (2.91% and 2.86% at Liberty
power, not judged) against 3% per rail. Because an item is open,
`signoff run --release` was not run. Flat timing across the hierarchy, the
clock targets with the gate enables, the scan flush, the drop solves and the
hand-off pass on the ECO top, and the release levels' project checks pass as
in release 1.2 ([drop record](runs/closure_power.rst)).

The release 1.2 top (`ingress_packer`, 15 credits) was judged in the same
run, with release 1.2's verdict and figures to the last digit (SIGNOFF OPEN,
28 pass, `ir` open). Release 1.2 is commit `1966e93`
([record](runs/release_1.2.rst)), whose levels this run rebuilt byte for
byte.

### Rebuilding a release

Releases 1.2 and 1.3 are rebuilt from their own commits, `1966e93` for 1.2
and `20ee71f` for 1.3. Clone the repository, check out the release's commit
and run `make signoff SIGNOFF_FLAGS=--record` with an empty `build/`:

    git clone <repository> ipk && cd ipk
    git checkout 20ee71f
    make signoff SIGNOFF_FLAGS=--record

Release 1.3's ECO stage and its sign-off configuration exist only in its own
commit, so HEAD cannot rebuild release 1.3's top. If `build/` is a link to a
cache folder, that folder must be empty too, because stages are only redone
when the content of their inputs changes.

**RTL freeze.** The RTL under `rtl/` was frozen at `0288009`. One change
came after, with its reason in the commit (`3eb15f2`): a lane now drops its
lock when `SILENT_LIMIT` is written below its current silent count, which the
testbench showed it did not, against design review R6.

## Targets

Every figure is from the release 1.3 run at `20ee71f` unless the row names
another source. The top's figures are the ECO top's (release 1.3's top);
release 1.2's are in its [record](runs/release_1.2.rst). The `eco-credit31-*`
steps in the last column are release 1.3's and run only at `20ee71f`. Figures that rest
on the lane FIFO or slice macros use their
typical-only views and are estimates.

| target | limit | measured | from |
|---|---|---|---|
| port throughput (`FIGURE port_gbps`) | at least 212.5 Gb/s | 212.50048 | testbench `+test=workload` in the top's sign-off |
| credit to `out_valid`, uncontended | at most 5 cycles | 3 | testbench `+test=credit_stall` |
| testbench runs at both levels | every run passes | 21 of 21 (partition), 33 of 33 (top, the patched testbench on the patched RTL; all 12 runs also on its synthesized and routed netlists) | sign-off `bench`, `gatesim` |
| line and branch coverage | at least 90% each | 100% and 98.0% (partition), 100% and 98.4% (top) | sign-off `coverage` |
| mutants caught, all / control logic | at least 85% / 70% | 100% / 95% (partition), 100% / 95% (top) | sign-off `mutants` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `make signoff` |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass (`frozen`, `goals`, `levels` among them), the static drop open (`tool:`) | `make signoff` (`eco-credit31-signoff`) |
| ECO cells added / removed / moved / resized | at most 260 / 150 / 0 / 0 | 246 / 136 / 0 / 0 | sign-off `frozen`, `goals` |
| setup, every mode and corner | no negative slack | +138.1 ps partition, +38.7 ps top (+36.7 before the ECO) | sign-off `slack` |
| hold, every mode and corner | no negative slack | +12.3 ps partition, +22.7 ps top (22.657 ps; 22.712 before the ECO) | sign-off `slack` |
| flat timing, function mode, SS and FF | no negative slack | setup +41.1 ps at SS, hold +12.3 ps at FF, lane inputs +44.1 ps at FF | `make eco-credit31-flat-timing` |
| flat timing, scan shift, SS and FF | no negative slack | hold +49.3 ps at SS, +12.3 ps at FF; setup +830.6 ps | `make eco-credit31-flat-timing` |
| clock slew at TT | at most 60 ps | 39.0 ps partition, 35.0 ps top | sign-off `electrical` |
| clk_core insertion, pin to every flop and macro | at most 600 ps | 538.4 ps | `make eco-credit31-clock-targets` on the ECO top |
| clk_core skew across the block | at most 100 ps | 67.0 ps | same |
| clk_core skew within the top, within a partition | at most 80 ps | 40.2 ps (worst level, `u_port0`) | same |
| routed tap arrivals against the trunk plan | within 30 ps | at most 13.4 ps off (`u_port3`) | same |
| regional gate enables, setup at SS / hold at FF | no negative slack | G0 to G3 at least +450.7 / +250.4 ps, cluster gate +67.2 / +232.4 ps | `make eco-credit31-clock-targets` (`check-gate-enables`) |
| rx_clk insertion and skew per lane | at most 350 / 80 ps | 167.7 / 38.9 ps | `make eco-credit31-clock-targets` |
| clk_core flops behind a clock gate | at least 85% | 94.99% of 24,340 (95.00% of 24,336 before the ECO) | `make check-gated-share` on the ECO netlist, run on the release build after the run |
| SLVT share of cells | at most 32% | 5.87% (5.82% before the ECO) | `make check-vt-share` on the ECO netlist, run on the release build after the run |
| partition utilization, routed | 54% within one point | 53.57% | `make check-channel-width` |
| outline area, partition / top | 10,400 to 11,900 / 84,000 to 95,000 um2 | 11,105 / 89,021 um2 | sign-off `goals` |
| channels between partitions | at most 12 um | 11.376 um | `make check-channel-width` |
| static IR drop, partition share, sustained workload | at most 0.5% | 0.233% | sign-off `ir` |
| static IR drop, top share, sustained workload | at most 2.5% | 2.94% (VDD) and 2.92% (VSS) at the macros' Liberty power; 1.81% and 1.86% at the specification's macro powers | sign-off `ir` (open, `tool:`); `make eco-credit31-ir-spec` |
| static IR drop, whole block solved flat, sustained workload | at most 3% per rail | 1.43% (VDD) and 1.55% (VSS) at the specification's macro powers; 2.91% and 2.86% at the macros' Liberty power, not judged | `make eco-credit31-ir-flat` (stands in for the top's `ir`) |
| DRC and LVS, both levels | clean | clean at both levels (the deck on sampled windows) | sign-off `drc`, `lvs` |
| scan chains flush, routed netlists | every chain | 12 of 12 partition, 51 of 51 top | `make scan-shift`, `make eco-credit31-scan` |
| no control output unknown after reset | none | none, on release 1.2's RTL and on the patched RTL; the patched testbench passes 12 of 12 runs in four states | `make check-xstate` (the patched RTL's by `XSTATE_RTL`, at `8f72089`); `make eco-credit31-bench-four-state` at `9a18e5f`; both outside the run |
| planned cells, partition / top | about 24,000 / 5,200 | 20,616 / 5,200 synthesized (5,165 before the ECO) | sign-off `size` |

## Hand-off

`make handoff` collects each level's GDS,
LEF abstract, Liberty for each corner (the top's for `func` and `shift`),
routed netlist, SPEF for each corner, SDC for both modes and pin order under
`build/handoff/`, and fails when any of them is missing or empty or names a
file outside its folder. Each SDC there is written by the timer from the
routed database, with every port budget fixed to its reference pin, so that it
reads in a plain OpenSTA or OpenROAD session, and is read back without the
sign-off command with the same slack at every endpoint. Release 1.3's top
was the ECO top. At `20ee71f` its views were collected by the same step and
check into `build/handoff_eco_credit31/ingress_packer/`, and the step stopped
unless its abstract equalled the release top's, because the ECO changed no
port, pin or outline. The partition's views in `build/handoff/port_deskew/`
served releases 1.2 and 1.3 alike. The
[integration notes](doc/integration.rst) list each view and where it comes
from, and give the outline, pins, blockages, bump grid, clock entry, resets,
ring, scan chains, drop share and open items. The core clock trunk is planned
in the [trunk plan](doc/trunk_plan.rst), and its routed taps, insertion, skew
and gate enable slacks are in the release records
([1.2](runs/release_1.2.rst), [1.3](runs/release_1.3.rst)). The
picture at the head of this page is the trunk alone over the floorplan
(`make picture-trunk-ingress_packer`).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the project's check scripts and their self-tests
(the scan and flat timing checks' too), the four-state reset check, the
proof of the deskew controller's invariants (`make check-invariants`), the
partition's synthesis and placement with the flow checks and the floorplan
and scan check, equivalence of the partition netlists with the RTL, a scan
flush of the placed partition, the early sign-off of both levels, and the
sign-off command's design, testbench, coverage and mutant checks at both
levels.

`make signoff` builds both levels from the sources to GDS, with the ECO stage
on each routed database (`flow/common/eco.tcl`: sizing, buffering and hold
cells in function mode and in scan shift, with incremental routing), runs the
sign-off command on the partition and then on the top, the top's drop with
the macros at the specification's powers (`make ir-spec`), the whole block's
drop solved flat (`make ir-flat`), and the project's own checks
(`check-targets` on the routed netlists, `scan-shift`, `flat-timing`) and
`make handoff` (see Hand-off). It lists a verdict for every step. The
release 1.2 run took 159 minutes, and the release 1.3 run, which went on
with the credit31 ECO on the routed top, took 261. `SIGNOFF_FLAGS=--record`
writes the sign-off figures to `runs/signoff.csv`.

Other targets: `make final-port_deskew`, `make final-ingress_packer` and the
stages before them (`flow/*/targets.mk`, `flow/*/post.mk`), `make
bench-four-state` (every testbench run in four states), `make model` (the
Murphi models, outside CI), `make check-targets`, `make
picture-trunk-ingress_packer` (the trunk picture above).

Required tools: the machine's `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Verilator, SymbiYosys with Yices, Python 3
with pytest (CI takes Debian's `python3-pytest` where pip is refused) and, for
the models, the Debian package `rumur`. The synthesis, layout, simulation and
equivalence tools and the steps each one runs are listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a cache
folder. Stages are redone when the content of their inputs changes.

## Contents

| folder | what |
|---|---|
| `doc/` | specification, interfaces, floorplan, trunk plan, design review, protocol models, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `design.json`, `designs/` | self-checking top testbench, the open-item list (`tb/pending`) and the level descriptions |
| `model/` | word-level reference model and the Murphi models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | floorplan generators, grid, scan, placement, clock tree and routing scripts |
| `scripts/` | the project's own target checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool-specific make include, synthesis script and versions |
