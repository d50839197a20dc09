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
scan mux (``scan_mode`` selects ``scan_clk``), both in the SW corner. One
repeater beside the mux drives the 86 um up the column to a second repeater at
the gate bank, which drives the four partition gates, the free branch and the
leaf of the clock root's own registers. The mux is the kit's OA222 in its low-Vt
form with a repeater right beside it. In the first trial the regular one
drove the column itself and took 135 ps, where the mux now takes 48 ps.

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
     - cluster gate and a tree of 38 buffers over the 32 slice clock pins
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
130 um or less and ends in a tap driver. On global routes a repeater stage
costs 45 to 50 ps, of which the wire's load is about a third. The trunk's nets
carry a non-default rule of double width and double spacing on M5 and M6 and
are held to those two layers, M6 for the runs and M5 for the jogs down to a
tap. Note that the kit's width tables have no width of twice the least on
these layers, so the detailed router draws the trunk at the least width
(taper) while the global router keeps the rule's room for it. Each also has a length limit a little over its span, so the router lays
the trunk first and keeps it straight under the band where the bus pins turn
into the strip. Trunk cells are kept from sizing and removal and are fixed in
place once the taps are padded.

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
that was held in reserve.

Budget to the far partition
---------------------------

Arrivals are planned on global routes. A first plan on the placement's
estimates put the long lines 50 to 75 ps early against the global routes, so
the trial build that sets the leaves below is padded on a trial global route.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - segment
     - plan
     - architecture estimate
   * - pin, input buffer, mux and the column to the gate bank
     - 150 ps
     - 80 ps
   * - gate, four repeaters and the tap driver to ``u_port3/clk_core``
     - 246 ps
     - 230 ps
   * - partition tree from its pin (mean of its sinks)
     - 152 ps
     - 170 ps
   * - sink arrival
     - 547 ps
     - 480 ps

The first segment holds the pin's driver (the SDC's BUFx4 at 4 ps), the input
buffer (20 ps), the mux (48 ps) and the two column repeaters (77 ps). The
latest partition sinks lie 24 ps above the mean (176 ps inside the
partition), so the worst insertion is planned at 547 + 24 + 12 (tap spread) =
583 ps, against 600 ps.

Partition insertion
~~~~~~~~~~~~~~~~~~~

A partition's insertion is taken from its routed layout, not from the plan's
estimate. The partition's final timing run writes the SS arrival of every
``clk_core`` sink measured from its pin: 146.6 ps to 176.0 ps, 151.8 ps on
average over 5,784 sinks. The partition's timing view carries the same delay
as its clock tree path, which grows by about 1.4 ps for each 5 ps of slew at
the pin. The tap drivers keep that slew near 12 ps, so we count 152 ps. The
top's arrival table then gives each partition sink the tap's arrival plus the
sink's own arrival from that run, which is how the clock target check sees the
whole block.

Taps
----

The latest branch sets the sink arrival, and every other branch is padded to
it. A tap's planned arrival is that sink arrival less the mean insertion of
the leaf below it. The leaf insertions of the cluster and free trees are those
of the trial build of those trees (run record, trial 6), and the partitions'
come from the routed partition.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - tap pin
     - sink arrival
     - leaf
     - planned tap
     - padding on the trial
   * - ``u_port0/clk_core``
     - 547 ps
     - 152 ps
     - 395 ps
     - six pads
   * - ``u_port1/clk_core``
     - 547 ps
     - 152 ps
     - 395 ps
     - four pads
   * - ``u_port2/clk_core``
     - 547 ps
     - 152 ps
     - 395 ps
     - two pads
   * - ``u_port3/clk_core``
     - 547 ps
     - 152 ps
     - 395 ps
     - none, sets the arrival
   * - ``trunk_cluster_tap/Y`` (clock of the cluster gate)
     - 547 ps
     - 186 ps
     - 361 ps
     - three pads
   * - ``trunk_free_tap/Y``
     - 547 ps
     - 157 ps
     - 390 ps
     - four pads
   * - ``trunk_root_tap/Y``
     - 547 ps
     - 51 ps
     - 496 ps
     - four pads

``flow/ingress_packer/clock_taps.tsv`` holds the planned column for the clock
target check, which fails a tap that lands more than 30 ps off.

A pad is a BUFx4 in the top trunk row in front of the tap driver, worth 12 to
25 ps, and its net takes the trunk's rule. Pads go in while the branch is
short of the latest by more than the last pad's step, and the tap driver is
then sized among BUFx6f, BUFx8, BUFx12f and BUFx16f to take up the rest. No
branch is padded past the latest, because detailed routing adds 7 to 15 ps to
the trunk's own taps after the global route on which they are balanced. The partition
taps are planned at one arrival, because the leaves below them are the same,
and padding lands each within one pad's step below it. The other taps differ by
their own leaves.

Skew
~~~~

Each level's own spread is planned at 40 ps, the partition's 29 ps and the
top's trees about 30 ps with the rest of a pad's step. Across the block we
plan 60 ps: the spread of a level, 10 ps for the pads' steps and 10 ps for the
gate bank, where an ICG and the free branch's repeater track differently
across corners. That leaves 40 ps of the 100 ps limit and 40 ps of the 80 ps limit
within a level, which covers a tap that lands up to 30 ps off.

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
     - 150 ps
     - 1000 + 150 - 30 (uncertainty) - 62 (ICG setup) - 547 - 46 (clock to
       output) = 465 ps, for an OR gate and a wire inside the west column
   * - GC
     - 361 ps
     - 1000 + 361 - 30 - 50 (ICG setup) - 547 - 205 (the partition's
       ``pack_valid`` after its own clock) = 529 ps, for the decode and up to
       175 um of wire from ``u_port0`` or ``u_port3``

The enable registers are clocked about 400 ps after the bank's gates and
about 185 ps after the cluster gate at SS, and by a similar share at FF, so
hold at FF holds by that offset. The measured slacks are in the run records.

Checks
------

``make cts-ingress_packer``, ``grt-ingress_packer``, ``route-ingress_packer``
and ``final-ingress_packer`` each write the stage's arrival table, gate enable
report and timing into ``build/ingress_packer/<stage>/`` and run
``scripts/clock_targets.py`` on the table against the tap plan. The check
fails on an insertion over 600 ps, a skew over 100 ps across the block or 80
ps within a level, a lane clock over its limits, or a tap more than 30 ps off
its plan.
