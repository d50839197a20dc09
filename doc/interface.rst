Interfaces
==========

``ingress_packer`` takes sixteen 64-bit lanes, four for each of four ports, and
delivers each port's deskewed stream as 1024-bit words on one output bus under
credit control from the FEC decoder. Each port is served by a copy of the
hardened partition ``port_deskew`` (``u_port0`` to ``u_port3``). Everything in
this document can be seen at the ports and registers of both levels. The
internal operation is given in the specification (Ingress packer
specification).

Conventions
-----------

Every signal is sampled at the rising edge of its clock. A signal is *high in
cycle n* when it is high at the edge that ends cycle n, and a register loaded
at that edge shows its new value in cycle n+1. The three reset pins may change
at any time, and the other inputs are synchronous to their clocks. Bit 0 is the
least significant bit of each vector.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - clock
     - period
     - notes
   * - ``clk_core``
     - 1.000 ns
     - Output bus, credits, write calendar, output FIFO and the deskew
       controller. Each partition's ``clk_core`` pin receives its own gated
       branch from the top.
   * - ``rx_clk_0`` to ``rx_clk_15``
     - 1.2045 ns
     - One per lane (830.08 MHz up to +100 ppm), asynchronous to all other
       clocks. Partition pins are ``rx_clk_0`` to ``rx_clk_3``.
   * - ``ring_clk``
     - 10 ns
     - Register ring, asynchronous.
   * - ``scan_clk``
     - 10 ns
     - Scan shift only.

In the functional mode ``scan_mode`` and ``scan_en`` are 0. In shift mode both
are 1, all flops run on ``scan_clk`` and all clock gates are held open.

Top ports
---------

Lane ``N`` belongs to port ``p = N / 4`` as its physical lane ``l = N % 4``,
and its pins lie on the south edge under ``u_portp``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 14 52

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - Core clock, southwest corner.
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low.
   * - ``rx_clk_N``
     - in
     -
     - Lane clock, N = 0 to 15.
   * - ``rx_rst_n_N``
     - in
     - async
     - Lane reset, active low.
   * - ``rx_valid_N``
     - in
     - ``rx_clk_N``
     - The lane word on ``rx_data_N`` is valid. Input delay 60 ps to 420 ps
       from the ``rx_clk_N`` pin.
   * - ``rx_data_N[63:0]``
     - in
     - ``rx_clk_N``
     - Lane word, same budget as ``rx_valid_N``.
   * - ``out_valid``
     - out
     - ``clk_core``
     - High for exactly one cycle per delivered word. Output delay 450 ps.
   * - ``out_port[1:0]``
     - out
     - ``clk_core``
     - Port of the word. Holds its last value while ``out_valid`` is 0 and
       is cleared to 0 by a core reset.
   * - ``out_data[1023:0]``
     - out
     - ``clk_core``
     - Packed word (see Output word). Holds its last value while
       ``out_valid`` is 0, also through a core reset. It has no reset and is
       unknown until the first word after power-up.
   * - ``credit_return[3:0]``
     - in
     - ``clk_core``
     - Bit ``p`` high in a cycle returns one credit for port ``p``. Input
       delay 500 ps.
   * - ``ring_clk``
     - in
     -
     - Ring clock, southwest corner.
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low.
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``,
       ``ring_in_node[2:0]``, ``ring_in_addr[5:0]``, ``ring_in_data[31:0]``
     - in
     - ``ring_clk``
     - Ring packet in (see Register ring). Input delay 4 ns.
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_ack``,
       ``ring_out_node[2:0]``, ``ring_out_addr[5:0]``,
       ``ring_out_data[31:0]``
     - out
     - ``ring_clk``
     - Ring packet out. Output delay 4 ns.
   * - ``scan_clk``
     - in
     -
     - Shift clock.
   * - ``scan_mode``, ``scan_en``
     - in
     - static
     - Test mode and shift enable.
   * - ``scan_in_core[1:0]``, ``scan_out_core[1:0]``
     - in, out
     - ``scan_clk``
     - The top's own ``clk_core`` chains.
   * - ``scan_in_ring``, ``scan_out_ring``
     - in, out
     - ``scan_clk``
     - The top's ``ring_clk`` chain.
   * - ``scan_in_port[47:0]``, ``scan_out_port[47:0]``
     - in, out
     - ``scan_clk``
     - Bits ``12p+11`` to ``12p`` go to ``u_portp`` as
       ``{ring, rx[3:0], core[6:0]}``, so ``core[0]`` is bit ``12p``.

