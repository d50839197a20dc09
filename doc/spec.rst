Ingress packer specification
============================

``ingress_packer`` is the ingress deskew and packer of a 25.6 Tb/s Ethernet
switch, which carries 32 of these blocks. Each block serves four 200GbE ports
over sixteen 64-bit SerDes lanes at 830.08 MHz. For each port it removes the
lane-to-lane skew, puts the lanes back in logical order, strips the alignment
markers and packs the stream into 1024-bit words for the channelized FEC
decoder. The block is built in ASAP7 at 1.0 GHz, with about 112,000 placed
cells and 32 SRAM macros.

Four copies of one hardened partition, ``port_deskew`` (``u_port0`` to
``u_port3``, all R0), stand in a row along the south edge, where the lanes
enter. The top holds the core clock root and its gate bank, the write calendar,
the output FIFO of sixteen slice macros, the credit-gated read scheduler and
the head of the register ring. Figures are at SS 0.63 V 100 C unless stated
otherwise. Ports, registers and the cycle-level rules seen at them are given in
the interface document (Interfaces), and the placement of both levels in the
floorplan document (Floorplan).

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 20 36

   * - level
     - module
     - instances
     - own cells (plan)
     - macros
   * - top
     - ``ingress_packer``
     - 1
     - 5,200
     - 16 ``fakeregfile_64x64`` (8.36 x 28.0 um)
   * - partition
     - ``port_deskew``
     - 4
     - 24,000
     - 4 ``fakeregfile_128x64`` (8.36 x 33.6 um)

The top's own cells are planned from its units, as synthesized: the two chained
write buses, one 1024-bit mux bus for each half of the cluster (about 2,150
AO221 and AO32 cells), the read scheduler with the 1,024 output registers and
the credit logic (about 1,070 cells), the clock root (80), the ring head (70),
the write calendar (55), the overflow crossing (30), and about 1,700 cells of
slice write enables, addresses, buffers and inverters. The first plan gave the
top 16,000 cells, which these units do not need. The partition keeps its plan
of 24,000 cells and synthesizes to about 20,600.

Both macros are the kit's two-clock register files with all pins on the left
edge on M4. They ship only a typical Liberty view and no GDS. We derate them by
10%, and figures that rest on them are estimates. Their shipped Verilog has the
wrong ports, so the project has its own models.

Data flow
---------

Lanes
~~~~~

Each lane has its own ``rx_clk`` domain in its partition. ``lane_input``
registers ``rx_data`` and ``rx_valid`` at the pins on a shallow branch of the
lane clock, finds the lane's alignment markers and keeps ``lane_lock``. It
writes each valid word, markers included, into its lane FIFO, one
``fakeregfile_128x64`` (``lane_fifo_ram``) written on ``rx_clk`` and read on
``clk_core``. The write pointer is 8 bits (7 address bits and a wrap bit) and
crosses to the core as a Gray code.

The writer does not see the read pointer itself. The core sends it a *free
pointer* that trails the read pointer by 8 words and, outside a restart, steps
by at most one word a cycle. Because that step is registered, the gap can
settle at 7 words, so a lane runs 120 or 121 words ahead of the reads before it
overruns. A hold or a realignment moves the read pointer back by up to five
words, and a Gray pointer must only step forward. The 8 words keep the free
pointer clear of any such rewind. The writer raises an overrun when its FIFO is
full against the free pointer. The four lanes of a port carry the word rate of
one far-end transmitter and differ only in phase (static skew up to 100 words,
drift up to two words). Ports may differ by 200 ppm.

Deskew and packing
~~~~~~~~~~~~~~~~~~

The rest of the partition runs on ``clk_core``, which arrives gated by the
partition's regional gate. ``deskew_control`` synchronizes the four write
pointers and reads one word from each lane in the same cycle, a *column*. It
aligns the four lanes on their marker column and then passes the payload
columns on, as described under Deskew controller below. ``lane_crossbar`` is a
registered 4x4 reorder that puts the physical lanes in logical order, using the
lane numbers carried by the markers. ``marker_strip`` drops the marker column.
``gearbox`` packs four 256-bit columns into one 1024-bit word, the first column
in the low bits, and keeps ``GEARBOX_DEPTH`` full words ahead of its output
register. ``GEARBOX_DEPTH`` is set to 3 in ``port_deskew`` itself and is never
overridden, because the partition is hardened once.

Top
~~~

``clock_root`` holds the scan muxes of ``clk_core`` and ``ring_clk``, the five
regional gates, the reset synchronizers and the registers that enable the
gates. ``write_calendar`` gives port ``p`` one write slot in every four cycles
and keeps each port's write pointer and word count. The write bus is two
chained 1024-bit mux buses, ports 0 and 1 from the west and ports 3 and 2 from
the east, meeting at the cluster. Only one port writes in a cycle.
``output_fifo`` is sixteen ``slice_ram`` wrappers of ``fakeregfile_64x64``, one
64-bit slice of the word each, addressed ``{port, entry}`` with 16 entries per
port. Both macro clocks are on the cluster's gated clock, and a word is
readable in the cycle after its write. ``read_scheduler`` registers
``credit_return`` at the north edge, keeps a credit counter per port (0 to
31 from release 1.3, 0 to 15 before; Interfaces, Credits and the output bus),
grants one port per cycle round robin and drives the slice read address
straight from the grant. The slice data goes straight to the output register at the north
edge.

