ingress_packer: core clock trunk, clock tree, routing and GDS
=============================================================

Flow from the placed top of ``ingress_packer_place`` with the routed
partition's views (``build/port_deskew/views_final``) and its final arrival
table. The trunk is built by ``flow/ingress_packer/trunk.tcl`` and the stages
by ``make cts-ingress_packer grt-ingress_packer route-ingress_packer
final-ingress_packer`` with ``flow/ingress_packer/post.mk``. Setup at SS,
hold at FF. The last run reached GDS.

.. image:: ingress_packer_trunk.png

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area
   * - clock tree (on trial global routes)
     - +20.8
     - 0
     - +18.7
     - not judged
     - not run
     - 42,473 um2, 57%
   * - global route
     - -34.1
     - -91.7
     - +31.6
     - none short of tracks (1,043 edges over the adjusted capacity)
     - not run
     - 42,657 um2, 58%
   * - detailed route and extraction
     - +12.5
     - 0
     - +28.5
     - none
     - 24
     - 42,657 um2, 58%

The setup misses at global route were the scan inputs of ``u_port3``, 420 um
from their pins in the SW corner, and they closed on the extracted layout.

.. list-table::
   :header-rows: 1

   * - tap
     - planned ps
     - routed ps
     - off ps
   * - ``u_port0/clk_core``
     - 395
     - 399.5
     - +4.5
   * - ``u_port1/clk_core``
     - 395
     - 379.6
     - -15.4
   * - ``u_port2/clk_core``
     - 395
     - 380.9
     - -14.1
   * - ``u_port3/clk_core``
     - 395
     - 404.9
     - +9.9
   * - ``trunk_cluster_tap/Y``
     - 361
     - 360.1
     - -0.9
   * - ``trunk_free_tap/Y``
     - 390
     - 393.1
     - +3.1
   * - ``trunk_root_tap/Y``
     - 496
     - 496.7
     - +0.7

.. list-table::
   :header-rows: 1

   * - clock figure (routed, SS)
     - result
     - limit
   * - ``clk_core`` insertion
     - 581.2 ps
     - 600
   * - skew across the block
     - 55.1 ps
     - 100
   * - skew within the top (1,248 sinks, 529.2 to 557.1 ps)
     - 27.9 ps
     - 80
   * - skew within a partition
     - 29.8 ps
     - 80
   * - ``rx_clk`` insertion, worst lane skew
     - 176.4 ps, 44.5 ps
     - 350, 80

.. list-table::
   :header-rows: 1

   * - gate enable (routed)
     - clock at the gate, SS
     - setup at SS
     - hold at FF
   * - ``gen_port[0..3].u_port_gate``
     - 147.2 to 147.4 ps
     - +371.3 to +373.9 ps
     - +276.3 to +277.6 ps
   * - ``u_cluster_gate``
     - 360.4 ps
     - +76.8 ps
     - +213.6 ps

The cluster enable's worst path starts at ``u_port3/pack_valid`` (357 ps
after the partition's clock pin in its view) and passes the decode at the
gate.

Trials
------

Each trial changed one thing. Figures are at the clock tree on the
placement's estimates unless the line says global route.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - gate bank clock
     - insertion
     - skew block / level
     - cluster enable setup
   * - 1
     - first trunk, all five gates in the bank
     - 299 ps
     - 743.9 ps
     - 47.1 / 30.4 ps
     - -46.3 ps
   * - 2
     - cluster gate and its decode moved to the cluster tap
     - 265 ps
     - 675.7 ps
     - 48.8 / 44.7 ps
     - +85.4 ps
   * - 3
     - root cells kept in the west column, low-Vt mux, repeater beside
       every gate
     - 135 ps
     - 546.8 ps
     - 48.3 / 43.2 ps
     - +102.9 ps
   * - 4
     - tap drivers sized after the pads
     - 135 ps
     - 548.6 ps
     - 42.5 / 37.1 ps
     - +108.4 ps
   * - 4, global route
     - with the stock repair at global route
     - 140 ps
     - 678.2 ps
     - 153.6 / 54.2 ps
     - -174.4 ps
   * - 4, global route
     - trunk nets under a length limit, no stock repair
     - 140 ps
     - 602.9 ps
     - 86.0 / 65.3 ps
     - +34.9 ps
   * - 5, global route
     - root leaf fed back from the free branch, pads in the top trunk row,
       setup and hold repair only
     - 143 ps
     - 599.2 ps
     - 79.7 / 29.8 ps
     - +106.3 ps
   * - 6, global route
     - taps padded on a trial global route, BUFx24 every 130 um
     - 150 ps
     - 582.4 ps
     - 51.8 / 41.0 ps
     - +79.5 ps
   * - 7, routed
     - M5 straps trimmed over the partitions' north pins
     - 147 ps
     - 581.2 ps
     - 55.1 / 29.8 ps
     - +76.8 ps
   * - 8, routed
     - trunk rule of double spacing alone, taken back
     - 147 ps
     - 601.5 ps
     - 64.3 / 29.8 ps
     - +100.5 ps

