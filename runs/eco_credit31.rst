ECO: credit counters of 31
==========================

The output bus's decoder now buffers 31 words a port, so each port's credit
counter in ``read_scheduler`` counts to 31 in place of 15, and a credit that
would pass 31 is refused and sets ``TOP_ERROR[p]``. The change is made as an
ECO on release 1.2's routed top. The frozen RTL and testbench stay as they
are, and ``eco/credit31/rtl.patch`` and ``tb.patch`` are applied to copies
(``make eco-credit31-sources``).

Every figure below comes from the release 1.3 run (runs/release_1.3.rst):
one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of ``20ee71f``
with an empty ``build/``, which rebuilt release 1.2's levels (their routed
DEFs byte-identical to release 1.2's) and then ran the ECO steps on the
routed top. "Before" is that run's release top, "after" the ECO top.

Patch
-----

The RTL patch widens the four counters and their next values from four to
five bits and sets ``CREDIT_MAX`` to 31; nothing else in the function
changes. The testbench patch makes ``+test=credit_stall`` return 31 credits
for a port and find them all used, refuse a 32nd with ``TOP_ERROR[p]``, and
mix a grant and a credit at 31. On the original RTL the patched testbench
fails (``port 3: 33 words on 49 credits, 16 credits left``), as it must.

Cells changed
-------------

The layout stage (``make eco-credit31-layout``,
``flow/ingress_packer/eco_credit31.tcl`` and ``scripts/eco_cones.py``)
synthesizes the patched RTL, finds that every one of the 1,299 register names
matches the routed netlist, and takes the cones of 32 endpoints (20 count
bits, 4 ``credit_available`` and 8 overflow crossing flops, which read
``credit_overflow``). The old cone cells are removed, the new ones placed
with every other cell held, and the touched nets routed again. From the
stage's own listing (``build/eco_credit31/layout/summary.txt``):

.. code-block:: text

   cells added 246
   cells removed 136
   cells resized 0
   cells moved 0
   fill removed 1028
   fill added 1184
   fill changed in place 191
   supply nets changed 0
   nets routed again 334
   other nets whose wires changed 77
   drc violations 0
   slow setup into changed registers: 258.88 ps before, 57.93 ps after
   slow setup from changed registers: 52.69 ps before, 65.67 ps after
   slow setup whole design: 33.37 ps before, 36.03 ps after
   slow hold into changed registers: 100.07 ps before, 157.31 ps after
   slow hold from changed registers: 92.95 ps before, 85.61 ps after
   slow hold whole design: 64.92 ps before, 64.87 ps after
   fast setup into changed registers: 591.48 ps before, 445.20 ps after
   fast setup from changed registers: 452.31 ps before, 459.50 ps after
   fast setup whole design: 270.30 ps before, 270.76 ps after
   fast hold into changed registers: 44.12 ps before, 76.92 ps after
   fast hold from changed registers: 35.11 ps before, 30.77 ps after
   fast hold whole design: 23.20 ps before, 23.18 ps after

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure (sign-off ``frozen`` and ``goals``)
     - ECO
   * - cells added
     - 246 (at most 260): 179 cone cells, the 4 new flops, 2 cells remapped
       by repair, 20 input buffers and 41 repair buffers
   * - cells removed
     - 136 (at most 150)
   * - cells resized or moved
     - 0 and 0 (at most 0)
   * - nets whose wires changed
     - 552 (sign-off's count against the start database; the stage lists
       334 nets routed again and 77 others whose wires changed)

The timing lines are the flow's own timer on the stage's extraction, before
and after the change: the 32 changed registers keep 57.9 ps of setup at SS
where they had 258.9 ps, and the whole
top's worst setup rose from 33.4 to 36.0 ps there. Sign-off's figures are
below.

The four new flops are scan flops on the clock leaf of their port's other
count bits and join its scan chain ahead of bit 3 (608 to 612 flops on
``scan_in_core[0]``). The supply wires, the partitions, the slices and the
clock trunk are unchanged, and ``frozen`` passes with the new flops as its
only clock-tree exception.

.. image:: ingress_packer_eco_credit31.png