A word moves to the top only in its port's slot when the port's FIFO has room,
and both sides advance on that cycle alone (Interfaces, Partition to top
handshake). A partition therefore always knows whether its word was taken.
The calendar registers ``pack_slot`` a cycle ahead of the slot, together with
the bus selects and the write address, so the write path from a partition to
the slices carries no decode.

Register ring
~~~~~~~~~~~~~

The ring runs on ``ring_clk`` from ``ring_in`` through the top node
(``ring_head``) and the four partitions (``ring_node``) to ``ring_out``. A
partition finds its address by its place on the ring, so the four copies stay
identical. Settings live only in ring-domain registers. The lane and core logic
take a new value through a synchronized change toggle, and the core logic
reloads all settings at the end of each restart. Status is pushed into
ring-domain copies: ``status_push`` counts the core's events, copies the
counts, the last alignment and the controller's acquiring and aligned bits into
a snapshot and raises a request, and the ring side takes the snapshot one cycle
after its synchronized request rises and returns that request as the
acknowledge. The core loads a new snapshot only while request and acknowledge
are both low, so a snapshot never changes while the ring may be taking it, even
across a core reset. A snapshot carries up to 255 events of each kind, far more
than can happen in one round trip, so the counts are exact. Because the two
state bits travel in one snapshot, a read of ``LOCK_STATUS`` never shows a
state between ACQUIRE and LOCKED that the controller was not in. No snapshot is
loaded during a core reset, so the ring node also takes ``core_reset`` through
a synchronizer of its own and holds its copy of the pair at 00 while it is
high. A push needs the partition's clock on the core side, so a closing gate's
restart window (Clock gating) is long enough, ten ring cycles, for the last
snapshot to reach the ring before the clock stops. The top's credit errors
reach ``TOP_ERROR`` through ``event_crossing``, a request and acknowledge
handshake that merges the events arriving while a request is in flight. No ring
access ever waits on a lane or core clock, which may be gated off.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

A lane carries 64 bits x 830.08 MHz = 53.125 Gb/s, so a port carries 212.5 Gb/s
(212.52 at +100 ppm). The core can read a column in each cycle it has one, and
1000 / 830.16 MHz = 1.20, so it reads 20% faster than the fastest lane writes.
A port makes at most 0.830 columns per core cycle, and four columns make a
word, so it fills at most 0.2075 words per cycle (less its markers) against its
slot rate of 0.25. The four ports together need 0.83 of the bus. The workload
run measures the figure ``port_gbps``, which must be at least 212.5 (see Test
plan).

Lane FIFO
~~~~~~~~~

A lane that leads the others holds its words in its FIFO while it waits. The
most it holds is set by the acquisition timeout of 104 column reads, plus 3
words of wander and synchronizer quantization and 3 words of read pipeline
that the core already sees, plus the 2 or 3 words still in the write pointer's
synchronizer. The pointer pipeline model reaches that fill, about 113 words
(Protocol models, F5). The writer measures its fill against the free pointer,
which adds the 8 words of rewind reserve, so it sees at most 113 + 8 = 121 of
the macro's 128 words. Seven words are left for the writer's late view of a
moving free pointer, which settles within a few ``rx_clk`` cycles once a lane
is held.

The timeout itself is the largest lane offset plus one read. With 100 words of
skew, 2 of drift and 1 of synchronizer quantization there are 103 reads between
the first and the last marker, and the last flag is taken on the 104th. This
leaves no margin (Protocol models, F3), and a skew beyond 100 words may fail to
acquire.

Output FIFO and buffering
~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen 64x64 macros hold 64 words of 1024 bits, which is 16 entries for each
port. At 0.2075 words per cycle a port fills them in 16 / 0.2075 = 77 cycles
without credits. The gearbox's three entries and its output register hold 4
more words. After that the gearbox drops whole words, and the lane FIFOs do not
back up behind a credit stall. The same time also bounds the decoder's credit
loop at full rate.

Line rate does not depend on ``GEARBOX_DEPTH``, because a port completes a word
at most every 4.82 cycles and has a slot every 4, so one entry and the output
register keep up while credits flow. A depth of 1 to 3 moves only the credit
pause that is absorbed before drops begin, from (16 + 2) / 0.2075 = 87 to
(16 + 4) / 0.2075 = 96 cycles. We chose 3 because it brings the partition
nearest its planned 24,000 cells.

Credit latency
~~~~~~~~~~~~~~

The read takes three stages: the credit register, the grant with the slice read
address, and the SRAM read into the output register. A credit therefore reaches
``out_valid`` 3 cycles after it arrives, against the specification's limit of
5. The bus carries one word per cycle, so each port granted ahead adds one
cycle and four credits at once put the last word out after 6 cycles.

Release 1.3 raised the credit counter maximum from 15 to 31 per port, since
the FEC decoder's input buffer now holds 31 words per port. It was made as a
functional ECO on release 1.2's routed top (runs/eco_credit31.rst). From
release 2.0 the RTL counts to 31 itself. Each counter has five bits, and a
credit at 31 with no grant is refused and sets ``TOP_ERROR[p]``.

Floorplan
---------

