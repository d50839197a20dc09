Closure: static drop
====================

The top's drop check failed at the first pass (952ca6f), with the macros at
their Liberty power plus the adders of the limits then locked:

.. code-block:: text

   FAIL  ir
        fail drop/VDD: 6.3476 % (at most 2.4), 44.4 mV at u_output_fifo.gen_slice[3].u_slice.u_ram (180.382, 141.336)
        fail drop/VSS: 5.887 % (at most 2.4), 41.2 mV at u_output_fifo.gen_slice[6].u_slice.u_ram (227.146, 141.336)

The limits now share 3% as 0.5% inside a partition and 2.5% at the top, and
set no adder, so each macro counts its Liberty power alone: 4.82 mW for a
slice and 34.8 mW for a partition in the workload.

Method
------

Each grid was judged by the drop alone. ``make ir-liberty`` and ``make
ir-spec`` (``scripts/ir_spec_power.tcl``) solve the grid in the same solver
that sign-off's drop check runs, with the cells at sign-off's workload power
and the sources of the sign-off configuration. On the 952ca6f layout at the
old adders it gave 6.346% and 5.886% against sign-off's 6.348% and 5.887%.
The trials below ran on the placed top of each grid, with the cell powers of
the 952ca6f workload (cells that the new layouts added at 0 W), so they rank
the grids; the routed figures come from sign-off.

Diagnosis
---------

