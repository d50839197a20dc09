ECO: credit counters of 31
==========================

The output bus's decoder now buffers 31 words a port, so each port's credit
counter in ``read_scheduler`` counts to 31 in place of 15, and a credit that
would pass 31 is refused and sets ``TOP_ERROR[p]``. The change is made as an
ECO on the routed top. The frozen RTL and testbench stay as they are, and
``eco/credit31/rtl.patch`` and ``tb.patch`` are applied to copies
(``make eco-credit31-sources``).

This record is of the first runs, made on the routed top of release 1.1,
whose routed DEFs release 1.2 reproduced byte for byte. No whole ``make
signoff`` with the ECO has been run, and release 1.3 is not declared.

Patch and cells
---------------

The RTL patch widens the four counters to five bits and sets the maximum to
31. The layout stage (``make eco-credit31-layout``,
``flow/ingress_packer/eco_credit31.tcl`` and ``scripts/eco_cones.py``)
synthesizes the patched RTL, finds that every one of the 1,299 register names
matches the routed netlist, and takes the cones of 32 endpoints (20 count
bits, 4 ``credit_available`` and 8 overflow crossing flops, which read
``credit_overflow``). The old cone cells are removed, and the new ones placed
with every other cell held, then the touched nets are routed again.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure (sign-off ``frozen``)
     - ECO
   * - cells added
     - 246 (179 cone cells, the 4 new flops, 2 cells remapped by repair, 20 input buffers and 41 repair buffers)
   * - cells removed
     - 136
   * - cells resized or moved
     - 0
   * - nets routed again
     - 552

The four new flops are scan flops on the clock leaf of their port's other
count bits and join its scan chain ahead of bit 3 (608 to 612 flops on
``scan_in_core[0]``). The supply wires, the partitions, the slices and the
clock trunk are unchanged, and ``frozen`` passes with the new flops as its
only clock-tree exception.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 top
     - ECO top
   * - func SS setup (sign-off)
     - +36.7 ps
     - +38.7 ps
   * - func FF hold (sign-off)
     - +22.7 ps
     - +22.7 ps
   * - shift SS setup / FF hold (sign-off)
     - +830.7 / +26.9 ps
     - +830.7 / +26.9 ps
   * - flat func SS setup / FF hold
     - +39.0 / +12.3 ps
     - +41.1 / +12.3 ps
   * - clk_core insertion / skew / worst tap
     - 538.5 / 67.1 / 13.5 ps
     - 538.4 / 67.0 / 13.4 ps
   * - gate enables, worst setup / hold
     - +67.1 / +232.4 ps
     - +67.2 / +232.4 ps
   * - drop at Liberty power, sign-off (VDD / VSS)
     - 2.943% / 2.917%
     - 2.944% / 2.917%
   * - drop solved flat, specification's powers
     - 1.427% / 1.545%
     - 1.427% / 1.545%

Equivalence of the ECO netlist with the patched RTL proves, and the routed
netlist of release 1.2 against the patched RTL fails, as it must. The
patched testbench passes every run on the patched RTL (33 of 33 items, in
four states too), coverage is 100% of lines and 98.4% of branches, and
mutants 100% and 95% in control logic (survivor 93, as in release 1.2). On
the original RTL the patched testbench fails (``port 3: 33 words on 49
credits, 16 credits left``).

The ECO's sign-off (``signoff run signoff/ingress_packer_eco_credit31.toml``
on that build) passed 28 checks, ``frozen`` and ``goals`` among them, and
failed three:

- ``ir``: 2.94% and 2.92% at Liberty power, the top's open item, now in
  ``signoff/pending`` for the ECO too.
- ``levels``: that build's partition run had failed its ``record`` check,
  because its power had moved to the sustained window before the figures
  were recorded again.
- ``record``: ``runs/signoff.csv`` holds no row for the ECO yet.

Not run
-------

The whole ``make signoff`` with the ECO steps, the ECO's sign-off with
``--record``, and the ECO steps on release 1.2's own build folder. The
documents and the interface still describe 15 credits.
