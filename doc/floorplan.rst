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

The partition is sized for 54% on its routed database, counted as the
sign-off command counts it: standard cells, taps and macros over the core
area. Scan flops, the clock tree, taps, repair and hold buffers grow the cells
from the synthesized netlist to the routed one. At the first pass that was
1.32 times (3,506 um2 synthesized, 4,628 um2 routed), and the script plans
that growth into the core:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - quantity
     - value
     - note
   * - synthesized cells
     - 3,503 um2
     - from the netlist
   * - routed cells planned
     - 4,624 um2
     - x 1.32
   * - four lane macros
     - 1,124 um2
     - 8.36 x 33.6 um each
   * - core at 54%
     - 10,644 um2
     - (4,624 + 1,124) / 0.54
   * - core
     - 111.456 x 95.58 um
     - 98:114, snapped to 8 sites and 2 rows, 10,653 um2 (53.95% planned)
   * - die
     - 113.616 x 97.74 um
     - four rows of margin, 11,105 um2

The aspect of 98:114 comes from the top. Four partitions of that shape in a 3:1
outline leave the top's strip the height that routed at the first pass (see Top
outline). The north edge carries 1,033 pins (1,024 of ``pack_data``, four of
``lane_lock`` and ``clk_core``, ``core_reset``, ``core_restart``, ``pack_slot``
and ``pack_valid``) on every other M5 track, which is 0.096 um per pin and
needs 101.2 um with 1 um clear at each corner, well inside the 111.5 um core.
The routed partition measured 53.6% (``make check-channel-width``), which
checks 54% within one point.

Lane macros
~~~~~~~~~~~

The four ``fakeregfile_128x64`` macros stand in one row across the middle, each
in its lane's quarter, with their pin edges facing the centre line where
``deskew_control`` drives all four read addresses. Lanes 0 and 1 have their
pins on the east edge (R180) and lanes 2 and 3 on the west edge (MX), so every
macro has its read data pins at the top, toward the crossbar. The inner pin
edges are 18 um apart and each outer macro has 11 um in front of its pin edge,
which keeps every address pin within 40 um of the controller (39.5 um at
placement, where 12 um gave 40.1 um). The row splits the free height in the
ratio of the lane logic below it to the crossbar and gearbox above it, and is
moved to the nearest row position that puts the macro pins on M4 tracks. Each
macro has a halo of 1.5 um at its sides and 1.08 um above and below.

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
     - 4 x 113.616
     - all R0
   * - three channels
     - 3 x 11.88
     - at most 12
   * - east column
     - 4
     - at least
   * - sum
     - 516.26
     -

The height is a third of that, rounded up to whole rows, which gives
516.78 x 172.26 um (89,021 um2). Each partition's origin is then put on a
0.576 um step in x and 0.192 um in y, the smallest steps that keep its own
M1, M3, M5 and M7 tracks (and M4 and M6) on the top's. That moves the west
column to 20.23 um and makes every channel 11.376 um and the east column
5.80 um.

We chose partitions of 113.6 x 97.7 um over the other shape that gives 54%,
about 110 x 101 um with a wider east column, for the trunk and the strip. The
taller partition at 3:1 leaves a strip of about 64 um and only 34 um under the
cluster. That is less than the 39.2 um that the bus and the trunk rows took at
the first pass, while this shape keeps the height given under Bus strip. The
wider partition puts the far tap about 14 um further east, which the trunk plan
absorbs (doc/trunk_plan.rst).

Port buffer band
~~~~~~~~~~~~~~~~

Every lane pin gets an input buffer at the top, in four rows (1.08 um) along
the south edge under the partitions. The rows stop 0.54 um (two rows) short of
a macro's top and bottom edges, so the partitions stand at y = 2.88 um. A
lane's 66 buffers (64 data bits, ``rx_valid`` and ``rx_rst_n``) are BUFx2
cells, seven sites wide, packed column by column under the lane's pin group, so
four rows of them keep almost the pins' own 0.096 um pitch and each wire from
the pin to its buffer and on to the partition's pin runs nearly straight up.
The buffers are fixed before global placement
(``flow/ingress_packer/port_buffers.tcl``), and every free stretch of the
band's rows has a placement blockage. Repair buffers placed there drew the ring
and scan nets into the band, which then overflowed at its west end. A 1 um
obstruction on M1 to M6 keeps the router out of both ends of the band for the
same reason.

``core_rst_n``, ``ring_rst_n`` and the ring inputs get their buffers in the
west column, and ``ring_clk`` a clock buffer ahead of its root mux.

Bus strip
~~~~~~~~~

The strip above the partitions is 172.26 - 1.08 - 100.62 = 70.6 um high.
Each side of the cluster carries one 1024-bit bus on the horizontal layers M4
(0.048 um pitch) and M6 (0.064 um pitch), that is 20.8 + 15.6 = 36.5 tracks
per um of height. We give the bus at most half of them, so the strip must be
at least 1024 / (0.5 x 36.5) = 56.2 um high.