Partition ports
---------------

``port_deskew`` has the same lane ports as the top for its four lanes
(``rx_clk_l``, ``rx_rst_n_l``, ``rx_valid_l``, ``rx_data_l[63:0]``, l = 0 to 3)
on its south edge, with the same budgets. All partition outputs come straight
from registers.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 14 42

   * - port
     - dir
     - edge
     - clock
     - function
   * - ``clk_core``
     - in
     - north
     -
     - The partition's gated branch of the core clock.
   * - ``core_reset``
     - in
     - north
     - ``clk_core``
     - Core reset from the top, active high.
   * - ``core_restart``
     - in
     - north
     - ``clk_core``
     - Restart window from the top, active high (see Gate opening and
       closing).
   * - ``pack_slot``
     - in
     - north
     - ``clk_core``
     - The top accepts a word in this cycle.
   * - ``pack_valid``
     - out
     - north
     - ``clk_core``
     - ``pack_data`` holds a word.
   * - ``pack_data[1023:0]``
     - out
     - north
     - ``clk_core``
     - Packed word, same layout as ``out_data``.
   * - ``lane_lock[3:0]``
     - out
     - north
     - ``rx_clk_l``
     - Bit ``l`` is lane ``l``'s lock register, on its own lane clock.
   * - ``ring_clk``, ``ring_reset``
     - in
     - west
     -
     - Ring clock and the top's registered ring reset, active high.
   * - ``ring_in_*``
     - in
     - west
     - ``ring_clk``
     - Ring packet in, fields as at the top.
   * - ``ring_out_*``
     - out
     - east
     - ``ring_clk``
     - Ring packet out.
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - west
     -
     - As at the top.
   * - ``scan_in_core[6:0]``, ``scan_in_rx[3:0]``, ``scan_in_ring``
     - in
     - west
     - ``scan_clk``
     - Chain inputs.
   * - ``scan_out_core[6:0]``, ``scan_out_rx[3:0]``, ``scan_out_ring``
     - out
     - west
     - ``scan_clk``
     - Chain outputs. They are tied to 0 in the RTL and stitched by the flow.

Lane words and lane lock
------------------------

A lane carries a stream of 64-bit words. Every ``I`` valid words (the marker
period, ``I`` = ``MARKER_INTERVAL``) one is a marker, and the other ``I - 1``
are payload. Cycles with ``rx_valid_N`` low carry no word and are not counted.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - bits
     - marker word
     - notes
   * - [63:8]
     - ``56'hA5_96_C3_3C_69_0F_F0``
     - Marker pattern.
   * - [7:2]
     - ``6'b000000``
     -
   * - [1:0]
     - logical lane number
     - 0 to 3. The four lanes of a port must carry each number once.

A word is a marker when bits [63:2] equal ``{56'hA596C33C690FF0, 6'b0}``.
Payload must not match this, which the far end's scrambler ensures.

Each lane looks for its markers on its own clock:

* Out of lock, each valid marker word starts a candidate and replaces any
  earlier one. A candidate fails when the word ``I`` valid words after its last
  marker is not a marker.
* The lane locks when ``LOCK_COUNT`` markers have followed the candidate's
  first marker, each exactly ``I`` valid words after the one before.
* In lock, each expected position is checked over a window of
  ``DRIFT_LIMIT`` words on either side. A marker in the window is a hit. It
  clears the miss count and becomes the new reference, so the next expected
  position is ``I`` valid words after it. A window without a marker is a
  miss and keeps the reference at the expected position. ``UNLOCK_COUNT``
  consecutive misses drop lock, and markers outside the window are ignored.
  The window lets a lane that gains or loses up to ``DRIFT_LIMIT`` words keep
  its lock while the deskew controller realigns it.
