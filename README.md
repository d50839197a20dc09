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

## Release 2.3

Release 2.3 is commit `5e50cca`. It was built and judged by one run of
`make signoff SIGNOFF_FLAGS=--record` in a clean clone of that commit with an
empty `build/`, which took 170 minutes, and every one of its 13 steps passed
(record: [runs/release_2.3.rst](runs/release_2.3.rst)).

The release mends a fault of release 2.2 (design review R30): `LOCK_STATUS`
bits 5:4 kept the state from before a core reset, both while the reset lasted
and behind a gate that closed just after a short one. Each partition's ring
node now holds its copy of the pair at 00 while a synchronized copy of
`core_reset` is high, and the restart window after a core reset lasts 100
cycles, as a closing one does (`core_restart` is high until cycle r+102). The
testbench checks both cases in its `core_reset` and `skew_small` runs, which
fail on release 2.2's RTL. The new layout also needed two changes to the top's
trunk: its tree stage pads a branch while it is short of the latest at all,
and its ECO stage trims any tap more than 20 ps off the plan by swapping pad
Vt flavours, which share a footprint. The reference model now has the
specification's gearbox depth of 3 and credit maximum of 31.

**The block is signed off.** The partition `port_deskew` ends in **SIGNOFF
PASS** (28 checks) and the top `ingress_packer` in **SIGNOFF PASS** (29
checks, `levels` and `goals` among them) in the run, and `signoff run
--release` on the run's build passes at both levels (29 and 30 checks,
`record` among them). The top's drop reads 2.4606% on VDD and 2.4751%
on VSS against 2.5% at the macros' Liberty power in the sustained workload,
and 1.80% and 1.84% at the specification's macro powers. Solved flat, the
whole block reads 1.30% and 1.39% against 3%. `tb/pending` is empty. Flat
timing across the hierarchy, the clock targets with every gate enable, the
scan flush, the drop solves and the hand-off pass. The top keeps +99.8 ps of
setup at SS and +6.0 ps of hold at FF.

Open after 2.3: the top's mutant survivor 24 (an alignment in the cycle a
status push starts) has no testbench check yet, and the top's hold margin of
+6.0 ps at FF rests on the cluster branch's tap coming 19.5 ps after
`u_port2`'s at FF, while the taps are planned and checked at SS, where it
comes 15.6 ps before it (the record traces the path).

## Release 2.2

Release 2.2 is commit `d96c911` ([record](runs/release_2.2.rst)). It mends
five faults of release 2.1 (design review R25 to R29): a 100-cycle closing
window for each partition gate, the read scheduler's reset mask for a
one-cycle `core_rst_n` pulse, the `LOCK_STATUS` state bits and the last valid
alignment's `LANE_MAP` and `SKEW` in the status snapshot, and the ring
outputs at the southwest corner. Both levels ended in SIGNOFF PASS, and with
`--release`.

## Release 2.1

Release 2.1 is commit `a14641a` ([record](runs/release_2.1.rst)): release 2.0
with wider M5 straps over the output FIFO slices in the top's grid, so that
the top's static drop met its 2.5% share at the macros' Liberty power
([drop record](runs/closure_power.rst)). Both levels ended in SIGNOFF PASS,
and with `--release`.

## Release 2.0

Release 2.0 is commit `901dcaf` ([record](runs/release_2.0.rst)). It clocks
each macro pin only in the cycles that use it: the slices' `wclk` and `rclk`
have a write gate and a read gate below the cluster gate, and each lane
FIFO's `rclk` has a read gate beside its macro (doc/spec.rst). The RTL counts
31 credits itself, the release 1.3 testbench is locked under `tb/`, and both
levels are built from the RTL with no ECO of the function. Against release
1.3 the partition draws 34.14 mW in place of 36.11 (its macros 18.64 in place
of 20.47) and the top 232.55 mW in place of 255.81, in the workload's
sustained window ([power record](runs/power_recovery.rst)). Its partition
ended in SIGNOFF PASS (and PASS with `--release`) and its top in SIGNOFF OPEN
on the static drop alone, 2.509% on VDD against the 2.5% share at the
macros' Liberty power, with a `tool:` row in `tb/pending`.

## Release 1.3

Release 1.3 is commit `20ee71f` ([record](runs/release_1.3.rst)): release
1.2 (`1966e93`, [record](runs/release_1.2.rst)) with each port's credit
counter widened from 15 to 31 by an ECO on the routed top
([ECO record](runs/eco_credit31.rst)). Its partition ended in SIGNOFF PASS
and its ECO top in SIGNOFF OPEN on the static drop (2.94% on VDD and 2.92% on
VSS at Liberty power), as release 1.2's top did.

