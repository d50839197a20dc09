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
built for sign-off (commit 299ef76, ``build/ingress_packer/final/``):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - first pass (952ca6f)
     - closure
     - limit
   * - ``clk_core`` insertion, pin to every sink
     - 574.2 ps
     - 534.4 ps
     - 600 ps
   * - ``clk_core`` skew across the block
     - 45.4 ps
     - 69.2 ps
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
     - 19.1 ps (``trunk_free_tap``)
     - 30 ps

.. code-block:: text

   clock_targets: tap trunk_cluster_tap/Y: 344.4 ps, plan 330.0 ps, off by +14.4 ps
   clock_targets: tap trunk_free_tap/Y: 317.9 ps, plan 337.0 ps, off by -19.1 ps
   clock_targets: tap trunk_root_tap/Y: 417.7 ps, plan 428.0 ps, off by -10.3 ps
   clock_targets: tap u_port0/clk_core: 343.0 ps, plan 342.0 ps, off by +1.0 ps
   clock_targets: tap u_port1/clk_core: 347.5 ps, plan 342.0 ps, off by +5.5 ps
   clock_targets: tap u_port2/clk_core: 341.6 ps, plan 342.0 ps, off by -0.4 ps
   clock_targets: tap u_port3/clk_core: 351.4 ps, plan 342.0 ps, off by +9.4 ps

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
     - 132.7 ps
     - +492.4 ps
     - +251.6 ps
   * - G1
     - 132.7 ps
     - +493.4 ps
     - +249.4 ps
   * - G2
     - 132.6 ps
     - +494.6 ps
     - +249.7 ps
   * - G3
     - 132.6 ps
     - +493.6 ps
     - +250.1 ps
   * - cluster gate
     - 344.8 ps
     - +75.8 ps
     - +205.8 ps

The trunk alone is drawn in runs/ingress_packer_trunk_only.png (``make
picture-trunk-ingress_packer``).

Not checked here: the tap plan was written after this build's tree stage, and
the tree stage reads it only for the names of the taps.