* ``SILENT_LIMIT`` consecutive ``rx_clk`` cycles with ``rx_valid`` low drop
  lock.
* A lane that loses lock hunts again from its next marker. Where silence
  drops lock, the word sampled two ``rx_clk`` edges before ``lane_lock``
  falls is not searched.

``lane_lock[l]`` changes within 3 ``rx_clk_l`` cycles of the edge that samples
the deciding word. Each valid word, markers included, is written into the lane
FIFO while the lane is out of reset and its FIFO is not full, whether the lane
is locked or not. A word that finds the FIFO full is lost and raises the lane's
overrun until the FIFO has room again. The writer counts its FIFO against a
free pointer that the core keeps 8 words behind its read pointer, so a lane
can run about 120 words ahead of the deskew's reads before it overruns.

Output word
-----------

A port's stream is cut into columns, one word from each of its four lanes in
logical order. Marker columns are removed, and four payload columns make one
1024-bit word with the earliest column in the low bits. Lane ``n`` of column
``c`` is ``out_data[256c + 64n + 63 : 256c + 64n]``, so output slice ``s``
(``out_data[64s + 63 : 64s]``) carries lane ``s % 4`` of column ``s / 4``. For
example, the first word after an alignment carries payload columns 1 to 4 of
the marker period, and logical lane 2 of payload column 1 is in
``out_data[191:128]``.

Each port's words leave in the order they were packed. A marker period has ``I
- 1`` payload columns, and the gearbox keeps its phase across periods, so a
word may hold columns of two periods.

Partition to top handshake
--------------------------

The write calendar gives port ``p`` the cycles where the slot counter equals
``p``, one in every four. ``pack_slot`` of ``u_portp`` is high in port ``p``'s
slot when its output FIFO holds fewer than 16 words and ``core_reset`` is low.
The count used is the registered count, so an entry freed by a read granted in
the same cycle gives room only from the next cycle. ``pack_slot`` is decided a
cycle ahead and comes from a register, masked only by ``core_reset``.

A word moves in a cycle where ``pack_slot`` and ``pack_valid`` are both high.
At the edge ending that cycle the top writes ``pack_data`` into the port's next
FIFO entry and the partition loads its next word or clears ``pack_valid``.
Neither side advances in any other cycle. ``pack_valid`` and ``pack_data`` hold
until the word moves or a restart clears them.

.. list-table:: Port 1 with two words waiting and room in its FIFO
   :header-rows: 1

   * - cycle
     - slot
     - ``pack_slot``
     - ``pack_valid``
     - ``pack_data``
     - transfer
   * - 0
     - 0
     - 0
     - 1
     - A
     - no
   * - 1
     - 1
     - 1
     - 1
     - A
     - A
   * - 2
     - 2
     - 0
     - 1
     - B
     - no
   * - 3
     - 3
     - 0
     - 1
     - B
     - no
   * - 4
     - 0
     - 0
     - 1
     - B
     - no
   * - 5
     - 1
     - 1
     - 1
     - B
     - B
   * - 6
     - 2
     - 0
     - 0
     - B
     - no

Credits and the output bus
--------------------------

The top keeps one credit counter per port. A credit register samples
``credit_return`` at the north edge. In the next cycle the read scheduler
grants at most one port, chosen round robin among the ports that have a word
readable in the FIFO and a credit (a counter above 0 or a credit in the
register). After a grant to port ``p`` the priority order is ``p+1``, ``p+2``,
``p+3``, ``p``, modulo 4. After a core reset it is 0, 1, 2, 3. The grant reads
the word from the sixteen slices at the edge ending the grant cycle, and the
output register loads it at the next edge. A grant uses one credit.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - credit counter after reset
     - 0
   * - credit counter maximum
     - 31 per port (in the RTL since release 2.0; release 1.3 reached 31 by
       the ``credit31`` ECO on the routed top; 15 in release 1.2 and earlier)
   * - credit at the maximum
     - A credit that would take the counter past 31 (counter at 31, a credit in
       the register and no grant for that port in that cycle) is ignored and
       sets ``TOP_ERROR[p]``.
   * - latency, credit high in cycle n, word waiting
     - ``out_valid`` in cycle n+3 when no other port is granted first
   * - latency, ``k`` other ports granted first
     - cycle n+3+k (k is at most 3)
   * - word readable
     - A word moved in cycle m is readable in cycle m+1 and reaches
       ``out_valid`` in cycle m+3 at the earliest.

