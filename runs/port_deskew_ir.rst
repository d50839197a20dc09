port_deskew: static IR drop
===========================

The partition's grid has M1 and M2 rails along the rows and a mesh of M5
(vertical) and M6 (horizontal) straps. Its 16 M6 straps per rail run the full
width and are its supply pins, and the top feeds every one of them from its
M7 straps. Of the 3% allowed per rail, the partition has 0.6%, which is
4.2 mV at 0.7 V. The second pass to sign-off measured 21.6% on VDD and
28.3% on VSS (`first pass <port_deskew_first_pass.rst>`_)::

    fail drop/VDD: 21.609 % (at most 0.6), 151 mV at u_fifo2.u_ram (64.66, 26.376)
    fail drop/VSS: 28.334 % (at most 0.6), 198 mV at u_fifo0.u_ram (18.004, 26.76)

Cause
-----

The drop was not local. The macros had the worst pins, but even the best
VDD pin was 27 mV down and the median sat at 0.604 V, so the resistance lay
between the feed and the whole grid. Sign-off fed each rail at the three
``[power] sources`` of ``signoff/port_deskew.toml``, one 0.29 um square on
an M6 strap under each bump of the 40 um grid. All 67 mA of a rail went
through those squares and then sideways along M6 straps 0.288 um wide (about
1.3 ohm per um) for up to 40 um. The M6 pieces beside the squares carried
17.8 mA on VDD and 27.5 mA on VSS. The bumps sit above the top's M8 and M9,
so that spreading belongs to the top's 2.4%, not to the partition.

With no sources, sign-off feeds the partition at its M6 pins, which is where
the top joins it. On the same layout that alone gave 0.91% on VDD and 0.62%
on VSS, with an average drop under 0.5 mV::

    fail drop/VDD: 0.91329 % (at most 0.6), 6.39 mV at clkbuf_3_0__f_clk_core (11.61, 40.23)
    fail drop/VSS: 0.616 % (at most 0.6), 4.31 mV at clkbuf_3_4__f_clk_core (58.05, 29.16)

The worst pins were clock buffers at row ends beside a macro. The rows stop
1.5 um short of each macro, and the macro grid's 1.5 um side halo cuts the
core's M5 straps at the same line. The strap next to ``u_fifo0`` (x = 12.37)
overlaps the rail end (x = 12.32) by 12 nm, which leaves no room for a via, so
that rail was tied only 5.3 um further west. ``clkbuf_3_0__f_clk_core`` sits
4.6 um along that end and pulls its current through the 18 nm M1 and M2 rails
(about 28 ohm per um together). Elsewhere the rails are tied well. M1 and M2
are joined along the whole row, and every crossing of an M2 rail and an M5
strap has a via stack (about 2,400 per rail at a 5.4 um pitch).

The macros' own pins reach the grid. Each one's 44 M4 bars per rail cross the
macro grid's M5 straps, the grid and macros checks find nothing cut off, and
the solver reports no unconnected instance. With three strap pairs over
each macro, their pins dropped 2.5 mV.

Fix
---

``flow/port_deskew/pdn.tcl`` now has the core's M5 straps at a 1.8 um pitch
instead of 5.4, so no rail end lies more than 1.8 um from a tied strap,
wherever the placer puts a buffer. The macro grid's M5 straps went from a
2.7 to a 1.2 um pitch, seven pairs over each macro instead of three, with the
outer pair 0.3 um inside the pin edge. M6 stays at 5.4 um, to keep its
tracks for the bus. The ``[power]`` section of ``signoff/port_deskew.toml``
lost its sources, with a comment on why.

We chose the pitches by solving the drop again on the routed layout of the
second pass with the grid rebuilt and sign-off's instance powers. That is our
own solve, not sign-off, but it gave sign-off's 6.39 and 4.31 mV exactly on
the old grid.

