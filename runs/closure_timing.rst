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

Worst paths of the current layout
---------------------------------

These figures come from the release 1.1 run at ``1674ba5``
(runs/release_1.1.rst). The release 1.2 run at ``1966e93``
(runs/release_1.2.rst) rebuilt both levels' routed DEFs byte for byte and
reads the same worst slack in every mode and corner, so the tables are the
layout of release 1.2 as well. The sign-off slacks are the three lowest endpoint
slacks of each check in ``build/signoff/<level>/timing/<mode>/<corner>/sta.tsv``,
output ports included, and each path was read in the ``setup.rpt`` or
``hold.rpt`` beside it. The flat ones come from ``make flat-timing``
(``build/flat/<mode>_<corner>/timing.txt``), which runs SS and FF only. A later
run of another layout updates the tables and the commits above. All slacks
are in ps.

Partition sign-off (``port_deskew``):

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - check
     - slack
     - path
     - limited by
   * - func SS setup
     - | +138.1
       | +149.7
       | +155.8
     - | ``u_deskew.read_pointer[16]`` to ``free_behind[2]``
       | ``core_reset`` to ``u_deskew.read_pointer[31]``
       | ``u_fifo0`` ``rdata_out[7]`` to ``u_deskew.acquire_span[3]``
     - | a carry chain of six full adders
       | the 400 ps input budget
       | the lane FIFO's 240 ps read access
   * - func SS hold
     - | +49.3
       | +49.6
       | +49.6
     - | ``u_gearbox.pack_data[927]`` to ``pack_data[944]/SI``
       | ``u_gearbox.pack_data[236]`` to ``pack_data[243]/SI``
       | ``u_gearbox.pack_data[619]`` to ``partial[614]/SI``
     - scan links with no cell between the flops
   * - func TT setup
     - | +275.7
       | +276.4
       | +276.5
     - ``pack_slot`` to ``u_gearbox.entry[1376]``, ``[1421]`` and ``[1378]``
     - the 400 ps input budget
   * - func TT hold
     - | +27.1
       | +28.0
       | +28.1
     - | ``u_gearbox.entry[1859]`` to ``partial[706]/SI``
       | ``u_gearbox.pack_data[927]`` to ``pack_data[944]/SI``
       | ``u_gearbox.pack_data[236]`` to ``pack_data[243]/SI``
     - scan links
   * - func FF setup
     - | +338.1
       | +339.1
       | +339.1
     - ``pack_slot`` to ``u_gearbox.entry[1376]``, ``[1421]`` and ``[1378]``
     - the 400 ps input budget
   * - func FF hold
     - | +12.3
       | +12.6
       | +13.1
     - | ``u_gearbox.entry[1859]`` to ``partial[706]/SI``
       | ``u_status_push.push_skew[1]`` to ``u_gearbox.entry[1655]/SI``
       | ``u_gearbox.entry[2668]`` to ``entry[2643]/SI``
     - scan links
   * - shift SS setup
     - | +930.4
       | +935.7
       | +937.9
     - ``rx_rst_n_3``, ``_2`` and ``_1`` to ``stage1`` of their ``u_rx_reset``
     - the 1000 ps reset bound
   * - shift SS hold
     - | +49.3
       | +49.6
       | +49.6
     - the func SS hold paths
     - scan links
   * - shift TT setup
     - | +955.8
       | +958.7
       | +959.6
     - the shift SS setup paths
     - the 1000 ps reset bound
   * - shift TT hold
     - | +27.1
       | +28.0
       | +28.1
     - the func TT hold paths
     - scan links
   * - shift FF setup
     - | +966.0
       | +968.2
       | +969.0
     - the shift SS setup paths
     - the 1000 ps reset bound
   * - shift FF hold
     - | +12.3
       | +12.6
       | +13.1
     - the func FF hold paths
     - scan links

