port_deskew: first pass from placement to sign-off
===================================================

The partition was taken from its placed database through the clock tree,
global and detailed routing, filler cells, GDS and the views of the routed
layout, and the whole sign-off command was run on the result. Two passes were
made. The first showed what the flow leaves open, and the second mended the
faults that belong to the layout steps. Both sign-off runs end in SIGNOFF
FAIL, and the partition is not signed off.

Commands
--------

The post-placement targets live in ``flow/port_deskew/post.mk``. Until the
Makefile includes it, they run as::

    make -f Makefile -f flow/port_deskew/post.mk THREADS=8 cts-port_deskew
    make -f Makefile -f flow/port_deskew/post.mk THREADS=8 route-port_deskew
    make -f Makefile -f flow/port_deskew/post.mk THREADS=8 final-port_deskew
    make -f Makefile -f flow/port_deskew/post.mk THREADS=8 views-final-port_deskew
    make -f Makefile -f flow/port_deskew/post.mk PD_SIGNOFF_OUT=build/signoff_first/port_deskew \
        signoff-port_deskew

``route-port_deskew`` runs ``grt-port_deskew`` first, which stops before the
detailed route if global routing overflows (the step fails then) or if setup
misses by more than 50 ps or hold by more than 20 ps. Each stage keeps its
database as ``build/port_deskew/{cts,grt,routed,final}.odb``, and the final
stage also writes ``final.def``, ``final.v``, ``final.gds`` and
``final.spef``. The views go to ``build/port_deskew/views_final/``.

Every stage after placement is quick on this block. The tree with both
repairs, global routing, detailed routing and the finish with extraction and
GDS each take under 20 s on eight threads. The sign-off run took 18 minutes
on four cores.

Results by stage
----------------

Setup is the worst slack over both corners (always the slow one here), hold
the worst over both (always the fast one). Stages before the finish use
estimated parasitics, the finish uses extracted ones, read once for each
corner. Area is that of the standard cells.

.. list-table::
   :header-rows: 1

   * - pass
     - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - cell area (um2)
   * - 1
     - clock tree, before repair
     - +154.2
     - 0
     - -60.0
     -
     -
     -
   * - 1
     - clock tree, repaired
     - +122.2
     - 0
     - +15.0
     -
     -
     -
   * - 1
     - global route
     - +168.0
     - 0
     - +15.1
     - 0
     -
     -
   * - 1
     - detailed route
     -
     -
     -
     -
     - 722
     - 5,726
   * - 1
     - detailed route, M5 kept off the macro pins
     -
     -
     -
     -
     - 0
     - 5,723
   * - 1
     - final, extracted
     - +174.1
     - 0
     - +12.9
     -
     - 0
     - 5,723
   * - 2
     - clock tree, repaired, shift hold repaired
     - +98.1
     - 0
     - +15.0
     -
     -
     -
   * - 2
     - global route
     - +119.5
     - 0
     - +15.0
     - 0
     -
     -
   * - 2
     - final, extracted
     - +133.9
     - 0
     - +14.0
     -
     - 0
     - 5,764

The partition has 20,671 synthesized cells and 26,927 placed cells after the
second pass (taps and filler left out). Of these, 2,677 are hold buffers:
about 2,050 from the tree's repair in function mode, 406 from the repair in
shift and 223 at global route. The worst hold ends ahead of the repair were
scan inputs fed straight from the previous flop's QN and the FIFO write data,
where the macros want 50 ps of hold. Sign-off reads utilization as 67.3% at the end, against 54% planned
after placement.

Clock trees
-----------