The specification's limit for an uncontended credit is 5 cycles to
``out_valid``, against the 3 in the table. The bus carries one word per cycle,
so when all four ports return a credit in the same cycle with a word waiting,
the last word leaves in cycle n+6.

Register ring
-------------

The ring passes ``ring_in`` to the top node (node 0), then ``u_port0`` to
``u_port3`` (nodes 1 to 4), and ``u_port3``'s registers drive ``ring_out``. A
packet has these fields, each a separate port.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - field
     - meaning
   * - ``valid``
     - A packet is present. Other fields are ignored when it is 0.
   * - ``write``
     - 1 for a write, 0 for a read.
   * - ``ack``
     - Set by the node that executed the access. Software sends 0.
   * - ``node[2:0]``
     - Hops still to go. 0 addresses the next node.
   * - ``addr[5:0]``
     - Register address within the node.
   * - ``data[31:0]``
     - Write data, or the read value on return.

Each node registers all fields in each ``ring_clk`` cycle. A node that receives
``valid`` with ``ack`` 0 and ``node`` 0 executes the access. A write stores
``data`` at ``addr``, a read replaces ``data`` with the register's value, and
either sets ``ack``. With ``ack`` 0 and ``node`` above 0 the node passes the
packet on with ``node`` reduced by one. A packet with ``ack`` 1 is passed
unchanged. Unknown addresses and reserved bits read 0 and ignore writes, and
the access is still acknowledged. A packet for a node beyond node 4 comes back
with ``ack`` 0 and its ``node`` field reduced by 5.

A packet on ``ring_in`` in cycle n is on ``ring_out`` in cycle n+5, whatever
its target. Software may send one packet every cycle. Packets execute in the
order they were sent, so a read that follows a write to the same register sees
the written value. No access waits on a lane or core clock, and a node answers
in the same way when its partition's core clock is gated off.

A written setting takes effect in the lane and core logic a few cycles of
their own clocks after the node stores it. We count from edge W, the
``ring_clk`` rising edge on which the node stores the value. It is the edge
that samples the write at the partition's ``ring_in`` ports, so at the top, for
port p (node p + 1), W comes p + 1 edges after the edge that samples the write
at ``ring_in``. Edge 1 is the first rising edge of the using clock after W, and
a setting is in effect from edge N when the registers clocked on edge N are the
first to use it.

.. list-table::
   :header-rows: 1
   :widths: 14 32 10 10 18 16

   * - domain
     - settings
     - earliest
     - latest
     - clock
     - reference event
   * - lane logic
     - ``LOCK_COUNT``, ``UNLOCK_COUNT``, ``DRIFT_LIMIT``, ``SILENT_LIMIT``
     - edge 4
     - edge 5
     - the lane's ``rx_clk``
     - ``ring_clk`` edge W
   * - lane logic
     - ``MARKER_INTERVAL``
     - edge 5
     - edge 6
     - the lane's ``rx_clk``
     - ``ring_clk`` edge W
   * - core logic
     - ``MISS_LIMIT``, ``DRIFT_LIMIT``
     - edge 4
     - edge 5
     - ``clk_core``
     - ``ring_clk`` edge W
   * - core logic
     - ``MARKER_INTERVAL``
     - edge 5
     - edge 6
     - ``clk_core``
     - ``ring_clk`` edge W