Top sign-off (``ingress_packer``, partitions by their views):

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - check
     - slack
     - path
     - limited by
   * - func SS setup
     - | +36.7
       | +36.7
       | +37.6
     - | ``u_clock_root.u_core_reset_sync.stage2`` to slice 15 ``raddr_in[3]``
       | the same to slice 14 ``raddr_in[3]``
       | the same to slice 15 ``raddr_in[4]``
     - the read address decode and its 200 um of buffers along the cluster
       (next section)
   * - func SS hold
     - | +62.1
       | +62.3
       | +64.9
     - | ``ring_in_data[13]`` to ``u_ring_head.out_data[13]``
       | ``ring_in_data[8]`` to ``u_ring_head.out_data[8]``
       | ``u_ring_head.u_status_sync.stage1[4]`` to ``stage2[4]``
     - | ring input hold (two paths), with the flop clocked 74 ps after
         the earliest ``ring_clk`` register, which the input delay counts
         from
       | a synchronizer stage
   * - func TT setup
     - | +213.1
       | +230.9
       | +240.8
     - ``credit_return[1]``, ``[0]`` and ``[3]`` to ``u_read_scheduler.credit_in``
     - the 500 ps input budget
   * - func TT hold
     - | +35.5
       | +36.9
       | +41.4
     - the func SS hold paths
     - as at SS, with the flop 52 ps after the earliest register
   * - func FF setup
     - | +272.5
       | +286.2
       | +292.5
     - ``credit_return[1]``, ``[0]`` and ``[3]`` to ``u_read_scheduler.credit_in``
     - the 500 ps input budget
   * - func FF hold
     - | +22.7
       | +24.9
       | +26.8
     - ``ring_in_data[13]``, ``[8]`` and ``[21]`` to ``u_ring_head.out_data``
     - ring input hold, with the flop clocked 41 ps after the earliest
       ``ring_clk`` register
   * - shift SS setup
     - | +830.7
       | +846.3
       | +1029.0
     - | ``ring_rst_n`` to ``u_clock_root.u_ring_reset_sync.stage1``
       | ``core_rst_n`` to ``u_clock_root.u_core_reset_sync.stage1``
       | ``rx_rst_n_10`` to ``u_port2/rx_rst_n_2``
     - the 1000 ps reset bound
   * - shift SS hold
     - | +72.0
       | +72.2
       | +73.7
     - | ``u_clock_root.core_reset`` to ``u_lock_sync.stage1[5]/SI``
       | ``u_ring_head.u_status_sync.stage1[1]`` to ``stage1[5]/SI``
       | ``u_ring_head.out_write`` to ``u_status_sync.stage1[2]/SI``
     - scan links in the west column
   * - shift TT setup
     - | +883.9
       | +897.5
       | +1030.6
     - the shift SS setup paths
     - the 1000 ps reset bound
   * - shift TT hold
     - | +42.5
       | +43.4
       | +44.0
     - | ``u_ring_head.u_status_sync.stage1[1]`` to ``stage1[5]/SI``
       | ``u_ring_head.u_status_sync.stage1[7]`` to ``stage1[6]/SI``
       | ``u_clock_root.u_lock_sync.stage2[15]`` to ``stage1[12]/SI``
     - scan links in the west column
   * - shift FF setup
     - | +912.5
       | +922.9
       | +1027.4
     - | ``ring_rst_n`` and ``core_rst_n`` as at SS
       | ``rx_rst_n_9`` to ``u_port2/rx_rst_n_1``
     - the 1000 ps reset bound
   * - shift FF hold
     - | +26.9
       | +26.9
       | +27.3
     - | ``u_ring_head.out_data[3]`` to ``out_data[6]/SI``
       | ``u_ring_head.u_status_sync.stage1[1]`` to ``stage1[5]/SI``
       | ``u_ring_head.out_data[9]`` to ``out_data[26]/SI``
     - scan links in the west column

Flat, both levels linked:

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - check
     - slack
     - path
     - limited by
   * - func SS setup
     - | +39.0
       | +39.1
       | +40.1
     - the top's func SS setup paths
     - as in the top's sign-off
   * - func SS hold
     - | +49.3
       | +49.6
       | +49.7
     - the partition's func SS hold paths, in every partition
     - scan links
   * - func FF setup
     - | +276.9
       | +290.6
       | +296.9
     - ``credit_return[1]``, ``[0]`` and ``[3]`` to ``u_read_scheduler.credit_in``
     - the 500 ps input budget
   * - func FF hold
     - | +12.3
       | +12.6
       | +13.2
     - the partition's func FF hold paths, in every partition
     - scan links
   * - shift SS setup
     - | +830.6
       | +846.4
       | +902.8
     - | ``ring_rst_n`` and ``core_rst_n`` as in the top's sign-off
       | ``rx_rst_n_11`` to ``u_port2/u_rx_reset3.stage1``
     - the 1000 ps reset bound
   * - shift SS hold
     - | +49.3
       | +49.6
       | +49.7
     - the func SS hold paths
     - scan links
   * - shift FF setup
     - | +912.5
       | +922.8
       | +952.5
     - the shift SS setup paths
     - the 1000 ps reset bound
   * - shift FF hold
     - | +12.3
       | +12.6
       | +13.2
     - the func FF hold paths
     - scan links

