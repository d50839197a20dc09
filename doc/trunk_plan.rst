Core clock trunk
================

``clk_core`` enters at the southwest corner and reaches about 24,400 sinks:
5,784 registers and lane FIFO clock pins in each of the four partitions, the
top's 1,216 ungated registers and the 32 clock pins of the slice cluster. The
top builds its own trunk from the pin to one tap for each branch, and the tree
builder adds only the leaf trees below the taps. Every tap gets a planned
arrival, so that the sinks below it arrive together with every other sink of
the block. All figures are at SS (0.63 V, 100 C) with the SDC's derates unless
a line says otherwise.

Structure
---------

The root sits in the west column. The pin feeds a small input buffer and the
scan mux (``scan_mode`` selects ``scan_clk``), both near the SW corner. One
repeater beside the mux drives the 87 um up the column to a second repeater at
the gate bank, which drives the four partition gates, the free branch and the
leaf of the clock root's own registers. Every cell on the trunk, the mux and
the five regional gates are taken in the kit's super low Vt form, which takes
about a fifth off each stage. With low Vt cells the larger outline put the
worst insertion near 610 ps.

Six branches leave the root along the lowest eight rows of the bus strip, and
the free branch ends in two leaves. Each line has a row of its own.

.. list-table::
   :header-rows: 1
   :widths: 12 24 30 10 24

   * - branch
     - from
     - to (tap)
     - length
     - leaf below the tap
   * - G0 to G3
     - partition gate ``p`` in the bank
     - ``u_portp/clk_core``, the middle of the partition's north edge
     - 57 to 401 um
     - the routed partition's own tree
   * - GC
     - gate bank net
     - cluster gate at the middle of the cluster
     - 229 um
     - cluster gate, and from release 2.0 the slices' write and read gates
       beside it, each with a tree over its 16 slice clock pins (before: a
       tree of 38 buffers over the 32 pins)
   * - F, strip
     - gate bank net
     - middle of the strip registers
     - 226 um
     - a tree over the 1,144 registers of the scheduler, calendar and crossing
   * - F, root
     - free branch, ahead of its strip tap
     - the west column, above the bank
     - 232 um back
     - a tree over the 72 registers of ``clock_root``

Each line starts with a repeater (BUFx24) beside its driver, repeats every
130 um or less and ends in a tap driver. Routed, a repeater stage with 109 um
of trunk wire costs 45 to 52 ps at SS. The trunk's nets carry a non-default
rule of double width and double spacing on M5 and M6 and are held to those two
layers, M6 for the runs and M5 for the jogs down to a tap. Each net also has a
length limit a little over its span, so the router lays the trunk first and
keeps it straight under the band where the bus pins turn into the strip. The
layer and length limits are set again in every session that routes
(``trunk_routing.tcl``). Left to the rule alone, one line ran 83 um on M2 and
M4 and its tap came 40 ps late. Note that the kit's width tables have no width
of twice the least on these layers, so the detailed router draws the trunk at
the least width (taper) while the global router keeps the rule's room for it.
Trunk cells are kept from sizing and removal and are fixed in place once the
taps are padded.

Every register of ``clock_root`` hangs on the root leaf, which is padded to the
arrival of every other register. The enable registers beside the gates
therefore launch at the same time as the registers that feed them, and
``core_reset`` and ``core_restart`` reach the partitions at the arrival that
the partitions expect. The root leaf is fed by a line that runs back from the
free branch's strip tap to the west column, so its clock passes through
repeaters and trunk wire like every other branch and follows them from SS to
FF. A chain of pads beside the bank matched at SS but was 105 ps early at FF,
which broke hold into the strip registers.

Cluster gate
~~~~~~~~~~~~

