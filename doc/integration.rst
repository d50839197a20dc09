Integration notes
=================

``ingress_packer`` is a hard block of the switch, placed 32 times. Each copy
takes sixteen 64-bit SerDes lanes on its south edge, four for each of four
200GbE ports, and delivers each port's deskewed stream as 1024-bit words on
one credit-controlled bus on its north edge, toward the FEC decoder. Software
reaches it over a register ring that enters and leaves at the southwest
corner. Inside, four copies of the hardened partition ``port_deskew`` stand in
a row along the south edge, and the top holds the clock root, the output FIFO
and the read scheduler. The block is built in ASAP7 for 1.0 GHz. Its outline is
516.78 x 172.26 um (89,021 um2), with the partitions at 113.616 x 97.74 um.

The cycle-level rules at the ports and the register maps are in Interfaces,
the placement of both levels in Floorplan, and the internal design in the
specification (Ingress packer specification).

Hand-off views
--------------

Both levels are handed over, the partition because the top's views refer to
it. ``make signoff`` rebuilds both levels from the sources, runs the sign-off
command and the project's checks on them, and ends with ``make handoff``,
which collects each level's views into ``build/handoff/port_deskew/`` and
``build/handoff/ingress_packer/`` with a ``SHA256SUMS`` list. The step fails
when a view is missing or empty, when a file differs from its checksum, when
a port of the routed netlist has no place in the pin order, or when a file
reads or names a file outside its folder (``scripts/handoff_check.py``). Only
a view from a run that ends in SIGNOFF PASS is a signed-off view, and the
verdict of each level stands in the README.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - view
     - ``port_deskew``
     - ``ingress_packer``
   * - GDS
     - ``port_deskew.gds``
     - ``ingress_packer.gds``, with the partitions' layout merged in
   * - LEF abstract
     - ``port_deskew.lef``
     - ``ingress_packer.lef``
   * - Liberty
     - ``port_deskew_slow.lib``, ``_typical.lib``, ``_fast.lib``, each
       for both modes
     - ``ingress_packer_func_slow.lib`` and ``ingress_packer_shift_slow.lib``,
       and so on for each corner
   * - routed netlist
     - ``port_deskew.v``
     - ``ingress_packer.v``
   * - SPEF
     - ``port_deskew_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``ingress_packer_slow.spef`` and so on
   * - SDC, ``func`` and ``shift``
     - ``port_deskew.func.sdc``, ``port_deskew.shift.sdc``
     - ``ingress_packer.func.sdc``, ``ingress_packer.shift.sdc``
   * - pin order
     - ``port_deskew.pin_order.tsv``
     - ``ingress_packer.pin_order.tsv``

Release 2.2 (commit ``d96c911``) hands over both levels from one build of
the RTL; ``make signoff`` collects both levels' views into
``build/handoff/`` with no ECO step on the top. Both levels end in SIGNOFF
PASS. The ports and the outline are release 1.3's. The top's pin order
differs from release 2.1's in the 44 ring outputs alone, which now leave up
the west edge from the southwest corner after ``ring_in_*``, where release
2.1 had them on the east edge. Both levels' RTL changed (runs/release_2.2.rst),
so every view of both is new. Release 2.1 (``a14641a``) had changed only the
top's grid (wider M5 straps over the slices). Release 2.0 (``901dcaf``)
had changed the partition's views with its layout (the lane FIFO read
gates), and every view of the top. Release 1.3 had handed over the top after
the ``credit31`` ECO, collected at ``20ee71f`` into
``build/handoff_eco_credit31/ingress_packer/``. The written SDC files name
the register that the procedure picks on each layout as the port delays'
``-reference_pin`` (see below), so that name may differ from one release to
the next.

The corners are SS 0.63 V 100 C (slow), TT and FF (fast). The GDS, netlist
and SPEF are those of the routed database after the ECO stage
(``build/LEVEL/final.*``). The abstract and the Liberty views are written
from that database and its SPEF by ``flow/common/views_final.tcl``, from the
constraints without their driving cells, which the model would otherwise
count into every arc, and each corner in a session of its own, because a
model written with several corners loaded takes the slow clock-to-output into
every corner.