The outline is 3:1. A west column holds the clock root, the gate bank, the
reset synchronizers and the ring head. The four partitions stand against the
south edge with channels of at most 12 um between them, and the bus strip above
them carries the write bus to the slice cluster under the output pins. The
floorplan generators (``flow/port_deskew/floorplan.py`` and
``flow/ingress_packer/floorplan.py``) derive every size from the synthesized
netlist and the partition's abstract, and the floorplan document gives the
derivation with the present figures.

A partition is 113.616 x 97.74 um, with a core of 111.46 x 95.58 um. The core
is sized for 54% utilization on the routed partition, counted as the sign-off
command counts it (standard cells, taps and macros over the core area), and
``scripts/channel_width.py`` accepts the routed figure within one point of it.
The shape is chosen for the top's bus strip, and the 1,033 north pins
(``pack_data``, ``lane_lock`` and five control pins) fit well within its width.

Inside a partition the four lane macros sit near the middle with
``deskew_control`` between them, within 40 um of all address pins. The lane
logic lies south of them, each lane in its own quarter of the width, and the
crossbar and gearbox lie north toward the ``pack_data`` pins at the north edge.

Bus strip
~~~~~~~~~

Each half of the write bus needs 1024 wires on the horizontal layers M4 (0.048
um pitch) and M6 (0.064 um pitch), 36.5 tracks per um of height, and because
the halves meet at the cluster no cross-section carries more. Given at most
half of the tracks, the bus needs a strip at least 1024 / (0.5 x 36.5) = 56.2
um high. The rest is left for power straps, the clock trunk and local routes.
The sixteen slice macros sit in the strip in slice order under the
``out_data`` pins, paired back to back so that their pins face shared
channels, and the output and ``credit_return`` registers sit on the north edge
above them.

Layers and power
~~~~~~~~~~~~~~~~

Partitions route signals on M1 to M6 and bring power pins out on M6. The top
routes on M1 to M7 and crosses the partitions on M7 only. M8 and M9 carry only
power, from a bump grid on M9 at 40 um pitch. The static drop limit of 3% per
rail is shared as 0.5% inside a partition and 2.5% at the top, because the
drops add. A partition about 114 x 98 um lies under four to six bumps of the
40 um grid, so its current travels only a short way from its M6 pins, while
the top's grid carries the whole block's current down from the bumps. For IR
analysis each ``fakeregfile_128x64`` draws 3 mW (12 mW a partition) and each
``fakeregfile_64x64`` 2 mW (32 mW in the cluster).

Power for the drop is taken over the sustained traffic of the workload run
(``+test=workload``, from ``sustained_from_ns`` to ``sustained_to_ns``), not
over its bring-up and drain. The sign-off command counts each macro at its
Liberty power in that window, about 5.5 mW a slice and 5.1 mW a lane FIFO, and
judges each level against its share. ``make ir-flat`` solves the whole routed
block at once, with the partitions' own grids and cells in place, and judges
it against 3% per rail with each macro at the powers above. It also stands in
for the top's share where the Liberty power puts the top over it. In the
release 1.2 run the partition reads 0.233%, the top 2.94% on VDD and 2.92% on
VSS at Liberty power, and the block solved flat 1.43% and 1.55% at the powers
above (runs/release_1.2.rst).

Clocking
--------

The ``clk_core`` root is in the west column: pin, input buffer, scan mux, then
a gate bank of the four partition gates and one free branch. Six branches run
from it in the strip's lowest rows on double-width, double-spaced M6 with M5
jogs. G0 to G3 feed each partition's ``clk_core`` pin at the middle of its
north edge, GC feeds the cluster gate at the cluster tap, which clocks the
output FIFO, and F feeds the top's ungated registers. Each branch has a planned
arrival at its tap, and nearer taps are padded to the far one's arrival.
``ring_clk`` has its own scan mux at the root, and each partition muxes its
four ``rx_clk`` with ``scan_clk`` itself. Each gate's test enable is
``scan_en``. The muxes are written as plain logic and map to the kit's AO and
OA cells.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The farthest tap, ``u_port3``, lies about 100 um up and 435 um across from the
pin, about 535 um of trunk. The budget below is the trunk plan's
(doc/trunk_plan.rst), against the specification's 600 ps:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - segment
     - SS plan
   * - pin to the partition gate's output
     - 153 ps
   * - trunk to the ``u_port3`` tap, about 435 um
     - 202 ps
   * - partition tree from its pin, mean and latest
     - 152 and 183 ps
   * - worst insertion, with the pads' residue and the route's spread
     - 550 ps

The top's own registers and macros, the gate bank's registers among them, hang
on leaves balanced to the same arrival. Taps are planned within 10 ps of one
another and the spread within each level at 40 ps, so skew is planned at 70 ps
across the block against 100 ps, and at 40 ps within a partition or the top
against 80 ps. Routed taps may land within 30 ps of plan, and the skew script
on the routed top, not the arrival tolerance, is the binding check. Each
``rx_clk`` tree stays within its lane's quarter of the partition, against 350
ps of insertion and 80 ps of skew.

Clock gating
~~~~~~~~~~~~