The cluster enable is decoded every cycle from the four partitions'
``pack_valid``, the slot's room and the scheduler's credits. From the gate
bank its farthest input would be 520 um away, and the gate's clock would be
some 400 ps earlier than the registers that launch it. We therefore put the
cluster gate and its decode cells at the cluster tap, where its clock arrives
at about 360 ps and the partitions' ``pack_valid`` pins are at most 175 um
away. The gate stays in the netlist where the RTL puts it, and only its place
changes. This costs no cycle of credit latency, unlike the registered decode
that was held in reserve. From release 2.0 the search for the decode also
takes the last logic cell in front of the enable's buffers, which combines
the write and read terms, so that the enable no longer runs out to that cell
and back (+159.1 ps at SS in the release 2.0 run, +67.2 ps in release 1.3).

Slice gates (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~

Below the cluster gate the slices' write clock pins and read clock pins each
have a gate, enabled by that cycle's write term and by the cluster decode's
read term. Both stand one row above the cluster gate, SLVT at five times
drive, and the tree builder starts a tree below each. The tap balance counts
both gates in the cluster's leaf, so the cluster's sinks are balanced with
the other branches' and the gates add nothing to the block's skew. The taps
keep their plan. The cluster's leaf grew from about 164 to 189.3 ps at the
tree stage, so its tap now lands earlier than planned: 307.4 ps at the tree
and 316.8 ps routed against 330 in the release 2.0 run, within the 30 ps
that the plan allows. Each lane FIFO's read gate sits in the partition
beside its macro and takes the place of that pin's buffer, so the
partition's leaf is unchanged in plan (157.1 ps at the release run's tree).

Budget to the far partition
---------------------------

The far partition's branch sets the arrival that every other branch is
padded to. Its segments, from the corner pin to the latest sink of
``u_port3``, at SS, as routed against the first pass:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - segment
     - first pass
     - this outline
     - recovered by
   * - pin driver and input buffer
     - 24 ps
     - 20 ps
     - super low Vt buffer
   * - scan mux (OA222)
     - 48 ps
     - 40 ps
     - super low Vt
   * - column, two repeaters over 87 to 99 um
     - 77 ps
     - 71 ps
     - super low Vt, mux higher in the column
   * - partition gate (ICG)
     - 34 ps
     - 22 ps
     - super low Vt
   * - four repeaters and the tap driver over 435 um
     - 212 ps
     - 202 ps
     - super low Vt against 38 um more wire
   * - partition tree, mean of its sinks
     - 152 ps
     - 152 ps
     -
   * - latest partition sink above the mean
     - 24 ps
     - 31 ps
     - none. It was 18 ps before ``deskew_control`` was kept between the
       inner macros
   * - latest sink of ``u_port3``
     - 571 ps
     - 537 ps
     -