Each lane and the core logic pass the node's change toggle through a two-flop
synchronizer on edges 1 and 2. On edge 3 they see it changed and copy the held
ring words into their own registers, so the decisions of edge 4 use the copy.
The marker interval is used as I - 1 (and in the core also as the acquisition
limit), which is derived from the copy on edge 4, so it counts from edge 5. The
lane's reload after a missed marker is derived the same way and takes
``DRIFT_LIMIT`` from edge 5 as well. The latest edge is one later because a
ring edge that falls inside the first flop's setup and hold window may be taken
on edge 2 instead of edge 1. A ring edge clear of that window gives the earliest
edge exactly. Edge 6 comes at most 7.3 ns after W, so every lane and a running
core use a written value within one ``ring_clk`` cycle.

The table holds for a lane out of reset and for core logic whose clock runs and
whose controller is not restarting. A lane in reset and a restarting controller
copy the ring words on every edge, and each restart ends with the current
values in place. A core gated off therefore takes every setting written
meanwhile when it restarts.

The testbench checks the ``SILENT_LIMIT`` row in every lane and the core's
``MARKER_INTERVAL`` row in every port, with W kept at least 50 ps from every
edge of the counted clock. Each check sees the setting's effect if the value
is used before the earliest edge or is not yet used on it. The other rows rest
on the same synchronizer and copy and are not checked on their own. The latest
edge needs a metastable first flop, which RTL simulation does not produce, so
it is not observed.

Status registers are copies in the ring domain and follow the lane and core
logic within 10 ``ring_clk`` cycles, also when the partition's gate closes
after the event. The counts are exact. The aligned and acquiring bits of
``LOCK_STATUS`` come over together with the counts, so a read returns a state
the controller was in. A core reset drops
the core events counted since the last push, while a push already in flight may
still be counted, and no event is ever counted twice. A refused credit sets its
``TOP_ERROR`` bit within about 4 ``ring_clk`` cycles, and further refused
credits of that port while it is carried across are merged into it.

Partition registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Values outside the ranges given are not supported.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 14 50

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``MARKER_INTERVAL``
     - rw
     - 16384
     - [15:0] ``I``, words per marker period including the marker, 16 to
       65535. Written only while the port is disabled. Otherwise the port's
       output is undefined until it next aligns.
   * - 0x01
     - ``LOCK_CONFIG``
     - rw
     - 0x0000_2443
     - [3:0] ``LOCK_COUNT`` (1 to 15, 3), [7:4] ``UNLOCK_COUNT`` (1 to 15, 4),
       [11:8] ``MISS_LIMIT`` (1 to 15, 4), [13:12] ``DRIFT_LIMIT`` (0 to 2,
       2).
   * - 0x02
     - ``SILENT_LIMIT``
     - rw
     - 4096
     - [15:0] ``rx_clk`` cycles without a valid word before a lane unlocks,
       1 to 65535.
   * - 0x08
     - ``LOCK_STATUS``
     - ro
     - 0
     - [3:0] ``lane_lock``, [4] aligned (controller in lock), [5] acquiring.
       Bits 5:4 read 00 while the core is in reset.
   * - 0x09
     - ``LANE_MAP``
     - ro
     - 0
     - [2l+1:2l] logical lane number of physical lane ``l``, from the last
       alignment whose lane numbers were a permutation. A core reset leaves
       it.
   * - 0x0A
     - ``SKEW``
     - ro
     - 0
     - [8l+7:8l] skew of physical lane ``l``, in words ahead of the latest
       lane, from the last alignment whose lane numbers were a permutation. A
       core reset leaves it.
   * - 0x0B
     - ``DROP_COUNT``
     - rw1c-any
     - 0
     - [31:0] gearbox words dropped, saturating. Any write clears it.
   * - 0x0C
     - ``ERROR``
     - rw1c
     - 0
     - [3:0] overrun of lane ``l``, [4] acquisition timeout, [5] drift beyond
       ``DRIFT_LIMIT``, [6] lane numbers not a permutation, [7]
       ``MISS_LIMIT`` marker misses in lock.
   * - 0x0D
     - ``RESTART_COUNT``
     - ro
     - 0
     - [15:0] restarts of the deskew controller, saturating.
   * - 0x0E
     - ``REALIGN_COUNT``
     - ro
     - 0
     - [15:0] realignments in lock, saturating.