All ``clk_core`` flops of a partition sit behind its regional gate, and the
cluster's registers and macros sit behind GC. A partition has about 5,500
``clk_core`` flops (three gearbox entries, the output register, the partial
word and the crossbar column) and the top about 1,200 on F (output register,
scheduler, calendar and clock root), so about 22,000 of 23,200 flops, 95%, are
gated against the required 85% (estimate from the RTL's registers).

Partition gate ``p`` is enabled by ``core_reset``, by its restart window, or by
``PORT_ENABLE[p]`` with all four of its lanes locked (lane lock synchronized at
the root). That condition changes slowly, so it comes from a register beside
the gate. The restart window lasts 4 cycles when the gate opens and 100 when it
closes or after a core reset, so that the partition's last status push
completes before the clock stops. The cluster gate is enabled cycle by cycle by
``core_reset``, by a write in this cycle (the slot port's ``pack_valid`` with
its registered slot and room) or by a read requested in this cycle (a port with
a word and a credit), decoded at the gate.

Below these regional gates, each macro clock pin runs only in the cycles
that use it, to save the macros' clock power (1.345 pJ an edge whether or not
the macro is accessed). The slices' ``wclk`` pins share one write gate,
enabled by the cluster gate's write term ``|(pack_valid & slot_room)``, and
their ``rclk`` pins share one read gate, enabled by its read term
``|(port_has_word & (credit_available | credit_in))``. Both terms omit the
reset mask, so they are supersets of the slices' ``wen`` and ``ren``, which
still mask the access, and the RTL asserts that each enable implies its
gate's. Each lane FIFO's ``rclk`` has its own gate in the partition, enabled by
that FIFO's ``ren`` exactly, while ``wclk`` stays free because a lane writes
every cycle. The gates are clock gate cells with ``scan_en`` as test enable,
and the credit-to-``out_valid`` latency stays 3 cycles.

The partition gates sit in the gate bank at the root. The cluster gate and its
decode cells are placed at the cluster tap, close to the partitions'
``pack_valid`` pins, where the gate takes its clock late in the trunk. In the
root bank the enable's inputs would come from up to 520 um away, to a gate
clocked some 400 ps before the registers that launch them, and there the
routed enable missed setup at SS by 46 ps. Only the placement differs from the
RTL, so a credit still reaches ``out_valid`` in 3 cycles. Every enable is timed
against the propagated clock at its gate, setup at SS and hold at FF, and the
enable registers are clocked after the gates they feed, which gives the hold
margin. The trunk plan (Core clock trunk, sections Cluster gate and Gate
enables) gives the clock at each gate and the budget of each enable.

Critical paths
~~~~~~~~~~~~~~

Paths that start or end at a macro rest on its typical-only view, so their
figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - budget at SS
   * - lane pointer loop: flag register to SRAM address
     - 1000 - 30 - 55 (macro setup with derate) - 90 = 825 ps for the
       alignment decision, the read-pointer step and 40 um of wire
   * - write bus: partition output register to slice ``wdata``
     - 1000 - 30 - 55 = 915 ps for the partition's clock to output and
       output wire, about 300 um of bus, two muxes and the hold buffers at
       the slice
   * - read: SRAM clock to output, 240 ps with derate, to the output register
     - about 320 ps
   * - output register to ``out_*``
     - 1000 - 450 - 30 = 520 ps
   * - ``credit_return`` to its register
     - 1000 - 500 - 30 = 470 ps, less setup
   * - credit register to slice read address, through the grant
     - 1000 - 30 - 55 - 90 = 825 ps

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Each crossing keeps a bound (a maximum delay without clock latency, with a
false path for hold) and uses a two-flop synchronizer or a qualified word.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - signal
     - from, to
     - method
   * - lane write pointer
     - ``rx_clk``, ``clk_core``
     - Gray code, one synchronizer per bit
   * - lane free pointer
     - ``clk_core``, ``rx_clk``
     - Gray code, one synchronizer per bit, one step a cycle at most
   * - overrun, ``lane_lock``
     - ``rx_clk``, ``clk_core``
     - level, synchronizer (in the partition and, for the gate, at the root)
   * - ``PORT_ENABLE``
     - ``ring_clk``, ``clk_core``
     - level, synchronizer at the root
   * - settings
     - ``ring_clk``, ``rx_clk`` and ``clk_core``
     - held value qualified by a synchronized change toggle
   * - partition status
     - ``rx_clk`` and ``clk_core``, ``ring_clk``
     - lane lock levels through synchronizers; counts, alignment results and
       the controller's state bits as a snapshot qualified by a request and
       acknowledge
   * - credit errors
     - ``clk_core``, ``ring_clk``
     - request and acknowledge, events merged while one is in flight

Scan timing
~~~~~~~~~~~

In shift every flop runs on ``scan_clk`` (10 ns). The root muxes put it on
the ``clk_core`` and ``ring_clk`` branches, and each partition's lane muxes
put it on the lane registers. At both levels every port that is not a clock,
a mode pin or a reset is timed on ``scan_clk`` in shift, with 4 ns (40% of
the period) outside the block.

The scan ports are observed only in shift. In function mode ``scan_en`` holds
every scan flop on its D input, so nothing is captured from ``scan_in``, and
nothing outside samples ``scan_out``. The function-mode constraints therefore
cut the setup check on every scan port at both levels. Each port still keeps
the clock of its chain, a budget outside and its hold check, because sign-off
wants every port constrained, with a positive budget and a hold check.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - ports
     - function mode (hold only)
     - shift
   * - top ``scan_in_*``, ``scan_out_*``
     - chain's clock, 400 ps, ring chain 4 ns
     - ``scan_clk``, 4 ns
   * - partition ``scan_in_*``
     - chain's clock, 400 ps, ring chain 4 ns
     - ``scan_clk``, 4 ns
   * - partition ``scan_out_*``
     - chain's clock, 500 ps, ring chain 4 ns
     - ``scan_clk``, 4 ns