The partition's views are written once a corner for both modes, from
``constraints/port_deskew.views.sdc``, which keeps the functional constraints
and sets the scan pins free. Each lane port then has arcs against both
``rx_clk_N`` and ``scan_clk``, and the top holds the clock pins of the mode
that is not in use low. The top's views are written once for each mode, from
its ``func`` and ``shift`` constraints, and the chip reads the pair that
matches its own mode.

The SDC files of the hand-off are written by the timer and are not the ones
in ``constraints/``. The project's constraints count each port budget from
the mean clock arrival at the registers, through a procedure of the sign-off
command that picks, on the layout at hand, the register nearest that mean and
names its clock pin as the delay's ``-reference_pin``. They keep that
procedure for the flow and for sign-off, because the register changes with
every layout. For the hand-off, ``flow/common/handoff_sdc.tcl`` reads each
mode's constraints on the routed database and its parasitics, and writes them
out again with ``write_sdc``. Every port delay then names its reference pin,
and the pins of the other commands are listed by name, so the file reads in a
plain OpenSTA or OpenROAD session without the sign-off command. The driving
cell is written without its library name, so a session that loads only one
corner's Liberty reads it too. Times are in ps and loads in fF, as in the
kit's Liberty. OpenSTA takes its units from the first Liberty file it reads,
so that file must be one of the kit's.

``make handoff`` reads each written file again in a fresh session without
the procedure, and fails unless the worst setup and hold slack at both
corners, the list of unconstrained endpoints and the slack of every endpoint
are exactly those of the project's constraints. That comparison runs in the
flow's own timer. Note that another timer picks its own reference register
when it reads the project's constraints. Sign-off does so in a session for
each corner, and a plain OpenSTA session with both corners can pick another
register near the mean. Its port slack can then differ from the handed-off
file's by a few picoseconds, as it does on the top's ring ports.

The kit's extraction rules have a single process corner, so the three SPEF
files of a level hold one extraction under each corner's name. The sign-off
command extracts its own parasitics, which are the same for every corner.

The pin order lists every port with its side, layer and place along that
side in um (x on the north and south edges, y on the west and east edges).
It is written by the floorplan generators themselves,
``flow/port_deskew/floorplan.py`` and the placement script that
``flow/ingress_packer/floorplan.py`` writes, from the places they give the
pins, so it is never typed in.

The kit's register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``)
have no GDS, so they are black boxes in both GDS views, and the chip's merge
must supply their layout.

Placement
---------

The block is placed at R0, on the chip's M8 and M9 bump grid (see
Power). Its abstract obstructs M1 to M9 over the whole outline, so the chip
routes no signal across it and reaches its power pins on M9 only. Signal pins
are on M5 (north and south edges) and M4 (west and east edges), at the edge,
as listed in the pin order. The lane pins of a port must be routed to the
south edge under the partition that takes them, and the output bus leaves
from the north edge, over the slice cluster.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 18 12 50

   * - clock
     - enters
     - period
     - notes
   * - ``clk_core``
     - southwest corner
     - 1.000 ns
     - From the switch clock spine. Insertion at most 600 ps to every flop
       and macro, partitions included, and skew at most 100 ps across the
       block.
   * - ``rx_clk_0`` to ``rx_clk_15``
     - south edge, under each lane
     - 1.2045 ns
     - Recovered clock of lane ``N`` (830.08 MHz up to +100 ppm),
       asynchronous to every other clock. It must keep running while its
       lane is out of reset.
   * - ``ring_clk``
     - southwest corner
     - 10 ns
     - Register ring, asynchronous.
   * - ``scan_clk``
     - southwest corner
     - 10 ns
     - Scan shift only. Held low in the functional mode.

``clk_core`` enters on M4 at the lowest west-edge pin, 1.58 um above the
southwest corner, and drives one input buffer beside it in the west column.
The constraints assume a BUFx4 driving the pin and no source latency, so the
insertion figures in the README are measured from the pin. The chip's spine
must deliver the clock there with a transition no slower than a BUFx4's into
that buffer, and must balance the 32 copies' pins against one another, since
the block's own insertion (planned at 550 ps, routed at the figure in the
README) is the same in every copy. The trunk from the pin to the partitions
is described in the trunk plan.

