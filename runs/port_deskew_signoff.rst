port_deskew: whole sign-off at the landing commit
=================================================

The partition was rebuilt from commit ``d4372c3`` (status push handshake,
denser M5 grid, 11 um outer macro channels) with ``make final-port_deskew``
and run through the whole sign-off command with ``--record``. The verdict is
SIGNOFF FAIL, with 26 checks passing and two failing.

::

   FAIL  clocks       23 of 25 items passed
           fail slew/func/TT: 67.775 ps (at most 60), u_status_push.push_lane_map[7]$_DFFE_PP_/CLK; 44 of 6949 pins over
           fail slew/shift/TT: 67.775 ps (at most 60), u_status_push.push_lane_map[7]$_DFFE_PP_/CLK; 44 of 6949 pins over
   FAIL  record       0 of 1 items passed
           note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL port_deskew (not signed off): 26 passed; failed: clocks, record

The record check fails only because this was the first run with
``--record``. The command wrote ``runs/signoff.csv``, which is committed as
it came. The clock slew miss sits on one leaf of the ``clk_core`` tree
(``clknet_leaf_79_clk_core``, the status push registers): the tree is
repaired against the slow corner's limits, and nothing holds the leaves to
the 60 ps that the typical corner must meet. The next run should give the
tree builder a tighter leaf slew or smaller clusters and check the leaves at
TT.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - first pass, second run
   * - setup slack (worst mode and corner)
     - +170 ps
     - +140 ps
   * - hold slack
     - +13.1 ps
     - +13 ps
   * - static IR drop (worst rail)
     - 0.294%
     - 28.3%
   * - clock skew (the command's figure)
     - 78.7 ps
     - not read
   * - power
     - 46.6 mW, of which macros 31.9 mW
     - 46.5 mW
   * - utilization
     - 66.9%
     - 67%
   * - checks failing
     - clocks, record
     - 18 on stale pending rows, clocks, ir, bench, record

Not checked by the command here: flat timing across the hierarchy and the
scan shift simulation, which are the project's own scripts and are not
written yet.