With ``scan_en`` at 1 the next state of an SDFH cell is its SI input alone,
so no path really ends at a D pin in shift. The kit gives D two setup and
hold checks conditioned on ``!SE`` and one more without a condition. Case
analysis on ``scan_en`` turns off the conditioned pair, but the timer keeps
the unconditioned check, and flat timing showed it missing hold by up to
246 ps at the lane-to-core synchronizers and the lane pin registers. Both
levels' shift constraints therefore set a false path to the D pins of the
SDFH cells. The first stages of the reset synchronizers are left out, because
``core_rst_n``, ``ring_rst_n`` and ``rx_rst_n_*`` are asynchronous and must
keep their one-period bound in every mode. The false path rests on
``scan_en`` reaching every scan flop at 1 in shift (and at 0 in function
mode), which the flat timing run checks in each session. The scan chains,
scan inputs and scan outputs stay timed.

The top sees a partition only through its view, where the functional inputs
(``rx_data_*``, ``rx_valid_*``, ``pack_slot``, ``core_reset``,
``core_restart``, ``ring_reset`` and ``ring_in_*``) look like any other
input. In shift they reach only deselected D pins, and flat timing with the
partitions' D pins taken out finds no path through them, so the top's shift
constraints set a false path through these partition pins.

The top times each partition by one Liberty view a corner, and that view has
to serve both modes. It is written from ``constraints/port_deskew.views.sdc``,
which takes the functional constraints, frees ``scan_mode``, ``scan_en`` and
``scan_clk``, and adds ``scan_clk`` as a clock. Each lane port then has arcs
against both its ``rx_clk`` pin and ``scan_clk``. The core and ring ports
keep their ``clk_core`` and ``ring_clk`` arcs, which also serve in shift,
because the top brings ``scan_clk`` to those pins. In each mode the top holds
the other mode's clock pins low, which leaves that mode's arcs without a
clock. With ``scan_mode`` free, the view's lane arcs take the worse of the
lane mux's two selections, which costs the top 1.8 ps of lane input hold in
function mode at SS and none at FF.

Resets
------

Each domain has its own reset, synchronized in that domain, and the flops
behind it use synchronous reset because ASAP7 scan flops have no asynchronous
clear. The cycle-level timing is in the interface document (Interfaces,
Resets).

A core reset clears the whole core domain of both levels. While it lasts, all
regional gates are held open so that the partitions see it. After its release
each partition gate stays open for a 100-cycle restart window, as long as a
closing one, and then closes unless its port is enabled with all four lanes
locked. The last push of a port whose gate closes then carries the restarted
controller's state. ``clock_root`` also gives the scheduler the synchronizer's
output one cycle before ``core_reset`` itself. The scheduler grants no read
while either is high, so grants stop a cycle before the reset reaches the
output register, also for a reset of one cycle, and no read lands while
``out_valid`` is held low. ``out_port`` is cleared, and ``out_data`` has no
reset and keeps the last word read. The lanes and the ring keep running, so
lane lock, the settings and the ring's status copies survive, and each enabled
port acquires again from its next markers. The one exception is the
controller's state in ``LOCK_STATUS``, which reads 00 during the reset as the
controller does. Words held anywhere in the core domain are lost, which is why
the decoder's credit side resets with it.

A ring reset returns the ring registers to their reset values. The other
domains take the default settings like any write, and ``PORT_ENABLE`` at 0
closes all four partition gates, and traffic stops until software enables the
ports again. The output FIFO still drains against credits.

A lane reset clears that lane's lock, marker search and write pointer. Its port
restarts and its gate closes until the lane locks again, and the other lanes
and ports run on. Because each restart reloads the read pointers from the
synchronized write pointers, a write pointer that jumped back to 0 leaves no
stale words behind.

Deskew controller
-----------------

The controller has three states: RESTART, ACQUIRE and LOCKED. It works on
column reads. A column read happens in a cycle where each lane that is not held
has at least one word (its synchronized write pointer differs from its read
pointer). It reads all four lanes, and each lane that is not held steps its
read pointer by one. The marker check is made on the read data (bits [63:2]
equal the marker pattern), and for each lane a flag register records a marker
together with the address it was read from. A flag is seen in the second cycle
after its read was issued, when the next read has already left.

Restart
~~~~~~~

A restart is caused by ``core_reset``, ``core_restart``, a lane not locked, or
an overrun on any lane (each synchronized), and by the deskew errors below. In
each RESTART cycle the controller loads each read pointer from its lane's
synchronized write pointer, so the FIFOs look empty, moves the free pointer
with it, clears the flags and the gearbox (partial word, entries and output
register), and reloads all settings from the ring copies.

RESTART lasts until 8 cycles have passed without a cause. The free pointer
jumps when it is reloaded, and a writer that samples it while its Gray code
changes can report a false overrun up to about 7 cycles later, so the
controller waits out that time before it acquires.

