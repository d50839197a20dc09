port_deskew: whole sign-off
===========================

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

Clock sink clusters and the passing run
---------------------------------------

The slow leaf drove 47 sinks, and the default clusters reached 52. A first
trial with clusters of 30 sinks within 30 um cured the leaves but deepened
the core tree from 176 to 205 ps at SS, which the top's trunk plan cannot
absorb under its 600 ps insertion limit, so it was dropped. Clusters of 40
within 40 um (commit ``4807d4f``) keep the tree's insertion (146.5 to 173.4
ps at SS, mean 151.8 ps, as before) with at most 43 sinks a leaf. The whole
run with ``--record`` at that commit ends::

   SIGNOFF PASS port_deskew: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - default clusters (``d4372c3``)
     - 40 within 40 um (``4807d4f``)
   * - clock slew at TT (worst clock pin)
     - 67.8 ps
     - 51.3 ps
   * - setup slack
     - +170 ps
     - +167 ps
   * - hold slack
     - +13.1 ps
     - +12.0 ps
   * - static IR drop (worst rail)
     - 0.294%
     - 0.316%
   * - clock skew (the command's figure, every clock)
     - 78.7 ps
     - 94.0 ps
   * - utilization
     - 66.9%
     - 67.1%

``runs/signoff.csv`` holds the figures of the passing run. The partition's
utilization still misses the 54% plan, which is a target of the project's
own and stands in the pending list. The top was routed with views of an
older partition build and has not been through the sign-off command.

Run again on the GDS the top uses
---------------------------------

The partition was run whole again at ``4ac7ca0``, on the GDS whose views the
top is built with, so that the top's level check finds a passing run on the
same GDS and RTL::

   SIGNOFF PASS port_deskew: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures are those of ``4807d4f``. The 28th check is the record check,
which compares the figures with ``runs/signoff.csv``; the run at ``4807d4f``
wrote them with ``--record``, which leaves that check out.
