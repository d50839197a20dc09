port_deskew: first synthesis and placement
==========================================

Flow commit ``5a69abf`` with the RTL at ``GEARBOX_DEPTH = 3`` (commit
``bd42265``), built by ``make place-port_deskew`` and read at SS with ideal
clocks.

Size and depth
--------------

The planned partition is about 24,000 cells. Synthesis at SS gave the counts
below, so the gearbox keeps three entries, which comes nearest the plan while
holding line rate. The planned size is not padded to reach 24,000.

.. list-table::
   :header-rows: 1

   * - ``GEARBOX_DEPTH``
     - cells
     - registers
   * - 1
     - 16,476
     - 4,896
   * - 2
     - 18,670
     - 5,923
   * - 3
     - 20,675
     - 6,949

After the scan swap, repair and taps the placed partition holds 23,882 cells,
2,062 taps and the four lane macros. SLVT is 0.05% of the cells.

Outline
-------

The core is 101.09 x 84.78 um (die 103.248 x 86.94 um). Its width is set by
the 1,033 north pins on every other M5 track, and its height by 54% at the
floorplan. Placement then fills it to 64.0%, because the scan flops, repair
buffers and taps come after the outline is sized. The 54% target is therefore
missed at placement and stands in ``signoff/pending``. The next floorplan
should size the outline from the placed area, not the synthesized one.

A wider centre channel between the lane macros (22 and 10 um against 18 and
12 um) lowered the worst slack from +166.6 to +118 ps, because the read
address and data wires to the outer macros grew longer, so the narrower
channels were kept.

Timing and congestion
---------------------

::

   tns max 0.00
   worst slack max 166.59
   worst slack min -1.24
   u_deskew.free_behind[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  936.92  770.34  166.59 (MET)

The worst paths are the free-space subtract in the deskew controller (a
six-stage ripple chain), ``core_reset`` into the read pointer load and
``pack_slot`` into the gearbox entry enables. The lane pointer loop itself
has about 700 ps to spare. Hold is not repaired before the clock tree. A
trial global route used 28.6% of the tracks with 3 overflowing edges, the
worst in front of ``u_fifo1``'s read data pins.

Not checked here: clock trees, routing, hold repair, IR drop, DRC and LVS.