These are the final arrivals of the second pass, at every register and
macro clock pin, from the clock port. The lane pin registers are listed
apart because they hang on their own branch.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - SS arrival (ps)
     - SS spread (ps)
     - FF arrival (ps)
     - FF spread (ps)
   * - clk_core
     - 5,784
     - 146.5 to 176.3
     - 29.8
     - 84.1 to 106.4
     - 22.3
   * - ring_clk
     - 293
     - 103.2 to 108.7
     - 5.5
     - 58.2 to 64.0
     - 5.8
   * - rx_clk_0 tree / pin registers
     - 155 / 65
     - 142.6 to 156.7 / 118.3 to 121.1
     - 14.1 / 2.8
     - 84.7 to 92.7 / 68.8 to 71.8
     - 8.0 / 3.0
   * - rx_clk_1 tree / pin registers
     - 155 / 65
     - 148.0 to 165.9 / 121.4 to 123.1
     - 17.9 / 1.7
     - 87.3 to 99.7 / 70.3 to 72.1
     - 12.4 / 1.8
   * - rx_clk_2 tree / pin registers
     - 155 / 65
     - 145.6 to 164.3 / 120.7 to 123.2
     - 18.7 / 2.5
     - 86.2 to 98.6 / 70.1 to 72.7
     - 12.4 / 2.6
   * - rx_clk_3 tree / pin registers
     - 155 / 65
     - 155.5 to 173.2 / 132.9 to 134.6
     - 17.7 / 1.7
     - 91.3 to 102.7 / 77.4 to 79.2
     - 11.4 / 1.8

The ``clk_core`` tree reaches 176 ps against the 170 ps planned for the
partition's own tree, and its spread of 30 ps stays inside the 40 ps planned
and the 80 ps limit. The latest ``clk_core`` sink is a lane FIFO read clock
(``u_fifo1.u_ram/rclk``), which hangs on the nearest leaf of the register
tree, 13 um from its driver. The register sinks alone spread 26 ps. Each lane
tree stays below 175 ps against 350 ps, and even with the pin registers
counted a lane spreads at most 40 ps against 80 ps. The pin registers sit
about 25 ps ahead of their lane tree. The first pass had the same figures
less about 18 ps on the lanes, which the new clock pin buffers add.

Sign-off, first pass
--------------------