The worst hold at FF in both modes still lies inside the partitions, on scan
links with no cell between two flops, and the partition's own sign-off reads
the same +12.3 ps. The top's own worst hold is at its ring inputs.

Setup lost after the denser M5 straps
-------------------------------------

Between release 1.0 (``ac69ae9``, top laid out at ``a2c7ba8``) and release
1.1 the only layout change was the top's M5 straps, which went from a 5.4 um
to a 2.7 um pitch in ``fed1837`` (runs/closure_power.rst). The top's func SS
setup fell from +85.5 to +36.7 ps in sign-off and from +88.5 to +39.0 ps flat.
Every other flat figure moved by less than 4 ps. The loss lies on the paths
into the read ports of the far slices and on the cluster gate's enable.
We have no database of release 1.0, so we compare against the figures its
records give and measure the nets on the release 1.1 layout alone.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.0
     - release 1.1
   * - top sign-off, func SS setup
     - +85.5 ps
     - +36.7 ps
   * - flat func SS setup, worst endpoint
     - +88.5 ps, slice 14 ``raddr_in[0]``
     - +39.0 ps, slice 15 ``raddr_in[3]``
   * - flat func SS setup at ``raddr_in[0]``
     - +88.5 ps (slice 14)
     - +54.9 ps (slice 15)
   * - flat data, from the launching flop's output to the macro pin
     - 753 ps
     - 810.3 ps at ``raddr_in[3]``, 794.4 ps at ``raddr_in[0]``
   * - flat capture clock less launch clock and clock to output, with
       reconvergence pessimism
     - -78.5 ps (slack + data + 80 - 1000)
     - -70.7 ps
   * - cluster gate enable, setup at SS
     - +96.3 ps
     - +67.1 ps
   * - ``trunk_cluster_tap`` and ``trunk_root_tap`` at SS
     - 340.1 and 426.8 ps
     - 333.1 and 438.0 ps
   * - routed signal wire of the top
     - 800,729 um
     - 810,755 um

The clock side gained 7.8 ps and the data lost 57.3 ps. Release 1.0 recorded
the data path only as a whole, so the loss can't be placed along it. Here is
the worst path of release 1.1 (top sign-off, func SS), with its nets measured
in the routed DEF:

.. list-table::
   :header-rows: 1
   :widths: 34 12 40 14

   * - part of the path
     - delay
     - routed wire
     - vias
   * - ``stage2`` clock to output
     - 42.5 ps
     -
     -
   * - out of the west column into the strip (two cells)
     - 47.7 ps
     - 54 um (31 M7, 18 M6, 4 M3)
     - 31
   * - along the strip at y = 130 um from x = 33 to 162 um (three
       buffers)
     - 93.8 ps
     - 129 um (127 M6)
     - 37
   * - read address decode at x = 162 um, under slice 0 (six gates)
     - 194.3 ps
     - 24 um (16 M3, 4 M2, 4 M4)
     - 61
   * - along the cluster at y = 154 um from x = 163 to 362 um (twelve
       buffers, three of them hold buffers)
     - 476.9 ps, of which 125.3 ps in the hold buffers
     - 259 um (209 M6, 23 M4, 13 M7, 12 M2, 1 M5)
     - 119
   * - whole path
     - 855.2 ps
     - 466 um, of which 1.5 um on M5
     - 248

The path uses almost no M5. Its long legs are straight M6 runs, with M7 for
the climb out of the west column, and each long net is within a few percent of
the distance between its pins, so no net detours around the straps or loses a
track to them. The cluster enable looks the same (36 um of M5 in 486 um, 299
um on M6). At y = 121 um the straps now take 1,432 of the die's 10,721 M5
tracks, against 672 at 5.4 um, and signal wire fills 23% of the M5 track
length left free in the strip (38% under the cluster). The busiest layers in
the strip under the cluster are M4 and M6 (about 55% and 64% of their tracks),
which the straps don't take. The straps also doubled the M2 to M5 via stacks
in the strip (now 27,670), whose pads cut the M4 track over each rail every
2.7 um in place of 5.4 um.