The other branches are padded to this one on the trial global route inside
the tree stage, where the far branch's mean sink arrival read 494 ps. That is
the planned sink arrival of every branch. The global route's estimate of the
long trunk lines differs from the detailed route by -25 to +11 ps between
builds (its estimate takes the trunk's wires at the least width), while the
pads and short lines come out as estimated, so the plan allows 15 ps for it.
A tap that still lands more than 20 ps off its plan after the detailed route
is trimmed at the start of the ECO stage (``tap_trim.tcl``): its branch's pads
are swapped one at a time to the super low Vt flavour when it is late, or to
the regular Vt one when it is early. The flavours share one footprint, so no
wire changes. A swap moved a tap by 5 to 11 ps in the release 2.3 run.
The worst insertion is then planned at 494 + 31 + 10 (a pad's residue) + 15 =
550 ps, against 600 ps.

Partition insertion
~~~~~~~~~~~~~~~~~~~

A partition's insertion is taken from its routed layout, not from the plan's
estimate. The partition's final timing run writes the SS arrival of every
``clk_core`` sink measured from its pin: 142.8 ps to 183.0 ps, 151.6 ps on
average over 5,784 sinks. The partition's timing view carries the same delay
as its clock tree path, which grows by about 1.4 ps for each 5 ps of slew at
the pin. The tap drivers keep that slew near 12 ps, so we count 152 ps. The
top's arrival table then gives each partition sink the tap's arrival plus the
sink's own arrival from that run, which is how the clock target check sees the
whole block.

Taps
----

A tap's planned arrival is the planned sink arrival less the mean insertion of
the leaf below it. The leaf insertions of the cluster, free and root trees are
those of the tree stage, and the partitions' come from the routed partition.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - tap pin
     - sink arrival
     - leaf
     - planned tap
     - padding
   * - ``u_port0/clk_core``
     - 494 ps
     - 152 ps
     - 342 ps
     - five pads
   * - ``u_port1/clk_core``
     - 494 ps
     - 152 ps
     - 342 ps
     - three pads
   * - ``u_port2/clk_core``
     - 494 ps
     - 152 ps
     - 342 ps
     - one pad
   * - ``u_port3/clk_core``
     - 494 ps
     - 152 ps
     - 342 ps
     - none, sets the arrival
   * - ``trunk_cluster_tap/Y`` (clock of the cluster gate)
     - 494 ps
     - 164 ps
     - 330 ps
     - three pads
   * - ``trunk_free_tap/Y``
     - 494 ps
     - 158 ps
     - 337 ps
     - two pads
   * - ``trunk_root_tap/Y``
     - 494 ps
     - 66 ps
     - 428 ps
     - two pads

``flow/ingress_packer/clock_taps.tsv`` holds the planned column for the clock
target check, which fails a tap that lands more than 30 ps off.

A pad is a BUFx4 in the top trunk row in front of the tap driver, and its net
takes the trunk's rule. The first pad at the end of a long line adds 25 to
34 ps and each next one about 26 ps. Pads go in while the branch is short of
the latest by more than three quarters of the last pad's step. A pad that would
leave its branch further past the latest than it was short comes out again. The
tap driver is then sized among BUFx6f, BUFx8, BUFx12f and BUFx16f to take up
the rest. The partition taps are planned at one arrival, because the leaves
below them are the same. The other taps differ by their own leaves.

Skew
~~~~

The spread within each level is planned at 40 ps. In the partition that is its
own 40 ps, and in the top it is about 30 ps of tree spread with the rest of a
pad's step. Across the block we plan 70 ps: the spread of a level, 25 ps
between the far branch and the padded ones after detailed routing, and 5 ps for
the gate bank, where an ICG and the free branch's repeater track differently
across corners. That leaves 30 ps of the 100 ps limit, and 40 ps of the 80 ps
limit within a level.

Gate enables
------------

Each gate's enable is timed against the propagated clock at the gate, setup
at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - gate
     - clock at the gate
     - budget for the enable's logic and wire at SS
   * - G0 to G3
     - 133 ps
     - 1000 + 133 - 30 (uncertainty) - 62 (ICG setup) - 494 - 46 (clock to
       output) = 501 ps, for an OR gate and a wire inside the west column
   * - GC
     - 330 ps
     - 1000 + 330 - 30 - 50 (ICG setup) - 494 - 205 (the partition's
       ``pack_valid`` after its own clock) = 551 ps, for the decode and up to
       175 um of wire from ``u_port0`` or ``u_port3``

The enable registers are clocked about 370 ps after the bank's gates and
about 160 ps after the cluster gate at SS, and by a similar share at FF, so
hold at FF holds by that offset. The measured slacks are in the run records.

Checks
------

``make cts-ingress_packer``, ``grt-ingress_packer``, ``route-ingress_packer``
and ``final-ingress_packer`` each write the stage's arrival table, gate enable
report and timing into ``build/ingress_packer/<stage>/`` and run
``scripts/clock_targets.py`` on the table against the tap plan. The check fails
when the insertion, the skew across the block or within a level, or a tap's
distance from its plan is over the limit given above, and when a lane clock is
over its limits.