### Rebuilding a release

Each release is rebuilt from its own commit: `1966e93` for 1.2, `20ee71f`
for 1.3, `901dcaf` for 2.0, `a14641a` for 2.1, `d96c911` for 2.2 and
`5e50cca` for 2.3. Clone the repository, check out the release's commit and
run `make signoff SIGNOFF_FLAGS=--record` with an empty `build/`:

    git clone <repository> ipk && cd ipk
    git checkout 5e50cca
    make signoff SIGNOFF_FLAGS=--record

Release 1.3's ECO scripts, patches and sign-off configuration stay in
[eco/credit31/](eco/credit31/README.rst), outside the build and CI. They run
at `20ee71f`, so HEAD cannot rebuild release 1.3's top. If `build/` is a link to a
cache folder, that folder must be empty too, because stages are only redone
when the content of their inputs changes.

**RTL freeze.** The RTL under `rtl/` was frozen at `0288009`. One change
came after, with its reason in the commit (`3eb15f2`): a lane now drops its
lock when `SILENT_LIMIT` is written below its current silent count, which the
testbench showed it did not, against design review R6. Release 2.0 changed
the RTL again, for the reason that release 1.3's sign-off power report gives
(every macro clock pin toggling in every cycle): the credit counter counts to
31 in the RTL (`8b3253c`) and the macro clock gates (`572e7ec`). Release
2.2 changed it for the faults R25 to R28 of the design review: the closing
window (`b1cd211`), the reset mask (`6e61e56`), the state pair in the
snapshot (`ba50ad1`) and the lane map and skew copy (`2ab5b79`). Release 2.3
changed it for R30: the ring node's hold of the state pair during a core reset
and the closing-length window after a core reset (`d4049f0`).

## Targets

Every figure is from the release 2.3 run at `5e50cca` unless the row names
another source; release 2.2's are in its [record](runs/release_2.2.rst).
Figures that rest on the lane FIFO or slice macros use their typical-only
views and are estimates.