``SKEW`` counts column reads, and a column is read only when every lane not
yet held has a word, so it gives each lane's offset in words of its stream.
That equals the skew when no lane had ``rx_valid`` low during the acquisition:
exactly with the lane clocks in phase, and up to one word off either way with
their phases apart, because a read waits until the slowest lane's word is
visible. For
example, with the clocks in phase and lane 2 arriving 37 words behind lane 0
and 5 behind lanes 1 and 3, ``SKEW`` reads 37 for lane 0, 5 for lanes 1 and 3,
and 0 for lane 2. ``RESTART_COUNT`` counts the restarts that a deskew error or
a lane's loss of lock or overrun causes, and not those that ``core_reset`` or
``core_restart`` causes. Only ``ring_reset`` clears the counters and error
bits.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 14 50

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``PORT_ENABLE``
     - rw
     - 0
     - [3:0] port enabled.
   * - 0x08
     - ``PORT_STATUS``
     - ro
     - 0
     - [3:0] partition clock gate open, [7:4] all four lanes of port ``p``
       locked.
   * - 0x0C
     - ``TOP_ERROR``
     - rw1c
     - 0
     - [3:0] credit returned at the maximum, per port.

Where an error bit is set and cleared by a write in the same ``ring_clk``
cycle, it stays set. A ``DROP_COUNT`` write that meets drops arriving in the
same ``ring_clk`` cycle leaves the count of those drops.

Gate opening and closing
------------------------

Partition ``p``'s clock gate is open while ``core_reset`` is high, during its
restart window, and while ``PORT_ENABLE[p]`` is set with all four of its lanes
locked. When that last condition rises the gate opens and ``core_restart`` is
high for the next 4 cycles. When it falls ``core_restart`` is high for 100
cycles and the gate closes after them, so that the partition's status reaches
the ring first. The outcome of a window is the condition at
its end, so a condition that changes back within the window leaves the gate as
it was, after one restart. A restart clears the partition's gearbox, so a
closed partition does not hold ``pack_valid`` high. With all four lanes
locked, the controller starts acquiring 15 to 23 ``clk_core`` cycles after
edge W of the ``PORT_ENABLE`` write that opens the gate.

After a core reset every gate is open, and ``core_restart`` is high during the
reset and in cycles r+3 to r+102 after its release (Resets), a closing window
because the gate may close at its end. From cycle r+103 a gate stays open only
if its port is enabled with all four lanes locked.

Resets
------

A reset pin may fall at any time. It is sampled by a two-flop synchronizer in
its own domain, because ASAP7's scan flops have no asynchronous clear, and the
flops behind it use synchronous reset. ``core_reset`` and ``ring_reset`` pass
through one more register at the top before they reach the logic of both
levels. In the table, the pin is first sampled low at the edge ending cycle
``a`` and first sampled high again at the edge ending cycle ``r``.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - reset
     - entry
     - first accepted access
     - cleared
   * - ``core_rst_n``
     - ``core_reset`` is high by cycle a+3. The ``clk_core`` registers of
       the top are cleared by the end of cycle a+3 and each partition's by the
       end of cycle a+4. ``pack_slot`` is 0 by cycle a+3 and ``out_valid`` by
       cycle a+4. No read is granted from cycle a+2 until ``core_reset``
       falls, so ``out_data`` keeps the last word delivered.
     - ``core_reset`` is low from cycle r+3. A credit or a word move in cycle
       r+3 is accepted. ``core_restart`` stays high until cycle r+102, and a
       port acquires again from cycle r+103.
     - Output FIFOs, credit counters, scheduler, calendar, ``out_port``,
       each deskew controller and gearbox, gate enables (held open during
       reset).
   * - ``ring_rst_n``
     - ``ring_reset`` is high from cycle a+3 to cycle r+2, so a packet on
       ``ring_in`` from cycle a-1 to cycle r+2 is lost and an earlier one
       returns. Each ring node drops the packets it receives while
       ``ring_reset`` is high, and ``ring_out_valid`` is 0 by cycle a+4.
     - A packet on ``ring_in`` in cycle r+3 is executed.
     - The ring registers return to their reset values, and packets in flight
       are lost.
   * - ``rx_rst_n_N``
     - The lane is in reset by cycle a+2.
     - The lane leaves reset in cycle r+2. A word in cycle r+2 is written.
     - Lane lock, marker search, write pointer and overrun of lane ``N``.