When a ``PORT_ENABLE`` write opens the gate of a port whose lanes are locked,
the root's synchronizer takes the enable on ``clk_core`` edges 1 and 2 after
edge W (counted as in Interfaces, Register ring), and the restart window starts
on edge 3. The partition is clocked again from edge 4 and sees ``core_restart``
on edges 4 to 7, so with no other cause the controller leaves RESTART on edge
15. A lane FIFO that filled while the gate was closed keeps its overrun high
until the free pointer has been reloaded from the current write pointer, which
the partition's pointer synchronizer and registers complete on edge 7, and has
passed the writer's synchronizer. The overrun then falls on the third
``rx_clk`` edge after edge 7, at most 3.62 ns later, and the controller sees it
high for the last time on edge 11 or 12. RESTART then ends on edge 19 or 20. A
metastable first flop in the enable, free pointer or overrun synchronizer adds
at most one edge each, which gives edge 23 at the latest. Without a metastable
flop, as in RTL simulation, the latest is edge 20.

These events restart the controller from ACQUIRE or LOCKED:

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - cause
     - error bit
     - counted
   * - ``core_reset`` or ``core_restart``
     -
     - no
   * - a lane loses lock
     -
     - yes
   * - a lane overruns
     - ``ERROR[l]``
     - yes
   * - acquisition timeout
     - ``ERROR[4]``
     - yes
   * - a marker beyond ``DRIFT_LIMIT`` in lock
     - ``ERROR[5]``
     - yes
   * - lane numbers at release not a permutation of 0 to 3
     - ``ERROR[6]``
     - yes
   * - ``MISS_LIMIT`` consecutive missed marker periods
     - ``ERROR[7]``
     - yes

An overrun still visible in RESTART is the writer catching up with the reloaded
pointer, so it sets no error bit. In the same way a late marker that arrives
after a miss has restarted the controller is not seen in lock and sets no
``ERROR[5]``. A restart in a cycle where a word moves to
the top lets the move complete.

Acquisition
~~~~~~~~~~~

In ACQUIRE no column is passed on. When a lane's flag is seen, the lane is held
with its read pointer at the flagged address + 1 and keeps its flag. This
undoes the read that left before the flag was seen. The other lanes read on.
When all four flags are set, all four lanes are released together:

* The four marker lane numbers are captured for the crossbar. If they are
  not a permutation, the controller restarts.
* For each lane, ``SKEW`` records the column reads between the read that
  returned its marker and the read that returned the last one.
* The next column read is payload column 1 of the marker period, and the
  controller enters LOCKED.

The timeout counts the column reads that follow the read returning the first
marker. If a lane's marker is still missing when ``L`` have passed, the
controller restarts. The limit ``L`` is 104 column reads, or ``(I - 1) / 2``
rounded down where that is smaller. The controller does not release the held
lanes, because they may hold markers of different periods, and after the
restart's reload the next acquisition begins on fresh markers. The halved limit
for short intervals keeps one lane's marker from being paired with another
lane's marker of the next period.

Two rules on the marker interval follow from the timeout (Protocol models, F3
and F4). Call the largest lane offset ``D``, the skew plus 2 words of drift
and 1 of synchronizer quantization.

* ``D`` must be below ``L``, so 100 words of skew need the full 104.
* The restart after a timeout must end before the leading lane's next marker,
  or the same timeout recurs in every period and the port never aligns. The
  pointer model needs ``I >= L + D + 4`` with a one-cycle restart. The RTL's
  restart lasts 7 cycles longer, at most 6 words more, so we require
  ``I >= L + D + 10``. With 100 words of skew that is 104 + 103 + 10 = 217.

Software must therefore program ``MARKER_INTERVAL`` to at least 217 for the
full skew, and we recommend 256 to leave margin. A shorter interval must keep
the skew within both rules (at ``I`` = 64, ``L`` = 31 and the skew at most 20
words). The register does not check the rule.

For example, take ``I`` = 1024 with lane 0 leading lane 3 by 100 words and
acquisition armed 50 words after lane 0's marker. Lane 3's marker is found
first, lane 0's next marker is 974 words away, and the timeout restarts the
controller after 104 reads. The next acquisition finds lane 0's marker first,
holds lane 0 for 100 reads, and releases with ``SKEW`` 100 for lane 0.

Lock
~~~~

In LOCKED a column counter counts column reads modulo ``I``, with payload
column 1 at count 1. The column at count 0 is the expected marker column. It is
removed whether or not its flags are present, so a corrupted marker costs
nothing but a miss. A flag is taken only within ``DRIFT_LIMIT`` columns of the
marker column, and a marker period ends in one of three ways:

* A hit has all four markers in the expected column.
* A realignment finds all four markers, at least one of them 1 to
  ``DRIFT_LIMIT`` columns off and at least one in place or late.
* A miss leaves a lane's marker unfound within ``DRIFT_LIMIT`` columns, or
  finds every marker early.

A hit or a realignment clears the miss count, and ``MISS_LIMIT`` consecutive
misses restart the controller. A lane's ``UNLOCK_COUNT``-th missed window and
the controller's ``MISS_LIMIT``-th miss may fall in one marker period. Which
one restarts the port first is free, so ``ERROR[7]`` may or may not be set.
One restart is counted. A marker found more than ``DRIFT_LIMIT`` columns
from the expected column (and not at it) restarts the controller at once.

A period whose markers all come early is a miss rather than a realignment,
because a slip of one lane leaves the other lanes' markers in place. Only a
change common to all four lanes moves every marker, and the controller does
not follow it.