The picture (``make eco-credit31-picture``) shows the added cells in magenta
and the nets routed again in green, cropped to the area of the added cells.
The change reaches from the credit registers, west of the slice cluster, to
the overflow crossing's flops in the west column, which read
``credit_overflow`` 150 um away. Two of the new cones' inputs, from the
crossing's request flops of ports 0 and 2, hang on buffers of their own
beside those flops in the west column, and repair buffered the long wires
between the two places.

Timing before and after
-----------------------

Sign-off's worst slack in each mode and corner (ps):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, SS
     - +36.7
     - +38.7
     - +62.1
     - +62.0
   * - func, TT
     - +213.1
     - +213.5
     - +35.5
     - +35.4
   * - func, FF
     - +272.5
     - +272.8
     - +22.7
     - +22.7
   * - shift, SS
     - +830.7
     - +830.7
     - +72.0
     - +68.0
   * - shift, TT
     - +883.9
     - +883.9
     - +42.5
     - +42.5
   * - shift, FF
     - +912.5
     - +912.5
     - +26.9
     - +26.9

The worst setup, at func SS, rises 2.0 ps, and TT and FF gain less. Hold
moves by less than 0.1 ps in function mode and stays +22.7 ps at its worst
(func FF: 22.657 ps after, 22.712 before). That path, ``ring_in_data[13]``
to ``u_ring_head.out_data[13]``, is unchanged; the ring clock tree's upper
nets (``clkbuf_1_0_0__06582_``, ``clkbuf_3_0_0__06582_``) carry 0.2 fF more,
from the ECO's new wires or fill near them (not located), which delays the
capture clock by 0.3 ps and the input's reference clock by 0.25 ps.

In shift at SS the worst hold path is the same in both runs
(``u_clock_root.core_reset`` to ``u_clock_root.u_lock_sync.stage1[5]``) and
has 4.0 ps less, +68.0 ps. It runs from the reset register through
``rebuffer2899`` to the scan input of the synchronizer flop. In the release
netlist that buffer drove 17 inputs (11.05 fF), four of them the D-input
gates of ``u_overflow_crossing.request[0]``, ``request[2]``, ``pending[0]``
and ``pending[2]`` (``_12790_``, ``_12798_``, ``_12810_``, ``_12814_``),
which are in the changed cones. The ECO removed them; its new gates take the
reset through the stage's own input buffer on another branch of the reset
tree (``rebuffer2905``), so ``rebuffer2899`` drives 13 inputs (8.79 fF). Its
delay falls from 47.7 to 45.3 ps and its wire to the flop from 1.4 to
0.9 ps, so data arrives 3.1 ps earlier, and with the sharper input slew
(35.9 to 31.1 ps) the flop's hold time rises from 5.1 to 6.1 ps: 4.0 ps in
all. The path has the same figures in ``func`` at SS, where it is not the
worst (+62.0 ps is). The shift hold that binds, at FF, is unchanged.

Both causes were read from the two tops' hold reports
(``timing/func/FF/hold.rpt``, ``timing/shift/SS/hold.rpt``) and their
``final.v`` in the release 1.3 run's build.