Words, credits and ring writes presented from cycle a on are lost, because the
state they reach is cleared. The clocks must run while a reset pin is low.

Each reset alone has these effects beyond its own domain:

* A core reset leaves lane lock, the lane FIFO writers and every ring register
  as they were, ``LANE_MAP`` and ``SKEW`` included, while ``LOCK_STATUS``
  bits 5:4 follow the cleared controller. Every word held in the
  core domain is lost. Each enabled port with its lanes locked acquires again
  and resumes with a new word, which starts with payload column 1 of a marker
  period. Credits from cycle a to cycle r+2 are lost, so the decoder resets
  its credit side with ``core_rst_n`` (see Integration rules).
* A ring reset returns every setting to its reset value, and the lane and core
  logic take the new values like any write. ``PORT_ENABLE`` becomes 0, so all
  four partition gates close after their restart windows and no port delivers
  new words until software enables it again. Words already in the output FIFO
  still leave against credits. A lane whose new interval no longer meets its
  stream's markers loses lock after ``UNLOCK_COUNT`` missed windows.
* A lane reset clears that lane's lock, so its port restarts and its gate
  closes. The other lanes and ports run on. When the lane locks again, the
  port acquires from a new marker. A lane reset during acquisition has the
  same outcome.

No port accepts a transfer while the logic behind it is in reset: a lane word,
a ``pack_slot`` and ``pack_valid`` move, a credit and a ring packet are all
refused in the cycles given above.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - A read and a write of one output FIFO entry
     - Never in one cycle. A word is readable from the cycle after its write,
       and an entry freed by a read takes a write at the earliest in the cycle
       after the read. Reads and writes of different entries in one cycle are
       independent.
   * - Several ports with a word and a credit in one cycle
     - One grant per cycle, round robin. Each port granted ahead adds one
       cycle to the others' latency.
   * - Credits from several ports in one cycle
     - Every credit is counted. Latencies as in Credits and the output bus.
   * - A credit and a grant for one port in one cycle
     - Both apply and the counter keeps its value, also at 31.
   * - A credit for a port with no word
     - The counter rises. The credit is used by the port's next word, which
       then reaches ``out_valid`` in cycle m+3 after its move in cycle m if no
       other port is granted first.
   * - A credit with the counter at 31 and no grant
     - Ignored. ``TOP_ERROR[p]`` is set.
   * - A word moved and a word read for one port in one cycle
     - Both apply and the FIFO count keeps its value.
   * - A gearbox word completes with no free entry (entries and output
       register full, no move in that cycle)
     - The completed word is dropped whole and ``DROP_COUNT`` counts it. The
       next word starts with the next column, and alignment is kept.
   * - A restart in a cycle where a word moves
     - The move completes, and then the rest of the gearbox is cleared.
   * - A lane word with the lane FIFO full
     - The word is lost, the lane's overrun rises, and the port restarts and
       sets ``ERROR[l]`` (see the controller's restart rules in the
       specification).
   * - A ring access to a partition whose core clock is gated off
     - Answered in the normal 5 cycles. A write is stored and reaches the lane
       logic at once and the core logic at the end of its next restart. A
       read returns the ring-domain copy.
   * - A ring access during ring reset
     - Lost. ``ring_out_valid`` stays 0 for it.
   * - A lane reset during acquisition
     - The port's acquisition is abandoned, the gate closes, and acquisition
       starts afresh after the lane locks again.
   * - Two ring packets to one register in consecutive cycles
     - Executed in order.
   * - An error event and a clearing write in one ``ring_clk`` cycle
     - The bit stays set.
   * - Refused credits of one port while the first is carried to
       ``TOP_ERROR``
     - Merged. The bit is set once, and again after a clearing write if a
       merged event arrives after it.
   * - A ring read of a status register while its value changes
     - The old or the new value is returned. The order is free.
   * - Words of different ports on the bus
     - Each port's words keep their order. Between ports the order follows
       the grants.

