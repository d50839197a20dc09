Closure: timing in both modes, flat and by level
================================================

Failing lines at the first pass
-------------------------------

``make flat-timing`` on the 952ca6f sign-off netlists and parasitics:

.. code-block:: text

   func SS: setup -0.0121 ns (2 endpoints)      u_port3 core chain -> scan_out_port[37], [40]
   shift SS: hold -0.2460 ns (547 endpoints)    lane-to-core synchronizer D pins, lane input D pins,
                                                scan_out_port[7..10]
   shift FF: hold -0.1641 ns (822 endpoints)

Diagnosis
---------

- In function mode the scan ports had 400 ps budgets against ``clk_core``.
  The scan outputs are observed only in shift, where ``scan_clk`` times them,
  so the -12.1 ps at ``scan_out_port[37]`` was not a real path. The scan
  ports now keep their chain's clock and a hold check in function mode and
  their setup is cut, with that reason, at both levels (doc/spec.rst, Scan
  timing).
- In shift the functional D input of every scan flop is deselected while
  ``scan_en`` is 1. The kit's scan flops give D two checks under ``!SE`` and
  one with no condition, which case analysis leaves in place, so a false
  path to exactly those D pins carries the reason (the first stages of the
  reset synchronizers stay timed for their asynchronous bound). The flat run
  checks that ``scan_en`` reaches every scan flop at the mode's value.
- The top timed each partition by a function-mode view with no ``scan_clk``
  arcs, so neither the top's shift repair nor sign-off saw the scan outputs
  of ``u_port0``'s lane chains, whose lane registers are clocked through the
  lane muxes about 130 ps ahead of the mean ``scan_clk`` arrival. The
  partition's views are now written with both modes' clocks.
- Routed, those outputs still missed shift hold by up to 20.7 ps, since the
  top's mean ``scan_clk`` arrival grows after routing. The ECO stage's shift
  round puts delay buffers on the net of each output port under its margin.
  Flat, a port's hold counts from the mean arrival of every register, the
  partitions' included, which lies up to 33 ps after the top's own, so the
  top's output ports keep 50 ps in shift; at 35 ps flat shift hold at FF was
  +1.6 ps.
- Sign-off's extraction read the partition's ``scan_en`` tree at 0.330 ns of
  slew against 0.32 ns, where the flow's timer, which holds the net
  constant, saw none. The ECO now sizes up the drivers of held nets whose
  pins break the limit, and holds slews to 290 ps.

Results
-------

``make flat-timing`` on the netlists and per-corner parasitics of the
sign-off runs of both levels (partition at 9396c39, top at a2c7ba8):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first pass (952ca6f)
     - closure
   * - flat func SS setup
     - -12.1 ps
     - +88.5 ps
   * - flat func FF hold
     - +13.0 ps
     - +12.3 ps
   * - flat lane input hold at FF (design review R7)
     - +33.2 ps
     - +44.1 ps
   * - flat shift SS hold
     - -246 ps (547 endpoints)
     - +49.3 ps
   * - flat shift FF hold
     - -164 ps (822 endpoints)
     - +12.3 ps
   * - flat scan input / output hold at FF, shift
     - not reported
     - +57.0 / +51.0 ps

Three worst paths of each mode and corner (slack, start, end; what limits
them):

.. code-block:: text

   func SS setup   +88.5  u_clock_root.u_core_reset_sync.stage2 -> gen_slice[14] raddr_in[0]
                   +88.5  same -> gen_slice[15] raddr_in[0]
                   +89.5  same -> gen_slice[13] raddr_in[0]
                          (753 ps of data from the west column to the far end of the cluster)
   func SS hold    +49.3  u_port{0,1,2} u_gearbox.pack_data[927] -> pack_data[944]/SI
                          (scan link with no cell between, skew and the flop's hold)
   func FF setup   +279.7 credit_return[1] -> u_read_scheduler.credit_in[1], and [0], [2]
                          (the 500 ps input budget)
   func FF hold    +12.3  u_port{1,2,3} u_gearbox.entry[1859] -> partial[706]/SI (scan link)
   shift SS setup  +834.0 ring_rst_n -> u_ring_reset_sync.stage1/D, then core_rst_n and
                          rx_rst_n_7 (the 1000 ps reset bound)
   shift SS hold   +49.3  u_port{2,1,0} pack_data[927] -> pack_data[944]/SI (scan link)
   shift FF setup  +911.6 core_rst_n -> u_core_reset_sync.stage1/D and the same reset paths
   shift FF hold   +12.3  u_port{1,2,3} entry[1859] -> partial[706]/SI (scan link)

The worst hold at FF in both modes lies inside the partitions, on scan links
with no cell between two flops; the partition's own sign-off reads the same
+12.3 ps.