In this run the worst endpoint stood at +42.3 ps after the clock tree's
repair on global-route parasitics (``build/ingress_packer/cts/timing.txt``)
and at +33.8 ps on the routed and extracted layout, so detailed routing cost
it less than 10 ps. The rest was set by placement and repair. Global placement is
routability- and timing-driven (``GPL_ROUTABILITY_DRIVEN`` and
``GPL_TIMING_DRIVEN`` in ``flow/ingress_packer/config.mk``), and its
congestion estimate counts the straps, so a new strap pitch gives a new
placement with new repair and hold buffers. We think this is how the denser
straps reached the path, rather than through lost tracks, but without a
database of release 1.0 it can't be shown.

Two things on the present paths weigh more than the straps:

- Three hold buffers in the read address trunk (``hold35824``, ``hold40304``
  and ``hold38860``, 125 ps at SS) delay every slice from 6 to 15. The near
  slices need that hold (``raddr_in[3]`` holds +83 to +89 ps at FF on slices
  0 to 7), but slices 12 to 15 keep +171 to +194 ps. The ``raddr_in[0]`` path
  carries three too (``hold38890``, ``hold37844`` and ``hold37845``, 100 ps).
- The cluster enable's AND5 (``_12657_``) and the gates before it stay where
  global placement put them, at x = 165 um near the read address decode. The
  trunk step walks back from the gate through buffers, inverters and
  ``u_clock_root`` cells only, so it moved four cells to the cluster tap and
  stopped at the AND5. The AND5 drives 111 um east to the gate at x = 266 um
  with no buffer (126 um routed, 128 vias), and it and the inverter after it
  take 141 ps.

A track plan over the strip
---------------------------

The worst static drop of the top is at the slices' own nodes, 18.2 mV on VDD
(slice 7) and 18.1 mV on VSS (slice 4). The slices draw their current through
their own grid of M5 and M7 straps, not through the top's M5 straps. Sign-off's
drop solve of the release 1.1 run (``build/signoff/ingress_packer/ir/``) gives
the rest by region:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - region
     - worst VDD
     - worst VSS
     - current from the top's M5 straps into the rails, VDD
   * - over the slices
     - 18.18 mV
     - 18.05 mV
     - 0.08 mA
   * - channels between slices
     - 16.63 mV
     - 17.12 mV
     - 6.99 mA
   * - above the cluster
     - 16.21 mV
     - 16.21 mV
     - 2.51 mA
   * - partition row (the partitions' pins and the channels between them)
     - 16.31 mV
     - 16.79 mV
     - 1.11 mA
   * - strip under the cluster
     - 12.01 mV
     - 12.63 mV
     - 18.66 mA
   * - beside the cluster
     - 8.91 mV
     - 8.74 mV
     - 2.01 mA
   * - strip outside the cluster
     - 6.07 mV
     - 6.77 mV
     - 3.83 mA
   * - west column
     - 4.06 mV
     - 5.52 mV
     - 0.96 mA

Half the current of the top's M5 straps is drawn in the strip under the
cluster, and its cells sit about 5 mV below the limit of 17.5 mV. Across y =
138 um the straps under the cluster carry only 1.3 mA between the strip and
the band under the slices, so the strip's straps hardly feed the channels or
the slices. Within the strip a cell's drop does not grow with its distance
from the nearest strap (8.6 mV on VDD on average, both beside a strap and
midway), so the M2 rails there are far from their limit.

Going back to 5.4 um in the strip below y = 138 um while keeping 2.7 um in
the channels and in the band under the slices would, by our hand estimate,
add up to about 1 mV to the strip's cells, because each remaining strap, its
via stacks and its M5 to M6 vias carry twice the current. That leaves them
near 13 mV and the block's worst where it is. Clearing M5 only over chosen
bus channels costs less still.

It does not promise the setup back, though. The worst paths barely use M5 and
run straight, and three quarters of the strip's M5 is free. Routing the long
cluster nets on a layer the straps don't take is what the router already does
(M6 and M7). A strip plan would change the placement, as the denser straps
did, and that can move the slack either way. The trial that decides it builds
the top from the same netlist and partition views twice, once with the strip
below y = 138 um at 5.4 um and once with the built grid and a second placement
seed, and runs sign-off's slack and drop checks on both. The plan is worth
keeping only if its func SS setup beats the built grid by more than the two
runs of the built grid differ, with the worst drop still at the slices. A
cheaper trial goes at the path itself, an ECO that takes the hold delay off
the address trunk and puts it on the near slices' branches, with hold checked
again at FF.

Neither trial was run. The figures in these two sections were read from the
release 1.1 run's reports, drop solve and routed DEF, and the drop cost of
the plan is an estimate, not a solve.
