Floorplan
=========

The block is a 3:1 strip. The four ``port_deskew`` partitions stand in a row
against the south edge, where the lanes enter, and the bus strip above them
carries the write bus to the sixteen slice macros of the output FIFO. The
output bus leaves on the north edge, straight above the slices. The clock root
sits in a column on the west side, next to the southwest corner where
``clk_core`` and the ring enter.

Both levels are laid out by scripts that find their objects by query. The
partition's outline, macro places and pins come from
``flow/port_deskew/floorplan.py``, which reads the synthesized netlist. The
top's come from ``flow/ingress_packer/floorplan.py``, which reads the size of
the partition's abstract, so a new partition size gives a new top without
hand edits. These two scripts are the source of every pin order below. The
figures are those of the present netlist.

Partition
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition's north edge sets its width. It carries 1,033 pins (1,024 of
``pack_data``, four of ``lane_lock`` and ``clk_core``, ``core_reset``,
``core_restart``, ``pack_slot`` and ``pack_valid``) on every other M5 track,
which is 0.096 um per pin. With 1 um clear at each corner that needs
1033 x 0.096 + 2 = 101.2 um, and snapped to eight sites the core is 101.09 um
wide. The height then follows from the cell and macro area of the netlist at
54% utilization, 84.78 um, and a die margin of four rows (1.08 um) on each
side gives an outline of 103.248 x 86.94 um.

Utilization is counted as the sign-off command counts it: standard cells, taps
and macros over the core area. The script sizes the core on the synthesized
netlist, while the target of 54% holds after placement, which adds scan flops,
repair buffers and taps. The first placement reached 64% (see First
placement), so the height must still grow.

Lane macros
~~~~~~~~~~~

The four ``fakeregfile_128x64`` macros stand in one row across the middle,
each in its own lane's quarter, with their pin edges facing the centre line
where ``deskew_control`` drives all four read addresses. Lanes 0 and 1 have
their pins on the east edge (R180) and lanes 2 and 3 on the west edge (MX),
so every macro has its read data pins at the top, toward the crossbar. The
inner pin edges are 18 um apart and each outer macro has 11 um in front of its
pin edge, which keeps every address pin within 40 um of the controller (39.5 um
at placement, where 12 um gave 40.1 um). The
row splits the free height in the ratio of the lane logic below it to the
crossbar and gearbox above it, and is moved to the nearest row position that
puts the macro pins on M4 tracks. Each macro has a halo of 1.5 um at its sides
and 1.08 um above and below.

Partition pins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - edge
     - layer
     - order
   * - north
     - M5
     - ``pack_data[511:0]`` from west to east, then ``core_reset``,
       ``core_restart``, ``pack_slot``, ``clk_core``, ``pack_valid`` and
       ``lane_lock[3:0]``, then ``pack_data[1023:512]``, with ``clk_core``
       at the middle of the edge
   * - south
     - M5
     - one group for each lane, centred under its macro:
       ``rx_data_l[31:0]``, ``rx_valid_l``, ``rx_clk_l``, ``rx_rst_n_l``,
       ``rx_data_l[63:32]``
   * - west
     - M4
     - ring inputs at mid-height (``ring_clk``, ``ring_reset``,
       ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``,
       ``ring_in_node``, ``ring_in_addr``, ``ring_in_data``, then
       ``scan_in_ring`` and ``scan_out_ring``), lane chains and
       ``scan_clk``, ``scan_mode`` at a fifth of the height, ``scan_en`` and
       the core chains at four fifths
   * - east
     - M4
     - each ``ring_out`` pin at the height of its ``ring_in`` pin, so the
       ring runs straight across the channel to the next partition

All pins are on every other track of their layer, 0.096 um apart.

Partition power grid
~~~~~~~~~~~~~~~~~~~~

The partition has M1 and M2 rails along the rows and M5 and M6 straps at
5.4 um pitch, and brings its power out as M6 pins for the top's M7 straps.
The lane macros' M4 power bars are reached by M5 straps of their own at 2.7 um
pitch. Signals route on M2 to M6.

Top
---

Top outline
~~~~~~~~~~~

The width is the partition row plus the two side columns and the die margin
of four rows (1.08 um) on each side:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - width (um)
     - note
   * - die margin, west and east
     - 2 x 1.08
     - four rows
   * - west column
     - 20
     - clock root, gate bank, reset synchronizers, ring head
   * - four partitions
     - 4 x 103.248
     - all R0
   * - three channels
     - 3 x 11.88
     - at most 12
   * - east column
     - 4
     - ring hop back to the west, at least
   * - sum
     - 474.79
     -

The height is a third of that, rounded up to whole rows, which gives
475.47 x 158.49 um. The extra width from the rounding goes to the east column.
Each partition's origin is then put on a 0.576 um step in x and 0.192 um in y,
the smallest steps that keep its own M1, M3, M5 and M7 tracks (and M4 and M6)
on the top's. That moves the west column to 20.23 um and makes every channel
11.376 um, the east column 5.96 um, and puts the partitions at y = 1.152 um.

Bus strip
~~~~~~~~~

The strip above the partitions is 158.49 - 1.08 - 88.092 = 69.3 um high. Each
side of the cluster carries one 1024-bit bus on the horizontal layers M4
(0.048 um pitch) and M6 (0.064 um pitch), that is 20.8 + 15.6 = 36.5 tracks
per um of height. We give the bus at most half of them, so the strip must be
at least 1024 / (0.5 x 36.5) = 56.2 um high. The 3:1 outline gives more than
that, so the outline is set by the aspect ratio and not by the bus.