Uncertainty is 30 ps for setup and 10 ps for hold on every clock. Each
partition's ``clk_core`` pin receives its own gated branch from the top's gate
bank, and its ``ring_clk`` pin the top's muxed ring clock, so the partition
pins are never driven from outside the block.

The functional mode has ``scan_mode`` and ``scan_en`` at 0. In the shift mode
both are 1. The root muxes and each partition's lane muxes then put every flop
on ``scan_clk``, and every clock gate is held open by its test enable. The top's
chains are ``scan_in_core[1:0]`` and ``scan_in_ring``, and each partition has
twelve chains on ``scan_in_port[12p+11:12p]``, in the order given in
Interfaces.

Resets and bring-up
-------------------

The block has three kinds of reset, ``core_rst_n``, ``ring_rst_n`` and one
``rx_rst_n_N`` per lane, all active low. Each is sampled by a two-flop
synchronizer in its own domain, so a pin may change at any time, but its
clock must run while it is low. The resets are independent, and no order is
required among them. A reset of one domain alone is specified in Interfaces
(Resets), and no port accepts a transfer while the logic behind it is in
reset.

A normal start runs as follows:

#. Start all clocks with every reset pin low, so that each synchronizer
   samples its reset.
#. Release the resets. The lanes hunt for markers as soon as their reset is
   released.
#. Program each partition's settings over the ring, ``MARKER_INTERVAL``
   first. For the full 100 words of lane skew the interval must be at least
   217 words, and 256 is recommended (the specification's acquisition
   rules).
#. Write ``PORT_ENABLE`` at node 0. A port's gate opens once all four of its
   lanes are locked, and the port aligns on the next marker column.
   ``PORT_STATUS`` and each partition's ``LOCK_STATUS`` show the progress.

The FEC decoder's credit side must reset with ``core_rst_n``, because every
word held in the core domain is lost at a core reset. It returns no credit
before the fourth ``clk_core`` cycle counted from the one that first samples
``core_rst_n`` high, then one credit for each free entry of its buffer for a
port, and never holds more than 31 credits outstanding for a port (15 with
release 1.2 and earlier). A credit beyond that is ignored and sets
``TOP_ERROR``. The decoder takes a word in every cycle where ``out_valid``
is high.

Register ring
-------------

The ring runs from ``ring_in`` through node 0, the top's own node, and nodes 1
to 4, which are the partitions ``u_port0`` to ``u_port3`` (port ``p`` at node
``p + 1``), to ``ring_out``. A packet's ``node`` field counts the hops still to
go, so it is 0 for the top and ``p + 1`` for port ``p``. Each node takes one
``ring_clk`` cycle, and every packet leaves ``ring_out`` 5 cycles after it
entered ``ring_in``, whatever its target. A packet for a node beyond node 4
returns unacknowledged. The ring answers whether or not a partition's core
clock runs.

Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - path
     - latency
   * - credit returned in cycle ``n``, word waiting
     - ``out_valid`` in cycle ``n + 3``, one cycle more for each port
       granted ahead
   * - word moved from a partition in cycle ``m``
     - ``out_valid`` in cycle ``m + 3`` at the earliest
   * - lane pin to ``pack_valid`` in a partition
     - 7.8 to 10 ns (RTL simulation)
   * - ring packet, ``ring_in`` to ``ring_out``
     - 5 ``ring_clk`` cycles

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - pins
     - edge
     - layer
     - order
   * - ``rx_*_N``
     - south
     - M5
     - under the partition that takes the lane (``N = 4p + l``), each pin
       straight below the partition pin it feeds
   * - ``out_data``
     - north
     - M5
     - 64 pins over each slice, in slice order from west to east
   * - ``out_valid``, ``out_port``, ``credit_return``
     - north
     - M5
     - in the central channel of the slice cluster
   * - ``clk_core``, ``core_rst_n``, ``ring_*``, ``scan_*``
     - west
     - M4
     - up from the southwest corner, ``clk_core`` lowest