Flat timing of the whole block with the partitions linked in
(``make flat-timing`` and ``make eco-credit31-flat-timing``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, SS
     - +39.0
     - +41.1
     - +49.3
     - +49.3
   * - func, FF
     - +276.9
     - +277.2
     - +12.3
     - +12.3
   * - shift, SS
     - +830.6
     - +830.6
     - +49.3
     - +49.3
   * - shift, FF
     - +912.5
     - +912.5
     - +12.3
     - +12.3

Lane input hold is +77.2 ps at SS and +44.1 ps at FF in both, and no path
fails in either (``build/flat/summary.tsv``,
``build/eco_credit31/flat/summary.tsv``). The worst flat hold equals the
partition's own worst hold at FF (+12.3 ps).

Clock and drop
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - clk_core insertion / skew / worst tap off plan
     - 538.5 / 67.1 / 13.5 ps
     - 538.4 / 67.0 / 13.4 ps
   * - clk_core skew within a level (``u_port0``)
     - 40.2 ps
     - 40.2 ps
   * - rx_clk insertion / skew
     - 167.7 / 38.9 ps
     - 167.7 / 38.9 ps
   * - gate enables, worst setup at SS / hold at FF (the cluster gate)
     - +67.1 / +232.4 ps
     - +67.2 / +232.4 ps
   * - gate enables G0 to G3, worst setup at SS / hold at FF
     - +450.8 / +250.4 ps
     - +450.7 / +250.4 ps
   * - clk_core flops behind a gate; SLVT share of cells
     - 95.00% of 24,336; 5.82%
     - 94.99% of 24,340; 5.87% (``check-gated-share`` and ``check-vt-share``
       on the ECO netlist, run on the release build after the run)
   * - clock slew at TT (sign-off)
     - 34.975 ps
     - 34.975 ps
   * - power, sustained window (sign-off)
     - 255.748 mW
     - 255.806 mW
   * - drop at Liberty power, sign-off (VDD / VSS)
     - 2.9434% / 2.9169%
     - 2.9436% / 2.9171%
   * - drop at the specification's macro powers, ``ir-spec``
     - 1.810% / 1.859%
     - 1.810% / 1.859%
   * - drop solved flat, specification's powers, ``ir-flat``
     - 1.427% / 1.545%
     - 1.427% / 1.545%
   * - drop solved flat, Liberty power (not judged)
     - 2.914% / 2.855%
     - 2.914% / 2.855%

The ECO adds 0.058 mW, and the top's drop at Liberty power rises by
0.0002 points on each rail (20.604 to 20.605 mV on VDD), at the same slice
as before. That item is open at both tops for the same reason (the command
counts each macro at its Liberty power), in ``signoff/pending`` as
``ingress_packer_eco_credit31:ir``. The project's drop solves read the same
to the printed digit.

Checks
------

The ECO's sign-off (``make eco-credit31-signoff``):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 265 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ingress_packer_eco_credit31 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

- ``frozen``: ports, pins, pin order, outline, clock tree (the 4 new flops
  excepted), M8 and M9 unchanged against release 1.2's routed top.
- ``goals``: cells moved 0 and resized 0 (at most 0), added 246 (at most
  260), removed 136 (at most 150), besides the locked goals.
- ``levels`` passes on the partition's whole run of the same make signoff.
- ``bench``: the patched testbench's 12 runs pass on the patched RTL, and
  ``gatesim`` passes all 12 on the patched RTL's synthesized netlist and on
  the ECO's routed netlist, each from three random starts and all ones.
- ``coverage`` 100% of lines and 98.4% of branches (250 of 254), ``mutants``
  100% and 95% in control logic (survivor 93, as in release 1.2).
- ``equiv`` and ``rtl``: the ECO netlist is proved equal to the patched
  RTL's synthesis and to the patched RTL (1,071 outputs, 1,308 registers'
  next states, with ``scan_en`` at 0; the scan outputs are not compared). ``make eco-credit31-equivalence``
  proves it again with the project's equivalence step.

The project's checks on the ECO top: ``make eco-credit31-scan`` flushes all
51 chains with 846 shifts, ``make eco-credit31-handoff`` passes (15 files,
2,300 pins, the abstract equal to the release top's), and the testbench in
four states on the patched RTL passes 12 of 12 runs (``make
eco-credit31-bench-four-state``, run at ``9a18e5f`` on the same sources,
outside the release run).

First runs
----------

Before the release run, each ECO step was run once by hand on the routed
top of release 1.1, the same layout, in a build folder whose partition run
predated the sustained power window. The ECO stage gave the same cells
(246 added, 136 removed, 0 moved or resized). The ECO's sign-off there passed
28 checks, ``frozen`` and ``goals`` among them (setup +38.7 ps, hold
+22.7 ps), and failed three: ``ir`` (2.94% and 2.92% at Liberty power, the
top's open item, since then in ``signoff/pending`` for the ECO too),
``levels`` (that folder's partition run had failed its ``record`` check) and
``record`` (``runs/signoff.csv`` had no row for the ECO).

Not run or unchecked
--------------------

- ``signoff run --release`` on the ECO top, since its ``ir`` item is open.
- Nothing failed in the release run. Outside it: the gated share and SLVT
  share of the ECO netlist on the run's build (above); in a working build,
  the testbench in four states on the patched RTL (12 of 12, at
  ``9a18e5f``) and ``make check-xstate`` with ``XSTATE_RTL`` set to the
  patched copies (XSTATE PASS, at ``8f72089``). None of these is a step of
  ``make signoff``.
- The latest edge of a setting's latency, as in release 1.2 (it needs a
  metastable first flop).