Boundary cases
--------------

The cases below sit at the edge of the rules above. Each outcome is what the
design does, and the last column names the testbench run that checks it.

.. list-table::
   :header-rows: 1
   :widths: 28 54 18

   * - case
     - outcome
     - run
   * - The first write slot after a core reset
     - Port 0's slot comes first, in cycle r+3 (the first cycle with
       ``core_reset`` low), and port ``p`` then has every cycle r+3+p+4k. No
       word moves in the first slots, because each partition restarts until
       cycle r+102 and starts its gearbox empty.
     - every run, ``+test=core_reset``
   * - ``scan_mode`` 1 with ``scan_en`` 0
     - Every flop runs on ``scan_clk`` through the root and lane clock muxes,
       and each clock gate follows its functional enable. The ring answers,
       gates open and close, and lanes lock and unlock as in the functional
       mode. The three reset pins have no effect, because the reset
       synchronizers hold their outputs inactive while ``scan_mode`` is 1.
     - ``+test=ring_gated``
   * - A second marker within ``DRIFT_LIMIT`` words after a hit, in place
       of a payload word
     - Ignored by the lane lock and by the controller, since the hit has
       already decided that window. It is no realignment, miss or drift
       error, and the marker word goes out as payload in its column.
     - ``+test=wander``
   * - ``SILENT_LIMIT`` written below the silent count of a locked lane
     - The lane drops lock at once, in the ``rx_clk`` cycle after the new
       limit reaches the lane logic. The count does not start again at the
       write, so the silent cycles before it count against the new limit.
       The count compared on edge N holds the ``rx_valid`` samples up to
       edge N - 3, so with the new limit first used on edge 4 the lane keeps
       its lock only if edge 1 samples a word.
     - ``+test=lock_loss`` with ``+silent_limit_below_count``,
       ``+test=ring_gated``
   * - The shortest legal ``MARKER_INTERVAL``
     - 217 at 100 words of skew, from the rule ``I >= L + D + 10`` under
       Acquisition in the specification. At 217 an acquisition that starts
       between the lanes' markers times out once (``ERROR[4]``, one restart
       counted) and aligns at the next marker, and any other acquisition
       aligns at once.
     - ``+test=skew_large``
   * - ``MARKER_INTERVAL`` below that rule
     - Alignment is not assured. The restart after a timeout can end after
       the leading lane's next marker, so the latest lane's marker is found
       first again and the port times out in every period. At 209 with one
       lane 100 words late, an acquisition started between the markers never
       aligns, while one started ahead of the leading lane's marker aligns.
     - ``+test=skew_large``
   * - A slip common to all four lanes of a port, one word gained
     - Every marker is late, which is one realignment (``REALIGN_COUNT``
       counts it). Lock is kept and only the columns around that marker
       are damaged.
     - ``+test=lock_loss``
   * - A slip common to all four lanes of a port, one word lost
     - Every marker is early, which counts as a miss, and the controller
       keeps its column count. Each period then passes its marker column on
       as payload and drops its payload column 1, until ``MISS_LIMIT``
       misses restart the port with ``ERROR[7]``. It aligns again from the
       next markers.
     - ``+test=lock_loss``

Integration rules
-----------------

The FEC decoder must reset its credit side with ``core_rst_n``. It returns one
credit for each free entry of a port's buffer, holds at most 31 credits
outstanding per port (15 with release 1.2 and earlier), and returns no credit
before cycle r+3 of the Resets table, the fourth ``clk_core`` cycle counted from the one that first samples
``core_rst_n`` high. It takes a word in every cycle where ``out_valid`` is
high.

A lane clock must keep running while its lane is out of reset, because a
stopped lane clock also stops the silent-lane count and the lane keeps its
lock. The rest of what chip integration needs (views, clocks, power and pin
orders) is in the integration notes (Integration notes).