| target | limit | measured | from |
|---|---|---|---|
| port throughput (`FIGURE port_gbps`) | at least 212.5 Gb/s | 212.50048 | testbench `+test=workload` in the top's sign-off |
| credit to `out_valid`, uncontended | at most 5 cycles | 3 | testbench `+test=credit_stall` |
| testbench runs at both levels | every run passes | 21 of 21 (partition), 33 of 33 (top; all 12 runs also on its synthesized and routed netlists) | sign-off `bench`, `gatesim` |
| line and branch coverage | at least 90% each | 100% and 97.5% (partition), 100% and 98.1% (top) | sign-off `coverage` |
| mutants caught, all / control logic | at least 85% / 70% | 100% / 95% (partition), 93.3% / 95% (top; three survivors listed in the record, one of which, 24, still needs a check) | sign-off `mutants` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; with `--release` 29 | `make signoff`, `signoff run --release` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (`levels` and `goals` among them); with `--release` 30 | `make signoff`, `signoff run --release` |
| power, sustained window (the project's goals) | partition at most 35.0 mW, its macros at most 18.8 mW; top at most 236 mW | 34.21 / 18.63 mW; 231.59 mW | sign-off `power`, `goals` |
| setup, every mode and corner | no negative slack | +161.3 ps partition, +99.8 ps top | sign-off `slack` |
| hold, every mode and corner | no negative slack | +12.5 ps partition, +6.0 ps top | sign-off `slack` |
| flat timing, function mode, SS and FF | no negative slack, no unconstrained endpoint | setup +105.1 ps at SS, hold +4.6 ps at FF, lane inputs +42.7 ps at FF; 0 unconstrained | `make flat-timing` |
| flat timing, scan shift, SS and FF | no negative slack | hold +41.4 ps at SS, +4.6 ps at FF; setup +800.1 ps; 1096 D pins excepted by the shift constraints, none other unconstrained | same |
| clock slew at TT | at most 60 ps | 41.1 ps partition, 39.4 ps top | sign-off `electrical` |
| clk_core insertion, pin to every flop and macro | at most 600 ps (560 planned) | 551.3 ps routed, 558.1 ps at the placed tree | `make check-targets-final` (`check-clock-targets`) |
| clk_core skew across the block | at most 100 ps | 69.1 ps | same |
| clk_core skew within the top, within a partition | at most 80 ps (45 planned) | 37.8 ps (worst level, `u_port0`) | same |
| routed tap arrivals against the trunk plan | within 30 ps | at most 19.9 ps off (root tap, after the ECO stage's trim) | same |
| clock gate enables, setup at SS / hold at FF | no negative slack | top's seven gates at least +157.9 / +210.6 ps, lane FIFO read gates at least +252.6 / +107.3 ps | `check-gate-enables` |
| rx_clk insertion and skew per lane | at most 350 / 80 ps | 167.7 / 35.3 ps | `check-clock-targets` |
| clk_core flops behind a clock gate | at least 85% | 94.96% of 24,524 | `check-gated-share` |
| SLVT share of cells | at most 32% | 5.48% | `check-vt-share` |
| partition utilization, routed | 54% within one point | 53.55% | `check-channel-width` |
| outline area, partition / top | 10,400 to 11,900 / 84,000 to 95,000 um2 | 11,166 / 89,021 um2 | sign-off `goals` |
| channels between partitions | at most 12 um | 11.376 um | `check-channel-width` |
| core clock and ring pins | at the southwest corner | all 92 (`clk_core`, resets, `ring_clk`, `ring_in_*`, `ring_out_*`) on the west edge within 25 um of the corner | `make check-ingress_packer` (in CI) |
| static IR drop, partition share, sustained workload | at most 0.5% | 0.216% | sign-off `ir` |
| static IR drop, top share, sustained workload | at most 2.5% | 2.4606% (VDD) and 2.4751% (VSS) at the macros' Liberty power; 1.80% and 1.84% at the specification's macro powers | sign-off `ir`; `make ir-spec` |
| static IR drop, whole block solved flat, sustained workload | at most 3% per rail | 1.30% (VDD) and 1.39% (VSS) at the specification's macro powers; 2.43% and 2.42% at the macros' Liberty power, not judged | `make ir-flat` |
| DRC and LVS, both levels | clean | clean at both levels (the deck on sampled windows) | sign-off `drc`, `lvs` |
| scan chains flush, routed netlists | every chain | 12 of 12 partition, 51 of 51 top | `make scan-shift` |
| no control output unknown after reset | none | none; the testbench passes 12 of 12 runs in four states | `make check-xstate` (in CI), `make bench-four-state` at `5e50cca` outside the run |
| planned cells, partition / top | about 24,000 / 5,200 | 20,822 / 5,307 synthesized | sign-off `size` |

## Hand-off

`make handoff` collects each level's GDS,
LEF abstract, Liberty for each corner (the top's for `func` and `shift`),
routed netlist, SPEF for each corner, SDC for both modes and pin order under
`build/handoff/`, and fails when any of them is missing or empty or names a
file outside its folder. Each SDC there is written by the timer from the
routed database, with every port budget fixed to its reference pin, so that it
reads in a plain OpenSTA or OpenROAD session, and is read back without the
sign-off command with the same slack at every endpoint. Since release 2.0
both levels' views come from the release run's own build; release 1.3's top was
an ECO top whose views the step collected at `20ee71f` into
`build/handoff_eco_credit31/ingress_packer/`. The
[integration notes](doc/integration.rst) list each view and where it comes
from, and give the outline, pins, blockages, bump grid, clock entry, resets,
ring, scan chains, drop share and open items. The core clock trunk is planned
in the [trunk plan](doc/trunk_plan.rst), and its routed taps, insertion, skew
and gate enable slacks are in the release records
([1.2](runs/release_1.2.rst), [1.3](runs/release_1.3.rst),
[2.0](runs/release_2.0.rst), [2.1](runs/release_2.1.rst),
[2.2](runs/release_2.2.rst), [2.3](runs/release_2.3.rst)). The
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
sign-off command on the partition and then on the top, the top's drop with the
macros at the specification's powers (`make ir-spec`), the whole block's drop
solved flat (`make ir-flat`), and the project's own checks (`check-targets` on
the routed netlists, `scan-shift`, `flat-timing`) and `make handoff` (see
Hand-off). It lists a verdict for every step. The release 2.3 run took 170
minutes with 6 threads (sign-off at 4). The runs of earlier releases took 55
minutes (2.2), 84 (2.1), 159 (2.0) and 261 (1.3, which went on with the
credit31 ECO on the routed top) on other hosts. `SIGNOFF_FLAGS=--record`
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
