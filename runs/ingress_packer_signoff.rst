ingress_packer: first pass through sign-off
===========================================

The top was rebuilt with ``make final-ingress_packer views-final-ingress_packer``
on the routed partition's views (``make views-final-port_deskew``). The
partition's own whole run was repeated on the same GDS at ``4ac7ca0`` and
ends in SIGNOFF PASS (28 checks, the same figures as at ``4807d4f``). Every
whole run of the top below is ``signoff run signoff/ingress_packer.toml -j 4
--record`` (the fourth with ``-j 6``) in a clean checkout of the named commit,
and took 36 to 50 minutes.

.. image:: ingress_packer_route.png

Rebuild
-------

Each step was routed to GDS. Slack is the flow's extracted figure (setup at
SS, hold at FF), and the tap figure is the worst routed tap against the trunk
plan (``make check-clock-targets``).

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - setup ps
     - hold ps
     - router faults
     - worst tap off plan
   * - first trunk run, older partition views
     - ``b6e7a0b``
     - +12.5
     - +28.5
     - 24
     - 15.4 ps
   * - current partition views, one more site between paired slices, M4 pin shapes and strap clearance in the floorplan and grid
     - ``da9a323``
     - +11.1
     - +33.3
     - 0
     - 34.0 ps
   * - padding stops below the latest branch
     - ``4cf4e93``
     - +17.9
     - +29.3
     - 0
     - 15.8 ps
   * - scan swap and stitch at the top, shift hold repair
     - ``3bc0a76``
     - +12.6
     - +20.1
     - 0
     - 18.5 ps
   * - buffer for the cluster gate's test enable
     - ``9a0715c``
     - +14.8
     - +21.3
     - 0
     - 16.1 ps
   * - 10 um M8 and M9 mesh, M5 straps over each slice
     - ``45e2b59``
     - +12.5
     - +17.8
     - 0
     - 19.9 ps
   * - repeaters for ``scan_mode`` and the cluster gate's test enable
     - ``952ca6f``
     - +15.7
     - +29.1
     - 0
     - 21.6 ps

The paired slices had stood 10 nm apart, which broke the M1 to M3 spacing
between their blockages. After the change to the current partition views the
free and root branches were padded past the latest branch, and detailed
routing made them later still, so padding now stops within one pad's step
below the latest branch. The scan shift check showed that the top's 1,299
flops had no scan at all: its flow had no swap or stitch hook. The top now
takes the partition's (two ``clk_core`` chains of 608 flops and a
``ring_clk`` chain of 83) and repairs shift hold after the tree (from -154.6
to +19.3 ps).

First whole run
---------------