.. list-table::
   :header-rows: 1

   * - core M5 pitch (um)
     - core M6 pitch (um)
     - macro M5 pitch (um)
     - VDD worst (mV)
     - VSS worst (mV)
   * - 5.4
     - 5.4
     - 2.7
     - 6.39
     - 4.31
   * - 2.7
     - 5.4
     - 2.7
     - 3.13
     - 2.48
   * - 2.7
     - 2.7
     - 1.08
     - 3.08
     - 1.87
   * - 1.8
     - 5.4
     - 1.2
     - 1.85
     - 1.74
   * - 1.35
     - 2.7
     - 1.08
     - 1.38
     - 1.10

Results
-------

We rebuilt the layout with ``make final-port_deskew`` from commit
``9b7664f`` with this change applied, and measured it with
``signoff run signoff/port_deskew.toml --only power,ir,grid``, then
``--only routing,slack``, ``--only macros`` and ``--only drc``. Each check
now fails only on its row in ``signoff/pending``, which no longer covers a
fault.

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - M6 pins as feed, old grid
     - new grid
   * - VDD drop (% / mV)
     - 21.61 / 151
     - 0.913 / 6.39
     - 0.272 / 1.90
   * - VSS drop (% / mV)
     - 28.33 / 198
     - 0.616 / 4.31
     - 0.241 / 1.69
   * - worst pin
     - ``u_fifo2.u_ram``, ``u_fifo0.u_ram``
     - ``clkbuf_3_0__f_clk_core``, ``clkbuf_3_4__f_clk_core``
     - ``clkbuf_3_4__f_clk_core`` on both
   * - power, of it macros (mW)
     - 46.7, 31.9
     - 46.7, 31.9
     - 46.7, 31.9
   * - router violations, opens, shorts
     - 0, 0, 0
     - same layout
     - 0, 0, 0
   * - setup, func SS (ps)
     - +140
     - same layout
     - +187
   * - hold, func FF (ps)
     - +13.0
     - same layout
     - +11.3
   * - hold, shift FF (ps)
     - +12.6
     - same layout
     - +0.02

The denser straps cost the router some room. Global route saw 19% fewer M5
and 8% fewer M3 resources (the added via stacks), and used 29% of M5 and 40%
of M3. It overflowed on 3,340 tracks at first, against 2,989 before, cleared
it, and the detailed route ended with no violation. The deck found no marker
beyond the rules that stock blocks break too, but those markers rose from
14,595 to 27,141, mostly ``V4.M5.AUX.2`` (4,066 to 11,982) and
``V2.M3.AUX.2`` (1,670 to 5,050), on the V4 and V2 cuts that the added
stacks multiply.

Hold in scan shift at FF now passes by only 0.02 ps, on
``u_lane3.lane_lock`` into ``u_deskew.u_lock_sync.stage1[3]``, a crossing
that shift times on the one scan clock. The same commit with the old grid
had 11.1 ps as its worst (on another synchronizer input), and the second
pass's RTL with the new grid 5.8 ps on ``u_lane2.lane_lock``. The path is
one inverter, and its margin follows the capture leaf of the ``clk_core``
tree (``clkbuf_leaf_80_clk_core``, 46 sinks, 51 ps slew), which moves with
every placement. The flow repairs shift hold only after the tree, on
estimated wires, so a small change in the layout can take the whole margin.

Macro power
-----------

The requirement takes 3 mW for each ``fakeregfile_128x64`` in IR analysis.
Sign-off adds the locked ``macro_mw`` of 3.0 to the macro's own Liberty power,
which is 5.0 mW in this workload, so each macro counts 8 mW and the four
count 20 mW more than the specification. The setting is locked and stays as
it is. Our own solve with 3 mW a macro brings the macro pins from 1.5 to
0.56 mV and leaves the worst pin, a clock buffer, at 1.9 mV.

Not checked
-----------

Only power, ir, grid, macros, routing, slack and drc were run on the new
layout. LVS, the clock checks and the rest of sign-off were not. The deck
ran on 36 of the die's 99 windows. The drop is static, and the macro power
is an estimate.