The verdict was ``SIGNOFF FAIL``. The checks ``drc`` (no marker beyond
those of stock blocks), ``lvs``, ``routing`` (no router violation),
``equiv``, ``rtl``, ``crossings``, ``placement``, ``macros``, ``grid``,
``antenna``, ``power``, ``corners``, ``parasitics``, ``sdc``,
``constrained`` and ``exceptions`` found nothing in the layout. They still
fail, because each has a row in ``signoff/pending`` that no longer covers a
fault::

    FAIL  drc          3 of 4 items passed, 1000 s
            fail pending/*: nothing fails under the pending row port_deskew:drc: remove the row

Setup passed with +177.9 ps at SS and function-mode hold with +12.8 ps at
FF. The faults that remained were these.

.. list-table::
   :header-rows: 1

   * - check
     - what sign-off printed
     - cause
   * - slack
     - ``hold/shift/FF: -0.013154 ns``, ring settings ``u_ring_node.lock_config[1]`` to
       ``u_lane3.lock_target[1]``, 3 endpoints; ``hold/shift/TT: -0.002174 ns``
     - the flow timed function mode only, where these paths are crossings
   * - electrical
     - ``port_buffers: 5 ports meet logic with no buffer or pad between: rx_clk_0,
       rx_clk_1, rx_clk_2, rx_clk_3, scan_clk``
     - these pins fed the lane clock muxes directly
   * - clocks
     - ``error run: [[timing.offset]] u_lane*.rx_valid_pin matches no register``
     - the register is ``u_lane0.rx_valid_pin$_DFF_P_`` in the layout; the entry's
       name needs a look, and until then the clock checks do not run
   * - ir
     - ``drop/VDD: 21.549 %``, ``drop/VSS: 28.248 %`` (at most 0.6)
     - see below
   * - bench, gatesim, coverage, mutants
     - ``test=core_reset``, ``test=ring_reset`` and ``test=lock_loss`` end in ``BENCH FAIL``
     - fails on the RTL as on both netlists, so not a layout fault
   * - record
     - no row in ``runs/signoff.csv``
     - a run with ``--record`` waits for a passing layout

Causes and fixes
----------------

The first detailed route did not converge. It stopped after five rounds with
722 markers, every one of them within 0.1 um of the pin edge of ``u_fifo2``
or ``u_fifo3``::

    Violations left: 350 Metal Spacing on M4, 156 Short on M4, 102 Lef58EolKeepOut on M4, ...
      35 at ( 60.48 38.93 ) - ( 60.58 40.25 ): more nets than tracks
      28 at ( 80.78 17.42 ) - ( 80.88 18.71 ): more nets than tracks

The macro pins are 24 nm squares in one column at a 144 nm pitch. On the two
macros whose pins face west, an M5 track runs right through that column, so
the router dropped a via on each pin and stacked the nets on that one track.
On the two that face east the column misses the M5 tracks and every pin
leaves on M4. Extraction then refused the layout (``RCX-0577 165 faults of
the layout``). We now put an M5 obstruction over each macro's pin column
before global routing (``route_setup.tcl``), and the detailed route ends
with no marker.

For the second pass, a buffer now stands at each lane clock pin and at
``scan_clk`` ahead of the muxes, and a session with the shift constraints
alone repairs hold after the tree (``cts_shift.tcl``). It found 356
endpoints under the 15 ps margin on estimated wires, the worst at -38.5 ps,
and added 406 buffers.

Sign-off, second pass
---------------------

The verdict is again ``SIGNOFF FAIL``, but the layout faults above are gone.
Slack now passes in both modes at every corner, and electrical passes.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - setup slack, func SS (ns)
     - +0.178
     - +0.140
   * - hold slack, func FF (ns)
     - +0.013
     - +0.013
   * - hold slack, shift FF (ns)
     - -0.013
     - +0.013
   * - hold slack, shift TT (ns)
     - -0.002
     - +0.019
   * - unbuffered switching ports
     - 5
     - 0
   * - drc markers beyond stock / router violations
     - 0 / 0
     - 0 / 0
   * - IR drop VDD / VSS (%)
     - 21.5 / 28.2
     - 21.6 / 28.3
   * - power (mW)
     - 46.5
     - 46.7

Apart from the pending rows, these faults remain.

- ``clocks``: the ``[[timing.offset]]`` error stays, so clock slew and port
  skew are still unchecked by sign-off.
- ``ir``: 151 mV on VDD at ``u_fifo2.u_ram`` and 198 mV on VSS at
  ``u_fifo0.u_ram``. The drop is not local to the macros. Half of the VDD
  pins lie below 0.604 V and even the best one sits 27 mV under 0.7 V. The
  power is 46.7 mW, of which 31.9 mW is the four macros: their Liberty power
  plus the 3 mW that the configuration adds to each. The grid's M5 and M6
  straps are 5.4 um apart and it is fed at three bumps a rail.
- ``bench``: ``test=lock_loss`` still fails on the RTL. In gate simulation
  ``test=model_cases`` also fails, on the synthesized netlist as on the
  routed one (``port 1 ERROR after acquiring at 100 words of skew with
  wander``), while it passes on the RTL.

Not checked
-----------

Clock slew and the skew of port registers were not judged, because the
``clocks`` check stops at the entry above. The views in
``build/port_deskew/views_final/`` were written one corner a session, from
the constraints without driving cells, and their clock-to-output grows from
fast to typical to slow as it should (``pack_valid`` rises 171, 230 and
336 ps after the clock at the smallest load), but no top has been timed with
them yet. The GDS carries each pin shape on the pin datatype with the same
shape in drawn metal under it, so no pin copy was needed, and lvs found
every port.

What comes next
---------------

1. Remove the rows of ``signoff/pending`` that no longer cover a fault.
2. Mend the name in the ``[[timing.offset]]`` entry so that the clock checks
   run, then read clock slew and port skew.
3. Rework the power grid and the macro power accounting for the 0.6% budget.
   Feed points on every M6 strap and a denser M5 and M6 mesh are the first
   things to try. The macro power should come to the 3 mW that the
   specification gives for each macro.
4. Find why ``model_cases`` fails on the netlists alone, which points at
   synthesis or at a register that starts unknown. ``lock_loss`` belongs to
   the bench and the RTL.
5. Move the M5 keep-off over the pin columns into the floorplan, where the
   west-facing macros could also be shifted by half an M5 pitch instead.
6. Once the rest passes, run sign-off with ``--record``.
