Closure: the core clock trunk
=============================

The new outline moved the far tap 38 um further east and made the west column
and the partition tree larger. With the trunk of the first pass, low Vt cells
and padding as it was, the first builds of the new outline read:

.. code-block:: text

   branch       tap_ps  leaf_ps    sink_ps  before_ps  pads     (trial global route, SS)
   port2         414.8    159.5      574.3      540.5     1
   port3         402.4    159.5      561.9      561.9     0
   clock_targets: tap u_port3/clk_core off plan by +57.2 ps, against at most 30

and the worst insertion came to 580.9 ps once padded.

Diagnosis and fixes
-------------------

Three causes were read from the clock paths:

- The trunk's layer and length limits lived only in the tree stage's session.
  In the global route stage one line (``trunk_port2_2``) ran 83 um on M2 and
  M4 and its tap stage took 80 ps where its neighbours took 38. The limits are
  now set in every routing session (``trunk_routing.tcl``).
- A pad at the end of a long line adds 25 to 34 ps, and a branch short of the
  latest by 13.6 ps got one and ended 20 ps past it. Pads now go in while a
  branch is short by three quarters of a step, and a pad that leaves its
  branch further past the latest than it was short comes out again.
- Each stage was low Vt. Every trunk cell, the scan mux and the five regional
  gates are now super low Vt, about a fifth off each stage (the SLVT share
  stays far under its limit).

The partition's tree had also grown a late leaf, where two lane FIFO clock
pins met on one leaf (runs/closure_floorplan.rst). With the trunk rows
moved above the band that the grid leaves without vias, the tap plan was set
again from the trial global route of the built top (doc/trunk_plan.rst).

Routed results
--------------

From ``make check-clock-targets`` and the gate enable report of the routed top
built for sign-off (commit a2c7ba8, ``build/ingress_packer/final/``):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - first pass (952ca6f)
     - closure
     - limit
   * - ``clk_core`` insertion, pin to every sink
     - 574.2 ps
     - 537.4 ps
     - 600 ps
   * - ``clk_core`` skew across the block
     - 45.4 ps
     - 57.4 ps
     - 100 ps
   * - skew within a level (worst)
     - 26.9 ps
     - 40.2 ps (``u_port2``)
     - 80 ps
   * - ``rx_clk`` insertion and skew (worst lane)
     - 182.6 and 57.2 ps
     - 167.7 and 38.9 ps
     - 350 and 80 ps
   * - worst tap against plan
     - 21.6 ps
     - 12.4 ps (``u_port3``)
     - 30 ps

.. code-block:: text

   clock_targets: tap trunk_cluster_tap/Y: 340.1 ps, plan 330.0 ps, off by +10.1 ps
   clock_targets: tap trunk_free_tap/Y: 331.9 ps, plan 337.0 ps, off by -5.1 ps
   clock_targets: tap trunk_root_tap/Y: 426.8 ps, plan 428.0 ps, off by -1.2 ps
   clock_targets: tap u_port0/clk_core: 345.4 ps, plan 342.0 ps, off by +3.4 ps
   clock_targets: tap u_port1/clk_core: 344.1 ps, plan 342.0 ps, off by +2.1 ps
   clock_targets: tap u_port2/clk_core: 346.2 ps, plan 342.0 ps, off by +4.2 ps
   clock_targets: tap u_port3/clk_core: 354.4 ps, plan 342.0 ps, off by +12.4 ps

Gate enables against the propagated clock at each gate (setup at SS, hold at
FF):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - gate
     - clock at SS
     - setup
     - hold
   * - G0 (``gen_port[0].u_port_gate``)
     - 134.6 ps
     - +472.2 ps
     - +260.2 ps
   * - G1
     - 134.6 ps
     - +473.5 ps
     - +258.0 ps
   * - G2
     - 134.6 ps
     - +474.3 ps
     - +259.0 ps
   * - G3
     - 134.5 ps
     - +472.4 ps
     - +258.9 ps
   * - cluster gate
     - 340.4 ps
     - +96.3 ps
     - +238.9 ps

The trunk alone is drawn in runs/ingress_packer_trunk_only.png (``make
picture-trunk-ingress_packer``).

Not checked here: the tap plan was written after this build's tree stage, and
the tree stage reads it only for the names of the taps.