The exact orders and places are written by the floorplan generators,
``flow/ingress_packer/floorplan.py`` for the top and
``flow/port_deskew/floorplan.py`` for the partition, and the abstracts carry
them. Each lane's data, valid and reset pins drive one BUFx2 each, in the
four rows of port buffers under its partition, and ``rx_clk_N`` goes straight
to the partition's lane clock pin. The lane budgets
(input delay 60 ps to 420 ps) count from the ``rx_clk_N`` pin, so the SerDes
must launch against the clock it sends. ``core_rst_n``, ``ring_rst_n``, the
ring inputs and ``ring_clk`` are buffered in the west column. The output bus has 450 ps of output delay, the credit input 500 ps
of input delay and the ring 4 ns either way.

Power
-----

The block has one supply domain, with the nets ``VDD`` and ``VSS``. Signals use
M1 to M6 in the partitions and M1 to M7 at the top, and M8 and M9 carry power
only. The top's M9 straps are its power pins. M8 and M9 form a mesh of VDD and
VSS pairs of 1.5 um straps every 5 um, with a pair on every line of an assumed
bump grid of 40 um pitch whose first bump is at (20, 35) um, so that a bump
row runs through the middle of the slice cluster. Bumps alternate VDD and VSS
in both directions, VDD at the southwest bump, and each lands on the strap of
its own rail next to its centre. M7 straps every 5.4 um pick up the
partitions' M6 power pins. The static drop limit of 3% per rail is shared as
0.5% inside a partition and 2.5% at the top, measured from the bumps.

Power for the drop is taken over the workload's sustained traffic, without
its bring-up and drain. The sign-off drop analysis counts each macro at its
Liberty power in that window (about 4.6 mW for a slice and 4.7 mW for a lane
FIFO since release 2.0, whose macro clocks run only on accesses; 5.5 mW and
5.1 mW in release 1.3), where the specification takes 2 mW and 3 mW. In the
release 2.2 run (runs/release_2.2.rst), at the Liberty power the top's drop
is 2.4677% on VDD and 2.479% on VSS, worst at slices 7 and 4, which passes
the 2.5% share with 0.15 mV left on VSS; at the specification's powers it is
1.80% and 1.84%, worst at the partitions (``make ir-spec``). The partition's
own drop is 0.191%. ``make ir-flat`` solves the whole block at once, with the
partitions' grids and cells in place, and reads 1.40% on VDD and 1.43% on VSS
against 3% at the specification's powers (2.44% and 2.42% at Liberty power,
not judged). Release 2.0, with 0.312 um straps over the slices, read 2.509%
and 2.490% at Liberty power, over the share on VDD (runs/release_2.0.rst).
Because so little is left on VSS, any change to the top's grid or placement
near the slices, or to the slices' power, must be checked again. A chip grid
with another bump pitch or phase changes the top's share and must be checked
again.

Macro views
-----------

Both register files ship a typical Liberty view only, so the SDC derates them
by 10% early and late at both corners, and every figure that rests on them is
an estimate: the lane pointer loop that ends at the lane FIFO address pins,
the lane FIFO writes, the write bus into the slices' ``wdata``, the credit
path to the slices' read address, and the slice read into the output register.
The partition's Liberty view carries its lane FIFO arcs, so the top's timing
against that view rests on them too. The drop analysis takes the assumed macro
powers above, and DRC and LVS treat the macros as black boxes.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state in release 2.2
   * - top static drop (``ingress_packer:ir``)
     - Closed in release 2.1 with wider M5 straps over the slices, and met in
       release 2.2: 2.4677% on VDD and 2.479% on VSS against 2.5% at the
       macros' Liberty power in the sustained workload. Release 2.0 missed it
       on VDD (2.509%). The margin on VSS is 0.15 mV.
   * - macro views
     - Both register files have a typical view only. Their timing is derated
       by 10%, and every figure through them is an estimate (see Macro
       views).
   * - SDC procedures
     - Closed in release 1.2. The handed-off SDC files of release 1.1 were
       the project's own, which source the sign-off command's procedures for
       port budgets. The hand-off step now writes self-contained ones (see
       Hand-off views).
   * - marker interval
     - The acquisition rules on ``MARKER_INTERVAL`` (at least 217 words for
       100 words of skew) are not checked by the registers, so software must
       keep them.
