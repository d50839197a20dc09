Release 1.2
===========

Release 1.2 is commit ``1966e93``. It was built and judged by one run of
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of that commit, with
an empty ``build/``, which took 159 minutes. Every figure below comes from
that run unless a line says otherwise. Against release 1.1 (``1674ba5``,
runs/release_1.1.rst) it changes the basis of the drop and the checks around
it, not the layout: both levels' routed DEFs are byte-identical to release
1.1's.

- Power and drop are taken over the workload's sustained traffic (1103.5 to
  8843.5 ns of 9243.5) at both levels, in place of the whole run.
- The project's drop solve feeds each bump as sign-off does, and reads every
  pin of the routed top within 0.007 mV of sign-off's.
- ``make ir-flat`` solves the whole block flat with the partitions' grids and
  cells in place, against 3% per rail at the specification's macro powers.
- The hand-off SDCs are written by the timer from each routed database and
  read without the sign-off command.
- The interface gives the earliest and latest edge at which a written setting
  takes effect, and ``+test=normal`` checks it, which catches partition
  mutants 3 and 104.

Steps
-----

.. code-block:: text

   eco-port_deskew            PASS    134 s
   final-port_deskew          PASS     26 s
   views-final-port_deskew    PASS     57 s
   signoff-port_deskew        PASS   2218 s
   eco-ingress_packer         PASS    336 s
   final-ingress_packer       PASS     50 s
   signoff-ingress_packer     PASS   4916 s
   ir-spec                    PASS    361 s
   ir-flat                    PASS   1209 s
   check-targets-final        PASS     10 s
   scan-shift                 PASS      7 s
   flat-timing                PASS    116 s
   handoff                    PASS     91 s