The write bus runs below the cluster, where the partitions' ``pack_data`` pins
come up at 0.096 um pitch, and over the slices only M6 is free for it. The
cluster therefore sits high in the strip, with 8 rows (2.16 um) between its
top and the core's top edge, and 40.4 um under it. The output registers sit in
the channels beside the slices' read data pins. The top's M6 straps are twice
as far apart as the partition's (10.8 um) to keep M6 for the bus.

The first 1.3 um over each partition holds no cells. The grid's M5 straps
stop there and their vias are removed, to leave room for the bus pins that
turn into the strip (see Top power grid), so the rails in that band are fed
only from the channels. The next eight rows are kept for the clock trunk.
Global placement keeps out of them, while repair buffers may still land there.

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
   * - ``clk_core``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``,
       ``ring_in_*``, ``ring_out_*``, ``scan_*``
     - west
     - M4
     - up from the southwest corner at 0.192 um pitch, in the order
       ``clk_core``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``,
       ``ring_in_*``, ``ring_out_*``, ``scan_clk``, ``scan_mode``,
       ``scan_en``, ``scan_in_*``, ``scan_out_*``

The ring thus enters and leaves at the southwest corner. Its 44 output wires
come from ``u_port3``'s east edge, and each has a fixed buffer at each end of
the strip, 12 um over the partitions, so that the wire returns through the
strip above the trunk rows. Left to the placer, their repair buffers went down
both columns toward the band under the partitions, which is closed to the
router at both ends, and global routing overflowed there.

Clock root
~~~~~~~~~~

The west column beside ``u_port0`` is a placement region for ``clock_root``.
Its group holds every cell of ``u_clock_root`` (the five regional ICGs, the
reset synchronizers, the enable and lock synchronizers and the partition gate
enable registers) and the two root muxes, which synthesis flattens outside
``clock_root`` and which are found as the drivers of the gates' clock pins. The
region is inclusive, so the ring head and the scan ports' logic may share the
column. The trunk step later takes the cluster gate and its decode cells out of
the group and moves them to the cluster tap (doc/trunk_plan.rst, Cluster gate).

Top power grid
~~~~~~~~~~~~~~

The top's grid has the M1 and M2 rails, M5 straps (2.7 um pitch) and M6 straps
(10.8 um pitch) in the strip, the channels and the west column. M7 straps
(0.544 um wide, 5.4 um pitch) run over the whole die and pick up the
partitions' M6 power pins, which is the only connection to the partitions. M8
and M9 carry power only. They form a mesh of VDD and VSS pairs of 1.5 um
straps, 1 um apart and VDD first, every 5 um in both directions. The bumps
stand on a 40 um grid, VDD and VSS alternating in both directions, and the
floorplan places the grid so that a bump row runs through the middle of the
slice cluster, the densest load of the block. The first bump is at (20, 35) um.
A pair of straps is centred on every bump row and column, and a VDD bump lands
on the VDD strap next to its centre and a VSS bump on the VSS strap.
``scripts/power_sources.py`` writes these bump places into the top's sign-off
configuration from the floorplan's figures, and ``make check-power-sources``
fails when the two differ.

Each slice has its own M5 straps (0.504 um wide with 0.096 um gaps, 1.2 um
pitch) over its M4 power bars and its own M7 straps (2.176 um pitch) over the
slice. The M7 straps meet the top's M6 straps over the slice in five times
as many via stacks as the top's M7 alone and carry the current straight up
to the mesh, so M6 over the slices stays the bus's.

The grid was designed against the static drop over the slice cluster and the
partitions, with the macros at their Liberty power. The M5 straps are closer
together than the others because the cells in the band under the slices and
in the channels between them draw their current along the M2 rails to the
nearest M5 strap, and at 5.4 um that run left 20 mV of drop at the cluster's
clock buffers. The steps are recorded in runs/closure_power.rst.

The drop is taken at the power of the workload's sustained traffic. In the
release 2.2 run (runs/release_2.2.rst) the top reads 2.4677% on VDD and
2.479% on VSS at the macros' Liberty power, within its 2.5% share by 0.15 mV
on VSS, and 1.80% and 1.84% at the specification's macro powers. Solved flat
with the partitions' grids in place (``make ir-flat``), the block reads 1.40%
on VDD and 1.43% on VSS against 3% at the specification's powers.

Two via rules differ from the kit's LEF. The deck wants 45 nm between V6 cuts
where the LEF allows 34, so M6 to M7 vias have a cut pitch of 0.34 x 0.08 um.
M8 to M9 vias have a cut pitch of 0.114 um, without which the GDS fails its
wire check. The platform gives M8 and M9 no resistance, which stops the drop
analysis. The grid therefore sets them to 8.4e-3 and 8.9e-3 kohm per um (the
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
       placement. The outline now plans the routed growth (Partition
       outline).
   * - top trial global route, cluster at mid-height (27 um band)
     - about 4,000 overflowing tracks, all horizontal and under the cluster
   * - top trial global route, 36 um band and M6 straps at 5.4 um
     - about 1,500 overflowing tracks
   * - top trial global route, layout as described here
     - about 90 overflowing tracks, none near the cluster