On the 952ca6f layout at Liberty power the drop was 4.59% (VDD) and 4.43%
(VSS), worst at the slices, and 2.72% and 2.84% at the specification's
macro powers, worst at the partitions. Three paths carried it. The M8 and M9
mesh fed each bump's current into one 2 um strap and spread it over a 10 um
pitch. Each slice reached the mesh only through the top's M6 and M7 straps,
about two M6 to M7 via stacks a slice and rail. The partitions reached it
through M7 straps every 10.8 um.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - grid (placed top of the new outline)
     - VDD
     - VSS
     - worst
   * - A: 10 um mesh of 2 um pairs, a bump row through the cluster
     - 4.01%
     - 4.13%
     - slices, 28 to 29 mV
   * - B: 5 um mesh of 1.5 um pairs (2 um pairs 0.5 um apart break the
       spacing of straps of the die's length)
     - 3.57%
     - 5.44%
     - VSS at trunk and repair cells in the band over ``u_port0``, whose
       rails have no vias; slices 25 mV
   * - C: B with the slices' own M7 straps (2.72 um) and 0.216 um M5
       straps
     - 3.10%
     - 3.30%
     - partitions, 21.7 and 23.1 mV; slices 17.7 and 18.9 mV
   * - D: C with the bump grid from (20, 20) um and rows five rows clear of
       the macros
     - 3.59%
     - 3.47%
     - the rows over the cluster, 25 mV; partitions unchanged at 21 mV
   * - E: C with the top's M7 straps every 5.4 um
     - 2.46%
     - 2.69%
     - VSS in the band over ``u_port0`` (18.8 mV); slices 17.2 and 17.9 mV,
       partitions 15.4 and 16.5 mV

C at the specification's macro powers gave 2.35% and 2.49%, worst at
``u_port1``.

The grid that was built is E, with the band over the partitions kept free of
cells (their rails get no vias there, to leave room for the bus pins), the
slices' M5 straps at 0.312 um for three cuts a via and their M7 straps at
2.176 um.

Routed
------

An earlier routed build (7cf7c67) read 5.93% on VDD at the trunk repeaters:
the strip's M5 straps over the partitions had been moved up 1.3 um from their
own bottom, which lay inside the rows' halo, so the first rail above the band
had no strap over its via stacks. The straps now start at the band's top, and
that build then read 2.89% and 2.77%, worst at hold buffers beside the slices.

The top signed off at a2c7ba8 (``signoff run signoff/ingress_packer.toml
--record``) reads:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 961 s
        fail drop/VDD: 2.7594 % (at most 2.5), 19.3 mV at clkbuf_leaf_24__06576_ (323.838, 143.37)
        fail drop/VSS: 2.8799 % (at most 2.5), 20.2 mV at clkbuf_leaf_10__06576_ (235.494, 143.1)

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - macros at
     - VDD
     - VSS
     - worst
   * - Liberty power, sign-off's drop check
     - 2.76%
     - 2.88%
     - leaf buffers of the cluster's clock tree under the slices, 19.3 and
       20.2 mV
   * - the specification's 2 mW and 3 mW, ``make ir-spec``
     - 1.84%
     - 2.02%
     - the same buffers, 12.9 and 14.1 mV

The drop now sat in the band under the slices and in the channels between
them, where the cells draw their current through the top's M5 straps between
the slices' halos. The grid missed 2.5% at the Liberty power after the five
designs above and passed at the specification's powers, so the command's
``ingress_packer:ir`` item stood in signoff/pending with a reason that started
with ``tool:``, and release 1.0 went out with it open.

Sixth design: M5 at 2.7 um
--------------------------

Both worst cells of E were clock leaf buffers of the cluster, at y = 143.1
and 143.4 um, just under the slices' bottom halo, which is where the
cluster's leaf buffers crowd. A cell there takes its current along the
0.018 um M2 rail to the nearest top M5 strap, which was up to 2.7 um away,
and the M6 straps above are 10.8 um apart because the bus needs M6. M5 is
free of the bus, so the top's M5 straps went to a 2.7 um pitch with the same
width, which halves the longest rail run. The router left no violations.

A first drop check alone on that routed top (``signoff run
signoff/ingress_packer.toml --only ir``) read 2.416% and 2.344%, but that
build folder held no sign-off run of the partition, so the four partitions
drew 0 W in it (``"u_port0" "0.0"`` in the solver's script) and the figures
are not valid. The whole sign-off run of the change (``make signoff`` on a
clean clone of ``fed1837``) reads:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1628 s
        fail drop/VDD: 2.5971 % (at most 2.5), 18.2 mV at u_output_fifo.gen_slice[7].u_slice.u_ram (256.306, 155.112)
        fail drop/VSS: 2.579 % (at most 2.5), 18.1 mV at u_output_fifo.gen_slice[4].u_slice.u_ram (220.288, 155.112)

The leaf buffers no longer lead: the worst points are now the slices' own
nodes, with the cells around them at 14.5 to 16.6 mV, so the change took
0.16 points off VDD and 0.30 off VSS.

Trials on the slices' own grid
------------------------------

The slices' M5 straps carry the current of the M4 bars to the top's M6
straps, which cross a slice only every 10.8 um. Two wider slice straps were
placed and ranked with ``make ir-liberty`` (the placed top, the whole run's
cell and partition powers, new cells at 0 W). On the placed top of
``fed1837`` the same solve reads 2.373% and 2.513%, and on its routed top
2.443% and 2.579% (sign-off 2.597% and 2.579%, so the project's solve reads
1.1 mV low on VDD there and equal on VSS).

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - slices' M5 straps (placed top)
     - VDD
     - VSS
     - worst
   * - 0.312 um, 0.12 um apart (``fed1837``)
     - 2.373%
     - 2.513%
     - slices 7 and 4
   * - 0.408 um, 0.192 um apart
     - 2.331%
     - 2.461%
     - slices 7 and 4
   * - 0.504 um, 0.096 um apart
     - 2.315%
     - 2.497%
     - slices 7 and 4

Neither gains more than 0.05 points, against the 0.066 points that routing
adds, so neither was built. What is left is mostly the M8 and M9 mesh
between the bumps. The worst slices lie midway between two bumps of their
rail, 40 um apart on the assumed grid, and the mesh is at its limit for that
grid: M8 and M9 take no strap wider than 2.0 um (the LEF's MAXWIDTH) and need
1.0 um between straps of the die's length, so a pair every 5 um, which puts a
pair on every bump line, covers 60% of the layer and the widest legal pair
67% at a 6 um pitch that no longer meets the bump lines. The bump pitch is
the architecture's.

At the specification's macro powers the routed top of ``fed1837`` gives
1.687% on VDD and 1.800% on VSS, worst at the partitions (``make ir-spec``). The command's ``ingress_packer:ir`` item
therefore stays in signoff/pending with a reason that starts with ``tool:``
and both figures.

Not checked: the drop of a partition and of the top are not added in one
solve; each level meets its own share (the partition reads 0.227%).

Release 1.2: sustained window, solver agreement, flat solve
-----------------------------------------------------------

Three things changed the basis of the figures above, all on release 1.1's
routed levels (build folder of the release run, ``1674ba5``), so that the
layout is the same before and after.

Neither sign-off configuration set a power window, so power was averaged over
the whole workload run, with the partition gates closed until lock and the
drain included. Both now take power from ``sustained_from_ns`` to
``sustained_to_ns`` (1103.5 to 8843.5 ns of 9243.5). The partition was run
whole and the top with ``--only power,ir`` after it, because the top counts
each partition at the power of the partition's own whole run.

The project's solve read 17.10 mV on VDD where sign-off read 18.18 mV, with
VSS equal. The two solves' segment currents differ only next to the 26 VDD
sources. Each bump point lies 0.25 um off its 1.5 um M9 strap's middle line,
and a 2 um square around it fed other nodes of the VDD straps than sign-off's
source does. Squares of 0.5 and 1.0 um read 23.05 mV, 1.2 um 18.28 mV, and
1.5 um 18.18 mV on VDD but 18.51 mV on VSS. A square as wide as the strap and
centred on its middle line reads sign-off's figures on both rails, and all
163,494 pin voltages agree with sign-off's to 0.007 mV (``make ir-liberty``,
3618d06).

``make ir-flat`` then solved the block flat (bb3fb51).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - whole run
     - sustained window
   * - partition power, sign-off
     - 34.807 mW
     - 36.112 mW
   * - partition drop, sign-off
     - 0.227%
     - 0.233%
   * - top power, sign-off (slices 4.8 and 5.5 mW each)
     - 237.21 mW
     - 255.75 mW
   * - top drop at Liberty power, sign-off (VDD / VSS)
     - 2.597% / 2.579%
     - 2.943% / 2.917%
   * - top drop at the specification's powers, ``make ir-spec``
     - 1.687% / 1.800% (2 um sources), 1.753% / 1.800%
     - 1.810% / 1.859%
   * - flat drop at the specification's powers, ``make ir-flat``
     - 1.361% / 1.446%
     - 1.427% / 1.545%
   * - flat drop at Liberty power, ``make ir-flat``
     - 2.567% / 2.517%
     - 2.914% / 2.855%

The flat solve's worst cells are top cells near the north edge, and inside
the partitions the worst are lane FIFOs. A one-off comparison of each of
248,748 partition pins on the whole-run powers, outside make, found that no
flat drop exceeds the top's drop at that
partition's node plus the partition's own drop at that cell, and each stays
at least 3.1 mV under that sum at the specification's powers. The top's model
puts a partition's whole current on one node, which overstates the drop there
by 3 to 5 mV, and top cells along the south edge read up to 2.6 mV more in the
flat solve than in the top's, all of them under 10.8 mV.

At Liberty power the flat solve reads 2.914% and 2.855%, under 3% as well.
The top's sign-off item still misses its 2.5% share at Liberty power and the
flat solve passes 3% at the specification's powers, so ``ingress_packer:ir``
stays in signoff/pending with the new figures, and ``make ir-flat`` stands in
for it. The grid was not changed.

Release 2.1: the slices' M5 straps
----------------------------------

Release 2.0's top (``901dcaf``) read 2.509% on VDD at slice 7 and 2.490% on
VSS at slice 4, with the macros at their Liberty power in the sustained
window. Its slices' own M5 straps were 0.312 um wide, and the earlier trials
on the placed top had ranked 0.504 um straps 0.06 points better on VDD.
Both wider straps were built on release 2.0's partition and its synthesized
top, from the floorplan to the final stage, and judged with
``signoff run signoff/ingress_packer.toml --only power,ir``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - slices' M5 straps
     - VDD
     - VSS
     - timing in the flow (setup / hold)
   * - 0.312 um, 0.12 um apart (release 2.0, sign-off)
     - 2.509%
     - 2.490%
     - +94.3 / +23.5 ps at the final stage
   * - 0.408 um, 0.192 um apart
     - not run
     - not run
     - -286.4 ps setup at global route, stopped there
   * - 0.504 um, 0.096 um apart
     - 2.4927%
     - 2.4934%
     - +29.6 / +15.9 ps at the final stage

With the 0.408 um straps the worst placed slack was -723.8 ps (-104.0 in
release 2.0), global routing left 4.4% of the die above capacity and the
write buses to the slices missed setup by up to 286 ps, so the flow stopped
before detailed routing. With the 0.504 um straps the placed slack was -588.9
ps, repair after the tree brought it to -5.4 ps at global route and +29.6 ps
at the final stage, and the top routed with no violation. Why the 0.408 um
build fared worse was not traced. Both rails pass, with 0.05 mV left on VSS.
The same build's sign-off groups timing, layout and decks
(``--only timing,layout,decks``) all passed, with setup +45.4 ps at SS and
hold +15.0 ps at FF in function mode (+95.9 and +23.4 ps in release 2.0) and
a clean deck. The grid was built with the 0.504 um straps for release 2.1,
and the ``ingress_packer:ir`` row left tb/pending.

The release 2.1 run (``make signoff`` in a clean clone of ``a14641a``,
runs/release_2.1.rst) rebuilt both levels from the sources with these straps
and repeats the figures above: 2.4927% on VDD and 2.4934% on VSS, +29.6 ps
setup and +15.9 ps hold at the final stage, +45.4 ps and +15.0 ps at
sign-off, where both levels end in SIGNOFF PASS. Its routed top is drawn in
``runs/ingress_packer_route.png``. No picture of either trial build was kept:
both ran on a host that was replaced before the release run, and their
builds went with it.
