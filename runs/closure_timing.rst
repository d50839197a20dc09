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

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - first pass (952ca6f)
     - closure, flow's netlists
     - closure, sign-off's
   * - flat func SS setup
     - -12.1 ps
     - +43.3 ps
     - see below
   * - flat func FF hold
     - +13.0 ps
     - +14.1 ps
     - see below
   * - flat lane input hold at FF (R7)
     - +33.2 ps
     - +43.5 ps
     - see below
   * - flat shift SS / FF hold
     - -246 / -164 ps
     - +46.1 / +14.1 ps
     - see below

The flow's column is ``make flat-timing FLAT_SOURCE=flow`` on the top built
at 7cf7c67.