A realignment puts every lane back on its own payload column 1. When the last
flag is seen, each read pointer is loaded from its flag (flagged address + 1),
the read already in flight is killed, and the column count is set to 1 if the
last marker was in place. If it was ``d`` columns late, the count is set to
``d + 1`` and the next ``d`` column reads, which return payload columns 1 to
``d`` again, are dropped and not counted. All lanes then read payload column
``d + 1`` at count ``d + 1``. At the ports this is the same as holding an early
lane from its marker until count 0 has been read, and holding the other lanes
for ``d`` reads while a late lane catches up. Whatever a realignment does,
exactly ``I - 1`` payload columns per marker period reach the gearbox, so the
gearbox phase does not change. In a period with a realignment the columns from
count ``I - DRIFT_LIMIT`` to count ``DRIFT_LIMIT`` around the marker column may
be damaged, and all other columns are exact. ``REALIGN_COUNT`` counts each
realignment.

Because reads wait for all four lanes, a wander of arrival time does not change
alignment. Only a lane that gains or loses words shifts its FIFO position, and
``lane_input`` follows the same shift with its marker window, so the lane keeps
its lock. This is the drift across read-clock quantization that "Re: Possible
problem with deskew in byte striping" raises in its third question, and we
absorb it in the core domain after the lanes have crossed into it. As the
engineering note on LVDS link skew by Jamieson T. Olsen puts it (Introduction),
the skew that a deskew tolerates grows with the resources and latency spent on
it, and here the 128-word lane FIFOs set that bound.

When a slip is followed by a lost marker on the same lane, the slip is seen
only at the next marker, so two periods are damaged instead of one. The
promise that every period without a realignment is exact holds for one fault
per period.

Gearbox
~~~~~~~

Columns pass through the crossbar, which puts physical lane ``l`` in the
logical position its marker carried, and the marker column is removed. The
gearbox packs four payload columns into one word, the first in time in bits
255:0 and logical lane 0 in the low 64 bits of each column. After a restart,
payload column 1 of the first released period starts a new word. With ``I`` =
16, for example, a period passes 15 payload columns, so four periods make 15
words and each fourth period ends on a word boundary.

When a word completes and no entry is free (all entries and the output register
full, with no move to the top in that cycle), the completed word is dropped
whole and ``DROP_COUNT`` counts it. The deskew does not stall, and the next
word starts with the next column.

Test plan
---------

