Closure: outline, port buffers and routability
=============================================

Failing lines at the first pass
-------------------------------

.. code-block:: text

   FAIL channel_width: partition utilization 67.11%, plan 54% (50 to 56)
   fail port_buffers: 1059 ports meet logic with no buffer or pad between: core_rst_n, ring_clk,
        ring_rst_n, rx_data_0[0], rx_data_0[10] and 1054 more

Partition at 54%
----------------

The outline had been sized on the synthesized netlist at 54%, and scan flops,
the tree, taps, repair and hold buffers took it to 67.1% routed. The outline
script now plans the growth that the first pass measured (1.32 times the
synthesized cell area) into the core and takes the 98:114 aspect that the
top's strip needs (doc/floorplan.rst). The first build of the new outline
routed at 54.07%; in it two lane FIFOs shared one clock leaf, which made the
partition's latest clock sink 204.5 ps where the mean was 158.0 ps, so each
FIFO clock pin now gets a buffer of its own fed from above the nearest leaf.
In the taller outline deskew_control also drifted away from the read address
pins (42.4 um against the plan's 40 um, ``make check-port_deskew``), so a
region between the inner macros' pin edges now holds it (30.5 um).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first pass (4ac7ca0)
     - closure
   * - partition outline
     - 103.2 x 86.9 um (8,977 um2)
     - 113.6 x 97.7 um (11,105 um2)
   * - utilization, routed
     - 67.1%
     - 53.6%
   * - ``clk_core`` sinks at SS, mean and latest
     - 151.8 and 173.4 ps
     - 151.6 and 183.0 ps
   * - top outline
     - 475.5 x 158.5 um (75,356 um2)
     - 516.8 x 172.3 um (89,021 um2)
   * - strip under the cluster
     - 39.2 um
     - 40.4 um

Port buffers and the band under the partitions
----------------------------------------------

Four rows under the partitions now hold the 1,056 lane pin buffers, fixed
column by column under each pin group. Each global route of the new outline
was read before going on:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - build
     - overflow
     - where
   * - the band open to all nets
     - 2,105
     - ring and scan nets from the west column took the band to the
       channels; repair buffers placed in its free rows drew them in
   * - band ends closed to the router
     - 1,416
     - the same nets, through the repair buffers in the band
   * - free stretches of the band's rows blocked for placement
     - 71
     - the ring outputs, which ran from ``u_port3``'s east edge back to the
       west column under ``u_port3``
   * - ``ring_out`` pins on the east edge
     - 0 (4 edges before the last pass)
     -

Not checked here
----------------

The port buffer item of sign-off and the lane input hold at FF (design
review R7) are read from the closure runs in runs/closure_timing.rst.