``signoff-ingress_packer`` ends in SIGNOFF OPEN, which the command counts as
a pass (exit 0), because the only failing item stands in ``signoff/pending``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS port_deskew: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ingress_packer (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``port_deskew``
     - ``ingress_packer``
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 28 pass, ``ir`` open
   * - worst setup, both modes, SS/TT/FF
     - +138.1 ps (func SS)
     - +36.7 ps (func SS)
   * - worst hold, both modes, SS/TT/FF
     - +12.3 ps (func FF)
     - +22.7 ps (func FF)
   * - clock slew at TT
     - 39.0 ps
     - 35.0 ps
   * - power, sustained window
     - 36.11 mW
     - 255.75 mW (partitions at 36.11 mW each)
   * - static drop, worst rail
     - 0.233% (1.6 mV)
     - 2.943% (20.6 mV)
   * - die
     - 113.616 x 97.740 um (11,105 um2)
     - 516.780 x 172.260 um (89,021 um2)
   * - synthesized cells
     - 20,616
     - 5,165
   * - lines and branches covered
     - 100.0% and 98.0%
     - 100.0% and 98.4%
   * - mutants caught, all and control
     - 100.0% and 95%
     - 100.0% and 95%

The open item, from the top's report:

.. code-block:: text

   fail drop/VDD: 2.9434 % (at most 2.5), 20.6 mV at u_output_fifo.gen_slice[7].u_slice.u_ram (256.306, 155.112)
   fail drop/VSS: 2.9169 % (at most 2.5), 20.4 mV at u_output_fifo.gen_slice[4].u_slice.u_ram (220.288, 155.112)

The sign-off command counts each slice at its Liberty power in the window
(5.5 mW) and each lane FIFO at 5.1 mW. With each slice at 2 mW and each lane
FIFO at 3 mW, the specification's figures, the top's grid reads
(``make ir-spec``):

.. code-block:: text

   power: 110.57 mW in 4 of port_deskew
   pass drop/VDD: 1.810 % (at most 2.5), 12.67 mV at u_port1 (203.1120, 50.7570), 26 sources
   pass drop/VSS: 1.859 % (at most 2.5), 13.01 mV at u_port2 (328.1040, 50.3730), 26 sources
   PASS: static drop within 2.5 % on every rail

and the whole block solved flat (``make ir-flat``):

.. code-block:: text

   power: 165.61 mW in all
   power: 32.00 mW in 16 of fakeregfile_64x64
   power: 48.00 mW in 16 of fakeregfile_128x64
   pass drop/VDD: 1.427 % (at most 3.0), 9.99 mV at hold39576 (317.9250, 159.5700), 26 sources
   pass drop/VSS: 1.545 % (at most 3.0), 10.81 mV at clkbuf_leaf_11__06576_ (240.6780, 143.1000), 26 sources
   PASS: static drop within 3.0 % on every rail

At the macros' Liberty power, which is solved beside it and not judged, the
flat solve reads 2.914% on VDD and 2.855% on VSS, worst at slices 7 and 4.

Core clock trunk
----------------

The routed arrivals and clock targets (``make check-clock-targets``) and the
gate enables (``build/ingress_packer/final/gate_enables.txt``) are those of
release 1.1 to the picosecond, since the routed top is the same:

.. code-block:: text

   PASS clock_targets: clk_core insertion 538.5 ps, against at most 600
   PASS clock_targets: clk_core skew across the block 67.1 ps, against at most 100
   PASS clock_targets: clk_core skew within u_port0 40.2 ps, against at most 80
   PASS clock_targets: lane clock insertion 167.7 ps, against at most 350
   PASS clock_targets: skew of rx_clk_3 38.9 ps, against at most 80
   PASS clock_targets: tap u_port3/clk_core off plan by +13.5 ps, against at most 30

The gate enables hold at least +450.8 ps setup at SS and +250.4 ps hold at FF
on G0 to G3, and +67.1 ps and +232.4 ps on the cluster gate (the table is in
runs/release_1.1.rst).

Flat timing
-----------

Both netlists with their sign-off parasitics, every partition linked in, one
mode and corner a session (``build/flat/summary.tsv``):

.. code-block:: text

   mode   corner  setup_ns  hold_ns  lane_input_hold_ns  violations
   func   SS      0.0390    0.0493   0.0772              0
   func   FF      0.2769    0.0123   0.0441              0
   shift  SS      0.8306    0.0493   -                   0
   shift  FF      0.9125    0.0123   -                   0

The three worst paths of each mode and corner at both levels and flat are in
runs/closure_timing.rst.

Mutants
-------

Both levels' benches caught 100% of their mutants and 95% of those in
control logic, over the limits of 85% and 70%. The checks of a setting's
latency in ``+test=normal`` catch partition mutants 3 and 104, which moved the
moment a setting takes effect by a cycle. These survived:

.. code-block:: text

   survivor 109 (control): rtl/port_deskew/deskew_control.sv:356: u_deskew.settings_derive stuck at 1 as the condition of 'if (settings_derive) begin', in the logic of u_deskew.acquire_limit
   survivor 93 (control): rtl/port_deskew/deskew_control.sv:215: u_port2.u_deskew.read_issued[3] stuck at 1 in 'read_issued[l] & (read_data[l][63:2] == MARKER_MATCH)', in the logic of u_port2.u_deskew.marker_seen   (top)

Neither changes an output. ``make check-invariants`` proves by induction that
a counted read or an acquisition read on an unflagged lane implies a read on
every lane concerned (so forcing ``read_issued[3]`` changes nothing where
``marker_seen`` is used), and that outside a derivation the derived limits
already equal what the interval gives (so deriving every cycle writes the
values the registers hold).

Project checks
--------------

.. code-block:: text

   PASS gated_share: 95.00% of 24336 clk_core flops behind a gate, against at least 85%
   PASS vt_share: 5.82% of standard cells are SLVT, against at most 32%
   PASS channel_width: widest channel 11.376 um, against at most 12 um
   PASS channel_width: partition utilization 53.57%, plan 54% (53 to 55)
   PASS power_sources: signoff/ingress_packer.toml holds the bumps of a 516.780 x 172.260 um die (26 VDD, 26 VSS)
   XSTATE PASS
   SCAN PASS: 12 chains flushed with 846 shifts
   SCAN PASS: 51 chains flushed with 846 shifts

Hand-off
--------

.. code-block:: text

   PASS handoff port_deskew: 12 files, 1418 pins north 1033 east 44 south 268 west 73; scanned for outside files: 2 constraint, 1 netlist, 3 Liberty
   PASS handoff ingress_packer: 15 files, 2300 pins north 1031 east 44 south 1072 west 153; scanned for outside files: 2 constraint, 1 netlist, 6 Liberty

Each handed-off SDC was written by the timer from the routed database and
read again without the sign-off command's procedures, with the same worst
slack at both corners, the same unconstrained endpoints and the same slack
at every endpoint as the project's constraints (the top's shift file, for
example, 16,039 lines alike).

Not run
-------

``signoff run --release`` was not run, because the top's drop item is open.
The latest edge of a setting's latency is not observed in simulation (it
needs a metastable first flop). The layout pictures in ``runs/`` are release
1.1's, whose routed layout this run reproduced byte for byte.