Causes and fixes
----------------

**Root.** In trial 1 the gate bank's clock arrived at 299 ps against the 80
ps of the architecture. The new root cells had no place in the west column,
which is a region of the clock root group, so legalization put the input
buffer and the column repeater 86 um up at the strip's first row, and the
clock ran up, down and up the column again. The regular-Vt OA222 mux drove the
column itself (135 ps), and each gate drove 90 um of trunk (70 ps). The root
cells now join the group, the mux is swapped to its low-Vt form with a
repeater beside it, and every line starts with a repeater beside its gate.
The bank's clock is 147 ps, 67 ps over the architecture's estimate, mostly the
mux and the column.

**Cluster enable.** With the gate in the bank, the per-cycle decode missed by
46 ps at SS (``u_port3`` ``pack_valid`` across 520 um to a gate clocked 400
ps before its launch). The gate and its four decode cells now stand at the
cluster tap, out of the clock root group, which left +77 ps routed without
the cycle of credit latency that the registered decode would cost.

**Trunk at global route.** The trunk rows lie under the band where the
partitions' bus pins turn into the strip. The global router dropped the
trunk's rule there (GRT-0273) and took trunk nets 30 um up to find M6
tracks, and the far tap came 139 ps late. A length limit on every trunk net
(``set_net_routing -max_length``) keeps them straight. The placement's
estimate still put the long lines 50 to 75 ps early against global routes, so
the taps are now padded on a trial global route inside the clock tree stage,
and the plan was set again from that trial (``doc/trunk_plan.rst``). BUFx24
repeaters every 130 um in place of BUFx16f every 90 um took the far tap from
423 ps to 396 ps on global routes.

**Trunk rule.** The kit's width tables have no width of twice the least on M5
and M6 (M6 goes from 0.032 um to 0.16 um), so the detailed router draws the
trunk at the least width and without the rule's spacing (DRT-9973, 1,803 um
written as taper). The global router still keeps the rule's room, which is
what keeps the trunk on its row. Trial 8 declared double spacing alone, which
the router could keep. The taps were then padded on a higher resistance than
the router's, and after routing ``u_port0`` landed 30.2 ps late and the
insertion reached 601.5 ps (WNS +32.7 ps, hold +9.2 ps), so the rule of trial 7
stays.

**Stock repair at global route.** It buffered 13,188 long wires with 28,734
buffers (+5.1% area) and took setup from +21 ps to -415 ps. It is switched
off (``SKIP_INCREMENTAL_REPAIR``), and ``route.tcl`` repairs setup and hold
alone on the global routes.

**Hold at FF.** The first root leaf was padded with thirteen BUFx4 beside the
bank. It matched at SS but was 105 ps early at FF, against the strip leaf's
wire-heavy trunk, and hold missed by 40 ps from the clock root into
``u_overflow_crossing``. The root leaf now hangs on a line back from the free
branch's strip tap, with four pads, and hold at FF is +28.5 ps.

**Detailed route.** The first detailed route left 755 faults, 731 of them at
y = 88.2 um along the partitions' north edges: the strip's M5 straps end on
the first M6 strap right over the bus pins, and the pins beside and under
each strap had no room to turn (M5 spacing, end of line, corner spacing).
``route_setup.tcl`` starts the M5 straps 1.3 um higher over each partition and
removes the 77 M5 to M6 vias there, which left 24. It also places the 197 M4
pins of the west edge again, 0.4 um along the layer, because the floorplan
gave them the north pins' shape and the router found no access point
(DRT-0073).

Open
----

- The 24 faults left are 10 nm gaps between the obstructions of the two
  slices of each pair, on M1 to M3. The floorplan places a pair's right
  slice one site rounding past its neighbour, and the macros ship no layout,
  so the GDS holds no metal there. The floorplan should leave one site more.
- The west pin shapes and the strap trim belong in the floorplan and the
  grid scripts. They stand in ``route_setup.tcl`` until those change.
- The routed partition's GDS and arrival table were written again after its
  views. Outline and pins are the same, but the top was timed on the older
  views.
- The clock target check reads SS only. Skew at FF and the sign-off command
  on the top were not run, and the partition's insertion is its SS mean from
  its own table.