The write bus runs below the cluster, where the partitions' ``pack_data`` pins
come up at 0.096 um pitch, and over the slices only M6 is free for it. The
cluster therefore sits high in the strip, with 8 rows (2.16 um) between its
top and the core's top edge. The output registers sit in the channels beside
the slices' read data pins. That leaves a band of 39.2 um under the cluster,
about 1430 M4 and M6 tracks, for the bus, and the top's M6 straps are twice as
far apart as the partition's (10.8 um) to keep M6 for it. The trial global routes under First placement show how much the band
matters.

The strip's lowest eight rows (2.16 um) are kept for the clock trunk. Global
placement keeps out of them, while repair buffers may still land there.

Slice cluster
~~~~~~~~~~~~~

The sixteen ``fakeregfile_64x64`` slices (8.36 x 28 um) sit in slice order
from west to east, centred on the partition row, so slice ``s`` lies under
``out_data[64s+63:64s]``. They are paired back to back. The left slice of a
pair is mirrored in y (MX) and has its pins on the west edge, and the right
one is turned by 180 degrees (R180) and has its pins on the east edge. Both
have their read data pins at the top, towards the output registers and pins,
and their address and clock pins at the bottom, towards the trunk. The pin
edges of neighbouring pairs face one shared channel of 10.8 um, and the
outer edges of the first and last slice have 5.4 um. A shared channel takes
the escapes of 2 x 208 pins and the hold buffers of two slices' inputs (about
five per input). The cluster is 16 x 8.36 + 7 x 10.8 + 2 x 5.4 = 220.2 um wide.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 46

   * - pins
     - edge
     - layer
     - order
   * - ``rx_clk_N``, ``rx_rst_n_N``, ``rx_valid_N``, ``rx_data_N``
     - south
     - M5
     - straight under the lane pin of ``u_portp`` that it feeds, N = 4p + l
   * - ``out_data``
     - north
     - M5
     - 64 pins over the span of each slice, in slice order
   * - ``out_valid``, ``out_port``, ``credit_return``
     - north
     - M5
     - in the middle of the central channel of the cluster, in the order
       ``out_valid``, ``out_port``, ``credit_return``
   * - ``clk_core``, ``core_rst_n``, ``ring_*``, ``scan_*``
     - west
     - M4
     - up from the southwest corner at 0.192 um pitch, in the order
       ``clk_core``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``,
       ``ring_in_*``, ``ring_out_*``, ``scan_clk``, ``scan_mode``,
       ``scan_en``, ``scan_in_*``, ``scan_out_*``

The lane pins have no port buffers. They go straight into the partitions,
which register them, and there are no rows between the partitions and the
south edge.

Clock root
~~~~~~~~~~

The west column beside ``u_port0`` is a placement region for ``clock_root``.
Its group holds every cell of ``u_clock_root`` (the five ICGs of the gate
bank, the reset synchronizers, the enable and lock synchronizers and the
partition gate enable registers) and the two root muxes, which synthesis
flattens outside ``clock_root`` and which are found as the drivers of the
gates' clock pins. The region is inclusive, so the ring head and the scan
ports' logic may share the column.

Top power grid
~~~~~~~~~~~~~~

The top's grid has the M1 and M2 rails, M5 straps (5.4 um pitch) and M6 straps
(10.8 um pitch) in the strip, the channels and the west column. M7 straps
(0.544 um wide, 10.8 um pitch) run over the whole die and pick up the
partitions' M6 power pins, which is the only connection to the partitions. M8
and M9 carry power only, from a bump grid of 40 um pitch with its first bump
at (20, 20) um. They form a mesh of VDD and VSS pairs of 2 um straps, 1 um
apart and VDD first, every 10 um in both directions, so a pair is centred on
every bump row and column. A VDD bump lands on the VDD strap next to its
centre and a VSS bump on the VSS strap. Each slice has its own M5 straps at a
1.2 um pitch over its M4 power bars, joined to the M6 straps above.

A first grid had the M8 and M9 pairs on the bump lines only, 1.6 um wide, and
no straps of the slices' own. With the bumps as sources it dropped 12.4% at
the slice cluster, against the top's share of 2.4%. The slice straps alone
took that to 10.6% and the 10 um mesh with them to 6.1%. The rest sits over
the slices and in the strip around them, which draws most of the top's own
power (runs/ingress_packer_signoff.rst).

Two via rules differ from the kit's LEF. The deck wants 45 nm between V6 cuts
where the LEF allows 34, so M6 to M7 vias have a cut pitch of 0.34 x 0.08 um.
M8 to M9 vias have a cut pitch of 0.114 um, without which the GDS fails its
wire check. The platform gives M8 and M9 no resistance, which stops the drop
analysis, so the grid sets them to 8.4e-3 and 8.9e-3 kohm per um (the
extraction rules' values).

First placement
---------------

These figures come from the first placement of each level, with ideal clocks
and estimated parasitics, and they change with every outline.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - result
   * - partition utilization
     - 54.0% at floorplan, 64.0% after placement, against 54% after
       placement (open)
   * - top trial global route, cluster at mid-height (27 um band)
     - about 4,000 overflowing tracks, all horizontal and under the cluster
   * - top trial global route, 36 um band and M6 straps at 5.4 um
     - about 1,500 overflowing tracks
   * - top trial global route, layout as described here
     - about 90 overflowing tracks, none near the cluster