The top testbench is written from this specification and the interface
document, and checks against the reference model. Each run is selected with
``+test=NAME`` and ends with ``BENCH PASS`` or prints ``BENCH FAIL``. The runs
together take under 40 s.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - covers
   * - ``+test=normal``
     - Normal traffic on all four ports with permuted lane maps and credits
       flowing, including the ``pack_slot`` and ``pack_valid`` handshake. Each
       port's lane map changes eight times between disable and enable, and
       ``LANE_MAP`` and ``SKEW`` are read after every alignment.
   * - ``+test=skew_small``
     - Static skews of 0, 1 and 2 words with read bubbles (``rx_valid``
       gaps), one value per port. Then 17 ``core_rst_n`` pulses of 1 to 4
       cycles, each just after the ``PORT_ENABLE`` bits of the four aligned
       ports are cleared in consecutive ring cycles, so that about 32 of the
       68 closings come 0 to 23 cycles after their write. Once the gates have
       closed, every port's ``LOCK_STATUS`` must read 0x0F, and again 3 us
       after the last closing.
   * - ``+test=skew_large``
     - Static skews of 50 and 100 words at a 1,024-word interval, with
       acquisition armed between the lanes' markers, so the timeout restarts
       and the next acquisition succeeds. ``ERROR`` must hold across writes to
       other addresses. The run then moves to the shortest legal interval,
       217 (``+limit_interval=N`` sets another), with the latest lane 2 words
       later by wander, and arms each port at four points of the period.
       Armed between its lanes' markers a port must time out once and align
       at the next marker, and armed elsewhere it must align at once. At 209,
       below the rule, ports 0 and 2 armed between their markers must time
       out in every period without aligning, and armed ahead of the leading
       marker they must align at once.
   * - ``+test=wander``
     - Two words of arrival-time wander in lock with no realignment, then each
       lane in turn gaining or losing one or two words, realigned with the
       gearbox phase kept, and one lane per port that sends its marker three
       times, which must give exactly one realignment. Then one lane per port
       sends a second marker one or two words after a hit, inside the drift
       window, which the lane and the controller must ignore and which goes
       out as payload. Last, at a ``DRIFT_LIMIT`` of 1 and a ``MISS_LIMIT``
       of 1, one lane per port loses one word, which must give one
       realignment and no miss, and a second marker one word after a hit on
       a lane that pauses after the marker must again be ignored.
   * - ``+test=core_reset``
     - ``core_rst_n`` alone in mid-traffic, with a credit and a word in the
       first cycle after release. Then pulses of 1 to 4 cycles, four of each,
       while every port delivers, with ``out_data`` held whenever
       ``out_valid`` is 0. Last, core resets of 1 and 3 us with one port
       enabled, during which ``LOCK_STATUS`` of every port must read 0x0F
       from 10 ``ring_clk`` cycles after cycle a+4 on.
   * - ``+test=ring_reset``
     - ``ring_rst_n`` alone in mid-traffic, with a ring access in the first
       cycle after release, and ``LANE_MAP`` and ``SKEW`` reading 0 after it.
       Then six ring resets, each right after every port has aligned and been
       disabled 0 to 50 ns after its first word, so that one lands between an
       alignment push and the next. ``LANE_MAP`` and ``SKEW`` must read 0 right
       after each reset and 300 ns later, and the new alignment after the
       ports are enabled again. Last, twelve ring resets inside a core reset
       that starts 0 to 55 ns after one port's first word, after which
       ``LANE_MAP`` and ``SKEW`` must read 0 at every port.
   * - ``+test=lane_reset``
     - One ``rx_rst_n_N`` alone in mid-traffic and during acquisition, with a
       word in the first cycle after release. Every lane then loses lock to
       exactly ``UNLOCK_COUNT`` corrupted markers and must relock exactly
       ``LOCK_COUNT`` periods after the next marker (port 0 at an odd
       interval of 127). Last, a lane of port 2 falls silent, and
       ``RESTART_COUNT`` must show the restart within 10 ``ring_clk`` cycles
       of ``LOCK_STATUS`` showing the unlock, while the gate closes.
   * - ``+test=lock_loss``
     - Single corrupted markers in lock, which must not restart the port.
       Lane 3 of each port then stalls right after a marker while the other
       lanes run 40 words ahead, with no restart, realignment or error and
       every column in order. Then ``MISS_LIMIT`` missed markers, lock loss
       and relock, a silent lane (``rx_valid`` held low) and, with
       ``+silent_limit_below_count``, a ``SILENT_LIMIT`` written below a
       silent lane's count, which must drop its lock at once. Duplicate lane
       numbers and slips beyond ``DRIFT_LIMIT`` follow. At a ``DRIFT_LIMIT``
       of 0 and a ``MISS_LIMIT`` of 1, a marker one word late restarts the
       port at the marker column with ``ERROR[7]`` alone, because the late
       marker arrives after lock was left. The run ends with
       slips common to all four lanes of a port. One word gained puts every
       marker late and gives one realignment with lock kept, and one word
       lost puts every marker early, so ``MISS_LIMIT`` misses restart the
       port with ``ERROR[7]``.
   * - ``+test=credit_stall``
     - Credits withheld longer than all buffering, with drops counted,
       alignment kept and in-order delivery afterwards. Four credits at once
       (3 cycles uncontended, one more for each port ahead), a credit for a
       port with no word and a credit at the maximum. At the end one lane of
       each port pauses, the other lanes must take 120 more words without an
       overrun, and a lane sent 122 words ahead must overrun alone. Last, a
       port that drops words all the time is disabled, and ``DROP_COUNT``
       must not change when the port is enabled for four ``ring_clk``
       cycles, in ten repetitions.
   * - ``+test=ring_gated``
     - A ring write to a disabled, gated port, then enable, relock and
       read-back, with the ring still answering for the partitions beyond.
       It ends on ``scan_clk`` with ``scan_mode`` at 1 and ``scan_en`` at 0,
       where ring accesses and gate closing must still work, lock and ring
       registers must hold with all three reset pins low, a ``SILENT_LIMIT``
       written below the silent count must drop lock at once and one above it
       only when the count reaches it.
   * - ``+test=model_cases``
     - The counterexamples of the Murphi models, replayed at full size. The
       timeout case of F4 is replayed at a 256-word interval, and
       ``+test=skew_large`` runs the interval limit itself.
   * - ``+test=workload``
     - Sustained workload with all lanes at 830.08 MHz up to +100 ppm. It
       prints ``FIGURE port_gbps`` and provides the activity for power.

``port_gbps`` is the lowest over the four ports of lane bits delivered per ns.
Its window is timed by marker arrivals at the lane pins, and it counts the bits
of exactly those marker periods (payload words on the bus plus the marker words
removed), so it carries no quantization from the bus. The bench runs with a 1
fs time precision and also checks that each offered word was delivered in
order.

The two Murphi models, of lane alignment with its markers and drift and of the
deskew pointer pipeline, are described with their findings in Protocol models.

First layout
------------

The first synthesis and placement of both levels gave the figures below. They
come from placement with ideal clocks and estimated parasitics, and paths
through a macro rest on its typical-only view, so every timing figure here is
an estimate. The details are in the run records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - result
   * - partition cells at ``GEARBOX_DEPTH`` 1, 2 and 3
     - 16,476, 18,670 and 20,675 with the final synthesis script (an
       earlier script gave 14,356, 17,508 and 20,616)
   * - partition outline
     - 103.248 x 86.94 um, core 101.09 x 84.78 um
   * - partition utilization
     - 54.0% at floorplan, 64.0% after placement (scan flops, repair
       buffers and taps), against the target of 54% after placement
   * - top outline
     - 475.47 x 158.49 um
   * - worst setup slack at SS
     - +166.6 ps in the partition, +77.3 ps in the top on the partition's
       views
   * - write bus
     - 576 ps in the top and 205 ps out of the partition, about 830 ps with
       setup against the 350 ps first estimated, met with +139 ps
   * - cluster enable
     - about 10 ps over its 415 ps once the offset between the root and the
       leaf clocks is counted

Both misses were settled in the revision that followed. The partition is now
sized for the growth from its synthesized to its routed cells and held to 54%
on the routed database (Floorplan), and the cluster gate and its decode are
placed at the cluster tap (Clock gating).