At ``5d37201``, after the trunk nets were renamed (a trunk buffer and its net
shared a name, which the sign-off netlist reader refused)::

   OPEN  electrical   6 of 13 items passed
           fail slew/func/SS: 12 pins over; worst u_clock_root.u_cluster_gate.u_icg/SE 0.5103 ns (at most 0.32)
           fail port_buffers: 1061 ports meet logic with no buffer or pad between: core_rst_n, ring_clk, ...
   OPEN  ir           0 of 2 items passed
           error drop/VDD: power.sources: ['M9', 20.5, 20.0] lies on no wire of VDD
   SIGNOFF FAIL ingress_packer (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, ...

Twenty-two checks failed only because the pending list still held a row for
them from before the top had been run, and nothing failed under those rows.
Three faults were real:

- The cluster gate's SE pin had 510 ps of slew at SS. The gate moves to the
  cluster tap, 250 um from the clock root, and no repair sees a net that the
  constraints hold constant. A BUFx8 beside the net's driver now drives it
  (``9a0715c``). A repair of the whole design with the case lifted was tried
  first and inserted 48,892 buffers, which left 26% of the die over capacity.
- 1,061 inputs reach partition pins or clock-root logic with no buffer at the
  top (see Port buffers).
- The power sources stood 0.5 um east and 2.1 um west of their bumps, off
  every M9 strap, so the drop analysis never started (``b2fce1c``).

Second whole run
----------------

At ``cdf8864``, with the pending list cleared of the stale rows.

::

   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 1061 ports meet logic with no buffer or pad between: core_rst_n, ring_clk, ...
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 12.599 % (at most 2.4), 88.2 mV at u_output_fifo.gen_slice[8].u_slice.u_ram (254.74, 141.336)
           fail drop/VSS: 12.314 % (at most 2.4), 86.2 mV at u_output_fifo.gen_slice[6].u_slice.u_ram (227.146, 141.336)
   PASS  mutants      2 of 2 items passed
           note: survivor 92 (control): rtl/port_deskew/ring_node.sv:213: u_port2.u_ring_node.push_taken stuck at 1 ...
           note: survivor 93 (control): rtl/port_deskew/deskew_control.sv:215: u_port2.u_deskew.read_issued[3] stuck at 1 ...
   SIGNOFF OPEN ingress_packer (not signed off): 27 passed; open: ir, electrical

Everything else passes: timing in both modes at every corner (setup +6.5 ps
at SS, hold +18.0 ps at FF, by the partition's Liberty views), the clock
slew (28.5 ps at TT), equivalence and the RTL check, crossings, LVS, DRC on
the sampled windows (no marker outside the rules that stock blocks break),
routing, power (315.3 mW in all), coverage (100% of lines, 98.4% of
branches), mutants (all 30 and 18 of 20 in control logic caught) and the
level check, which finds the partition's passing run on the same GDS and
RTL. The two surviving mutants got tests of their own afterwards (see the
run table).

Third whole run
---------------

At ``45e2b59``, with the 10 um M8 and M9 mesh and the slices' own M5 straps
(see Static drop)::

   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 8 pins over; worst u_port3/scan_mode 0.8924 ns (at most 0.2911), u_port2/scan_mode 0.8301 ns (at most 0.2911)
           fail port_buffers: 1061 ports meet logic with no buffer or pad between: ...
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 6.3527 % (at most 2.4), 44.5 mV at u_output_fifo.gen_slice[3].u_slice.u_ram (180.382, 141.336)
           fail drop/VSS: 5.8927 % (at most 2.4), 41.2 mV at u_output_fifo.gen_slice[6].u_slice.u_ram (227.146, 141.336)
   SIGNOFF FAIL ingress_packer (not signed off): 27 passed; failed: electrical; open: ir

The drop halved. Setup is +6.9 ps and hold +10.7 ps. The new fault is the
slew of ``scan_mode`` into the partitions (892 ps at ``u_port3``, and 500 ps
at the port itself). The constraints hold ``scan_mode`` constant in both
modes, so no repair sees its slew, and repair_timing had removed the buffer
that placement put on it. The same holds for the cluster gate's test enable,
which one buffer had mended and which read 362 ps in a later build. Both nets
now get repeaters that repair may not remove (``952ca6f``): a chain of
buffers, one west of each partition's ``scan_mode`` pin, and two buffers on
the way to the cluster gate. Repairing the whole design with the held ports
included (``repair_design -case_ports``) also buffered 12,000 long wires and
left setup at -270 ps at global route, and a chain placed 3 um above the pins
took setup to -64 ps, so neither was kept. On a copy of the build the chain
passed every slew item.

Fourth whole run
----------------

At ``952ca6f``, with the repeaters, in 36 minutes::

   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 1059 ports meet logic with no buffer or pad between: core_rst_n, ring_clk, ring_rst_n, ...
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 6.3476 % (at most 2.4), 44.4 mV at u_output_fifo.gen_slice[3].u_slice.u_ram (180.382, 141.336)
           fail drop/VSS: 5.887 % (at most 2.4), 41.2 mV at u_output_fifo.gen_slice[6].u_slice.u_ram (227.146, 141.336)
   PASS  mutants      2 of 2 items passed
           note: survivor 93 (control): rtl/port_deskew/deskew_control.sv:215: u_port2.u_deskew.read_issued[3] stuck at 1 ...
   SIGNOFF OPEN ingress_packer (not signed off): 27 passed; open: ir, electrical

Only the two pending items stay open. Setup is +11.8 ps at SS and hold +19.4
ps at FF, the clock slew 27.1 ps at TT, power 316.1 mW, coverage 100% of
lines and 98.4% of branches, and the benches catch all 30 mutants and 19 of
20 in control logic. The ring node mutant of the second run is caught by the
strengthened ``+test=ring_reset`` (``830ad80``). The one left,
``read_issued[3]`` stuck at 1 in ``marker_seen``, cannot change an output:
both places that use a lane-3 marker already require a read on lane 3 in
that cycle, which a proof on a copy of ``deskew_control`` with those two
properties showed for any inputs after a core reset (the copy is not in the
repository). ``+test=lock_loss`` now stalls lane 3 right after a marker all
the same.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
     - third run
     - fourth run
   * - commit
     - ``5d37201``
     - ``cdf8864``
     - ``45e2b59``
     - ``952ca6f``
   * - verdict
     - FAIL (stale rows, slew, sources)
     - OPEN
     - FAIL (slew)
     - OPEN
   * - setup / hold ps
     - +8.6 / +21.3
     - +6.5 / +18.0
     - +6.9 / +10.7
     - +11.8 / +19.4
   * - static drop, VDD
     - did not start
     - 12.6%
     - 6.35%
     - 6.35%
   * - inputs with no buffer
     - 1,061
     - 1,061
     - 1,061
     - 1,059
   * - power
     - 316.3 mW
     - 315.3 mW
     - 316.3 mW
     - 316.1 mW

Static drop
-----------

With the sources on the straps, the drop is 12.4% on VDD and 12.0% on VSS
against the top's 2.4% share (86.5 mV at slice 8). The drop is spread over the
strip, not local to one cell. The worst VDD drop in each 40 x 20 um tile
(mV, rows from the north edge down, columns from the west)::

   y 140   0.6   3.0  12.4  66.2  82.1  75.2  86.5  75.0  72.0  27.1   4.7   1.2
   y 120   0.8   2.9  10.7  55.1  59.8  52.9  64.1  53.9  51.9  22.6   3.9   1.1
   y 100   1.0   2.6  10.4  34.9  40.3  42.3  44.8  41.5  35.1  17.2   3.8   1.0
   y  80   4.3   2.6   7.8  14.2  20.3  23.2  21.4  20.2  14.6   6.8   3.1   1.2
   y  60   1.4    .     .    4.7    .     .   10.1    .    3.6   3.6    .    0.4

The strip draws most of the top's own 129 mW (316.3 mW in all, of which
each partition's run gives 46.8 mW), mostly around the slice cluster. Four
changes were tried on a copy of the build, each judged by the sign-off
command's drop check alone (``--only ir``):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
     - routed setup, worst tap
   * - as built: M8 and M9 pairs of 1.6 um straps on the bump lines only
     - 12.4%
     - 12.0%
     - +14.8 ps, 16.1 ps
   * - two 2 um straps a rail on each bump line
     - 9.3%
     - 8.7%
     - +12.2 ps, 44.8 ps
   * - own M5 straps over each slice at 1.2 um, as over the partition's lane FIFOs
     - 10.6%
     - 10.8%
     - +7.6 ps, 19.7 ps
   * - 10 um M8 and M9 mesh of 2 um pairs, with the slices' M5 straps (kept)
     - 6.1%
     - 5.6%
     - +12.5 ps, 19.9 ps
   * - the above and M6 straps at 2.7 um over each slice
     - not read
     - not read
     - +21.0 ps, 39.8 ps, 78 router faults

With the kept grid the third whole run read 6.35% on VDD and 5.89% on VSS.
The rest lies over the slices (27 to 43 mV) and in the strip around them (10
to 18 mV). The sign-off command counts each slice at its Liberty power plus
the locked 3 mW, where the specification takes 2 mW in all, so the slices'
share is overstated. Denser M6 over the cluster is the next step, routed
without the faults that the fourth trial left.

Port buffers
------------

The lane pins (``rx_data_*``, ``rx_valid_*``, ``rx_rst_n_*``, 1,056 in all)
enter the partitions straight from the south edge, where no rows lie under
the partitions, and ``core_rst_n``, ``ring_rst_n``, ``ring_clk`` and two
``ring_in_data`` bits meet logic in the west column. A trial moved the
partitions 3.65 um up, over six rows of lane input buffers (``buffer_ports
-inputs``, 1,089 buffers, and named buffers for ``ring_clk`` and
``scan_clk``). The buffers landed under their pins, but at global route setup
was -86 ps and the worst tap 74 ps off plan, because the taller south band
shortens the strip that the trunk and the buses share. The trial was not
kept. A lane buffer band needs the trunk plan and the strip's height
re-derived with it.

Flat timing
-----------

``make flat-timing`` on the fourth run's netlists and parasitics (both
levels' ``layout/final.v`` and ``parasitics/CORNER.spef``), one session a
mode and corner, with the partition's exceptions set inside each instance:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup ps
     - hold ps
     - lane input hold ps
     - failing endpoints
   * - func
     - SS
     - -12.1
     - +42.4
     - +51.7
     - 2 (setup)
   * - func
     - FF
     - +197.3
     - +13.0
     - +33.2
     - 0
   * - shift
     - SS
     - +932.7
     - -246.0
     - -28.6
     - 547 (hold)
   * - shift
     - FF
     - +967.1
     - -164.1
     - -22.6
     - 822 (hold)

In function mode hold is met flat, the lane inputs included (R7: +33.2 ps at
FF over 1,040 lane input endpoints), and the partition's worst hold reads
+13.0 ps flat against +12.0 ps alone. Two setup paths miss at SS, from
``u_port3``'s last core chain flops to ``scan_out_port[37]`` and ``[40]`` in
the southwest corner (-12.1 and -0.5 ps), which pass in the top's own run:
there the partition's view gives the arc, and the output budget counts from
the mean arrival of the top's own registers, where flat it counts from all
of them. The third run's layout missed flat hold instead, by 0.7 ps at
``credit_return[3]``, so these paths sit within a few picoseconds of the
limit either way. In shift mode the misses are of three kinds:

- Lane-to-core synchronizer inputs inside the partitions, up to -245 ps. In
  shift the lane flops take ``scan_clk`` from the partition's own pin through
  the lane muxes (110 to 146 ps at FF) and the core flops take it through the
  top's root mux and trunk (268 to 336 ps). These are D pins, which capture
  nothing while ``scan_en`` is 1. They would matter in a capture mode, which
  the specification does not define.
- Lane inputs into the lane input registers' D pins, -31 ps at SS and -24 ps
  at FF, which capture nothing in shift either.
- Two to four ``scan_out_port`` outputs (``u_port0``'s lane chains), which are
  real shift paths. The top's shift hold repair times the partitions by their
  function-mode views, which carry no arcs from ``scan_clk``, so it never sees
  them. The partition needs timing views in shift mode for the top's shift
  repair and sign-off.

Every scan input (SI) path meets hold flat, the worst at +13.0 ps.

Scan, four states and clock targets
-----------------------------------

``make scan-shift`` traces every chain in the routed netlists and flushes it
in the simulator on the kit's cell models: 12 chains of 6,949 flops in the
partition and 51 at the top (two ``clk_core`` chains of 608, one ``ring_clk``
chain of 83 and the 48 chains through the partitions, 27,796 flops), each with
846 shifts, all SCAN PASS. ``make check-scan-selftest`` fails as it must on a
scan input tied low and on a stopped flop clock. ``make check-xstate`` (no
control output unknown after reset, in four states) passes.
``make check-clock-targets`` on the routed top: clk_core insertion 571.2 ps
(at most 600), skew 44.0 ps across the block and 26.9 ps within a level, lane
clock insertion 182.6 ps and skew 57.2 ps, every tap within 16.1 ps of its
plan.

Not run here
------------

The deck's DRC runs on a sample of the die's windows (154 of 768 at the top),
and markers of 14 rules that stock blocks also break are not judged. The slice
and lane FIFO macros have no layout, so DRC and LVS take them as their LEF
pins. Their timing and power rest on typical-only views.
