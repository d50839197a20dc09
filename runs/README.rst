Runs
====

Every run that decided something has a row here and a short record beside
this file. Setup slack is at SS (0.63 V, 100 C) with 5% OCV and 30 ps
uncertainty, hold at FF. Placement figures use ideal clocks and placement
parasitics, and every figure that passes through a lane FIFO or slice macro
rests on their typical-only views (estimates).

.. list-table::
   :header-rows: 1
   :widths: 24 14 10 10 10 10 8 14

   * - run (record)
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area
   * - `port_deskew placement <port_deskew_place.rst>`_
     - global placement
     - +166.6
     - 0
     - -1.2 (before the tree)
     - 3 edges (trial route)
     - not run
     - 103.2 x 86.9 um, 64.0% placed
   * - `port_deskew, wider centre channel <port_deskew_place.rst>`_
     - global placement
     - +118
     - 0
     - not read
     - not read
     - not run
     - same outline, 22/10 um channels
   * - `ingress_packer placement <ingress_packer_place.rst>`_
     - global placement
     - +77.3
     - 0
     - not read
     - 85 tracks on 85 edges (trial route)
     - not run
     - 475.5 x 158.5 um, 57% placed
   * - `port_deskew first pass, pass 1 <port_deskew_first_pass.rst>`_
     - sign-off (FAIL)
     - +174.1
     - 0
     - +12.9
     - 0
     - 722 router markers, then 0
     - 5,723 um2 cells
   * - `port_deskew first pass, pass 2 <port_deskew_first_pass.rst>`_
     - sign-off (FAIL)
     - +133.9 (sign-off +140)
     - 0
     - +14.0 (sign-off +13)
     - 0
     - 0
     - 5,764 um2 cells, 67%
   * - `port_deskew IR drop <port_deskew_ir.rst>`_
     - sign-off power, ir, routing, slack
     - +187
     - 0
     - +11.3 func, +0.02 shift
     - 0
     - 0
     - same outline
   * - `ingress_packer trunk to GDS <ingress_packer_trunk.rst>`_
     - GDS
     - +12.5
     - 0
     - +28.5
     - none short of tracks
     - 24
     - 475.5 x 158.5 um, 58%
   * - `port_deskew whole sign-off <port_deskew_signoff.rst>`_
     - sign-off (FAIL: clock slew at TT, record)
     - +170 (sign-off)
     - 0
     - +13.1 (sign-off)
     - 0
     - 0 (deck clean)
     - 8,976 um2 die, 66.9%

   * - `port_deskew whole sign-off, clusters of 40 <port_deskew_signoff.rst>`_
     - SIGNOFF PASS
     - +167 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0 (deck clean)
     - 8,976 um2 die, 67.1%
   * - `port_deskew whole sign-off again, on the GDS the top uses <ingress_packer_signoff.rst>`_
     - SIGNOFF PASS (28 checks)
     - +167 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0 (deck clean)
     - 8,976 um2 die, 67.1%
   * - `ingress_packer, first whole sign-off <ingress_packer_signoff.rst>`_
     - sign-off (FAIL: 22 stale pending rows, electrical, ir)
     - +8.6 (sign-off)
     - 0
     - +21.3 (sign-off)
     - 0
     - 0 (deck clean)
     - 475.5 x 158.5 um
   * - `ingress_packer, second whole sign-off <ingress_packer_signoff.rst>`_
     - SIGNOFF OPEN (ir 12.6%, port buffers)
     - +6.5 (sign-off)
     - 0
     - +18.0 (sign-off)
     - 0
     - 0 (deck clean)
     - same
   * - `ingress_packer, lane input buffer band (trial) <ingress_packer_signoff.rst>`_
     - global route (stopped)
     - -86
     - not read
     - not read
     - none short of tracks
     - not run
     - partitions 3.65 um higher
   * - `ingress_packer, grid trials <ingress_packer_signoff.rst>`_
     - GDS, drop check only
     - +7.6 to +21.0
     - 0
     - +17.8 to +26.8
     - 0
     - 0 to 78
     - same outline
   * - `ingress_packer, third whole sign-off <ingress_packer_signoff.rst>`_
     - sign-off (FAIL: scan_mode slew; ir 6.35%, port buffers open)
     - +6.9 (sign-off)
     - 0
     - +10.7 (sign-off)
     - 0
     - 0 (deck clean)
     - same
   * - `ingress_packer, fourth whole sign-off <ingress_packer_signoff.rst>`_
     - SIGNOFF OPEN (27 passed; ir 6.35%, port buffers open)
     - +11.8 (sign-off)
     - 0
     - +19.4 (sign-off)
     - 0
     - 0 (deck clean)
     - same
   * - `port_deskew, closure whole sign-off <closure_floorplan.rst>`_
     - SIGNOFF PASS (28 checks), 9396c39
     - +138.1 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 0
     - 0 (deck clean)
     - 113.6 x 97.7 um, 53.6% routed
   * - `ingress_packer, grid designs of the closure <closure_power.rst>`_
     - placement, drop only
     - not read
     - not read
     - not read
     - 0
     - not run
     - 516.8 x 172.3 um
   * - `ingress_packer, closure whole sign-off <closure_timing.rst>`_
     - SIGNOFF OPEN, 28 checks pass, the static drop open (`tool:`), a2c7ba8
     - +85.5 ps (sign-off)
     - 0
     - +25.0 ps (sign-off)
     - 0
     - 0 (deck clean)
     - 516.8 x 172.3 um
   * - `release 1.0, make signoff from a clean checkout <release_1.0.rst>`_
     - partition SIGNOFF PASS, top SIGNOFF OPEN (the static drop, ``tool:``), ac69ae9
     - +138.1 / +85.5 (sign-off)
     - 0
     - +12.3 / +25.0 (sign-off)
     - 0
     - 0 (deck clean)
     - 113.6 x 97.7 / 516.8 x 172.3 um
   * - `ingress_packer, M5 straps at 2.7 um, make signoff of fed1837 <closure_power.rst>`_
     - top sign-off, stopped after its drop check (FAIL: 2.597% / 2.579%)
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - 516.8 x 172.3 um
   * - `release 1.1, make signoff from a clean checkout <release_1.1.rst>`_
     - partition SIGNOFF PASS, top SIGNOFF OPEN (the static drop, ``tool:``), 1674ba5
     - +138.1 / +36.7 (sign-off)
     - 0
     - +12.3 / +22.7 (sign-off)
     - 0
     - 0 (deck clean)
     - 113.6 x 97.7 / 516.8 x 172.3 um
   * - `drop at the sustained window, solver agreement and flat solve, on release 1.1's routed levels <closure_power.rst>`_
     - partition sign-off whole, top ``--only power,ir``, ``make ir-spec``, ``ir-liberty`` and ``ir-flat``
     - not read
     - not read
     - not read
     - 0
     - not run
     - 113.6 x 97.7 / 516.8 x 172.3 um
   * - `release 1.2, make signoff from a clean checkout <release_1.2.rst>`_
     - partition SIGNOFF PASS, top SIGNOFF OPEN (the static drop, ``tool:``), 1966e93
     - +138.1 / +36.7 (sign-off)
     - 0
     - +12.3 / +22.7 (sign-off)
     - 0
     - 0 (deck clean)
     - 113.6 x 97.7 / 516.8 x 172.3 um
   * - `ECO credit31 on release 1.1's routed top, each make step once <eco_credit31.rst>`_
     - ECO sign-off 28 checks pass; ir (Liberty power), levels and record failed
     - +38.7 (sign-off)
     - 0
     - +22.7 (sign-off)
     - 0
     - 0 (deck clean)
     - 516.8 x 172.3 um, 246 cells added, 136 removed
   * - `release 1.3, make signoff from a clean checkout, with the credit31 ECO <release_1.3.rst>`_
     - partition SIGNOFF PASS, ECO top SIGNOFF OPEN (29 pass, the static drop, ``tool:``), 20ee71f
     - +138.1 / +38.7 (sign-off)
     - 0
     - +12.3 / +22.7 (sign-off)
     - 0
     - 0 (deck clean)
     - 113.6 x 97.7 / 516.8 x 172.3 um, 246 cells added, 136 removed
   * - `port_deskew tree with the lane FIFO read gates, eight against five times drive <release_2.0.rst>`_
     - clock tree
     - not read
     - not read
     - not read
     - not read
     - not run
     - clk_core spread at SS 53.2 against 37.0 ps
   * - `ingress_packer routed, where the cluster enable's decode stands (three builds) <release_2.0.rst>`_
     - detailed route
     - +7.6 / +37.4 / +94.3
     - 0
     - +23.3 / +26.0 / +23.5
     - not read
     - 0 (router)
     - cluster gate enable +7.6 / +63.0 / +159.1 ps
   * - `release 2.0, make signoff from a clean checkout, macro clock gates <release_2.0.rst>`_
     - partition SIGNOFF PASS (and with --release), top SIGNOFF OPEN (28 pass, the static drop, ``tool:``), 901dcaf
     - +145.6 / +95.9 (sign-off)
     - 0
     - +13.0 / +23.4 (sign-off)
     - 0
     - 0 (deck clean)
     - 113.6 x 97.7 / 516.8 x 172.3 um; 34.14 / 232.55 mW
   * - `ingress_packer, slices' M5 straps 0.408 um with 0.192 um gaps, on release 2.0's build <closure_power.rst>`_
     - global route (stopped)
     - -723.8 placed, -286.4 global route
     - -82510 (global route)
     - not read
     - 4.4% of the die over capacity
     - not run
     - drop not run
   * - `ingress_packer, slices' M5 straps 0.504 um with 0.096 um gaps, on release 2.0's build <closure_power.rst>`_
     - detailed route; sign-off ``--only power,ir`` and ``--only timing,layout,decks``
     - -588.9 placed, -5.4 global route, +29.6 final, +45.4 (sign-off)
     - 0 (final)
     - +15.9 final, +15.0 (sign-off)
     - not read
     - 0 (router), 0 (deck)
     - drop 2.4927% VDD, 2.4934% VSS at Liberty power
   * - `release 2.1, make signoff from a clean checkout, wider slice straps <release_2.1.rst>`_
     - partition and top SIGNOFF PASS (and with --release), a14641a
     - +145.6 / +45.4 (sign-off)
     - 0
     - +13.0 / +15.0 (sign-off)
     - 0
     - 0 (deck clean)
     - 113.6 x 97.7 / 516.8 x 172.3 um; 34.14 / 233.52 mW
   * - `ingress_packer, ring outputs at the southwest corner, no fixed buffers <release_2.2.rst>`_
     - global route (stopped)
     - not read
     - not read
     - not read
     - 132 tracks on 117 edges, at the band's closed ends
     - not run
     - same outline
   * - `ingress_packer, ring output buffers at the tops of the columns <release_2.2.rst>`_
     - detailed route, working ``make signoff`` (top FAIL on a testbench run that followed the old closing window)
     - +49.6 final, +45.8 global route
     - 0
     - +31.3 final
     - 0 (3,859 tracks over the adjusted capacity, every edge with free tracks)
     - 0 (router)
     - ``trunk_free_tap`` 40.5 ps early against its plan (limit 30), skew 92.6 ps
   * - `release 2.2, make signoff from a clean checkout, status at gate close, reset mask, state pair, ring pins <release_2.2.rst>`_
     - partition and top SIGNOFF PASS (and with --release), d96c911
     - +155.5 / +38.0 (sign-off)
     - 0
     - +12.4 / +26.2 (sign-off)
     - 0
     - 0 (deck clean)
     - 113.6 x 98.3 / 516.8 x 172.3 um; 34.20 / 231.41 mW
   * - `release candidate, make signoff from a clean checkout at 8d29ee8 (stopped in the top's sign-off) <release_2.3.rst>`_
     - partition SIGNOFF PASS; top routed, crossings FAIL (no entry for ``core_reset`` into the partitions)
     - +161.3 / +17.7 (partition sign-off / top global route)
     - 0
     - +12.5 / +30.9
     - 0
     - 0 (router)
     - ``u_port1`` tap 45.2 ps early against its plan (limit 30), skew 100.5 ps (limit 100)
   * - `ingress_packer, pad while short, working build <release_2.3.rst>`_
     - detailed route
     - not read
     - 0
     - not read
     - 0
     - 0 (router)
     - root tap 30.9 ps late, ``u_port1`` 22.8 ps early, skew 78.7 ps
   * - `release 2.3, make signoff from a clean checkout at 3d41a27, LOCK_STATUS in core resets, tap trim <release_2.3.rst>`_
     - partition and top SIGNOFF PASS; flat-timing FAIL (4 shift endpoints), PASS at e932e1e
     - +161.3 / +99.8 (sign-off)
     - 0
     - +12.5 / +6.0 (sign-off)
     - 0
     - 0 (deck clean)
     - 113.6 x 98.3 / 516.8 x 172.3 um; 34.21 / 231.59 mW; taps within 19.9 ps, skew 69.1 ps
   * - `release 2.3, make signoff from a clean checkout at 5e50cca, then --release at both levels <release_2.3.rst>`_
     - all 13 steps PASS; partition and top SIGNOFF PASS, and with ``--release``
     - +161.3 / +99.8 (sign-off)
     - 0
     - +12.5 / +6.0 (sign-off)
     - 0
     - 0 (deck clean)
     - final DEF of each level byte for byte the 3d41a27 run's

``signoff.csv`` is written by the sign-off command's ``--record`` run and is
committed as it came.
