Release 1.1
===========

Release 1.1 is commit ``1674ba5``. It was built and judged by one run of
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of that commit, with
an empty ``build/``, which took 118 minutes. Every figure below comes from
that run unless a line says otherwise. Against release 1.0 (``ac69ae9``,
runs/release_1.0.rst) it changes the top's M5 straps from a 5.4 um to a 2.7
um pitch (runs/closure_power.rst) and adds the testbench checks that catch
partition mutants 97 and 106. The partition's layout is unchanged. The
routed top is byte-identical to that of the run of ``fed1837``, whose
drop figures the closure record quotes.

Steps
-----

.. code-block:: text

   eco-port_deskew            PASS    123 s
   final-port_deskew          PASS     18 s
   views-final-port_deskew    PASS     35 s
   signoff-port_deskew        PASS   1810 s
   eco-ingress_packer         PASS    288 s
   final-ingress_packer       PASS     46 s
   signoff-ingress_packer     PASS   4292 s
   ir-spec                    PASS    271 s
   check-targets-final        PASS     11 s
   scan-shift                 PASS      9 s
   flat-timing                PASS    127 s
   handoff                    PASS     58 s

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
   * - static drop, worst rail
     - 0.227% (1.6 mV)
     - 2.597% (18.2 mV)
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
     - 96.7% and 90%
     - 100.0% and 95%

The top's setup slack fell from +85.5 ps in release 1.0 to +36.7 ps, which
this record put down to the denser M5 straps taking routing tracks in the
strip. A later reading of this run's worst paths (runs/closure_timing.rst,
which now lists the three worst paths of this layout) found that the worst
path uses 1.5 um of M5 in 466 um and runs straight, and that the slack was
already lost after the tree's repair, so the new placement and its repair,
not lost tracks, moved it.

The open item, from the top's report:

.. code-block:: text

   fail drop/VDD: 2.5971 % (at most 2.5), 18.2 mV at u_output_fifo.gen_slice[7].u_slice.u_ram (256.306, 155.112)
   fail drop/VSS: 2.579 % (at most 2.5), 18.1 mV at u_output_fifo.gen_slice[4].u_slice.u_ram (220.288, 155.112)

With each slice at 2 mW and each lane FIFO at 3 mW, the specification's
figures, the project's own analysis of the same grid (``make ir-spec``)
reads:

.. code-block:: text

   power: 107.24 mW in 4 of port_deskew
   pass drop/VDD: 1.687 % (at most 2.5), 11.81 mV at u_port0 (78.1200, 50.7570), 26 sources
   pass drop/VSS: 1.800 % (at most 2.5), 12.60 mV at u_port2 (328.1040, 50.3730), 26 sources
   PASS: static drop within 2.5 % on every rail

Core clock trunk
----------------

Routed arrivals at SS of every tap against the trunk plan
(``flow/ingress_packer/clock_taps.tsv``), and the insertion and skew of every
clock, from ``make check-clock-targets`` on the routed top
(``build/checks/clock_targets.log``):

.. code-block:: text

   clock_targets: clk_core top: 1248 sinks, 471.4 to 495.9 ps
   clock_targets: clk_core u_port0: 5784 sinks, 485.5 to 525.7 ps
   clock_targets: clk_core u_port1: 5784 sinks, 481.9 to 522.1 ps
   clock_targets: clk_core u_port2: 5784 sinks, 485.1 to 525.3 ps
   clock_targets: clk_core u_port3: 5784 sinks, 498.3 to 538.5 ps
   clock_targets: tap trunk_cluster_tap/Y: 333.1 ps, plan 330.0 ps, off by +3.1 ps
   clock_targets: tap trunk_free_tap/Y: 340.9 ps, plan 337.0 ps, off by +3.9 ps
   clock_targets: tap trunk_root_tap/Y: 438.0 ps, plan 428.0 ps, off by +10.0 ps
   clock_targets: tap u_port0/clk_core: 342.7 ps, plan 342.0 ps, off by +0.7 ps
   clock_targets: tap u_port1/clk_core: 339.1 ps, plan 342.0 ps, off by -2.9 ps
   clock_targets: tap u_port2/clk_core: 342.3 ps, plan 342.0 ps, off by +0.3 ps
   clock_targets: tap u_port3/clk_core: 355.5 ps, plan 342.0 ps, off by +13.5 ps
   PASS clock_targets: clk_core insertion 538.5 ps, against at most 600
   PASS clock_targets: clk_core skew across the block 67.1 ps, against at most 100
   PASS clock_targets: clk_core skew within u_port0 40.2 ps, against at most 80
   PASS clock_targets: lane clock insertion 167.7 ps, against at most 350
   PASS clock_targets: skew of rx_clk_3 38.9 ps, against at most 80
   PASS clock_targets: tap u_port3/clk_core off plan by +13.5 ps, against at most 30

Gate enables against the propagated clock at each gate, setup at SS and hold
at FF (``build/ingress_packer/final/gate_enables.txt``):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - gate
     - clock at SS
     - setup
     - hold
   * - ``gen_port[0].u_port_gate``
     - 130.3 ps
     - +450.8 ps
     - +250.4 ps
   * - ``gen_port[1].u_port_gate``
     - 130.3 ps
     - +467.2 ps
     - +250.9 ps
   * - ``gen_port[2].u_port_gate``
     - 130.3 ps
     - +468.4 ps
     - +250.5 ps
   * - ``gen_port[3].u_port_gate``
     - 130.3 ps
     - +467.5 ps
     - +251.7 ps
   * - ``u_cluster_gate``
     - 333.3 ps
     - +67.1 ps
     - +232.4 ps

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

DRC ran on sampled windows of the layout, as the command does at this size:

.. code-block:: text

   note: the deck ran on 36 of the die's 120 windows; --seed draws others      (port_deskew)
   note: the deck ran on 188 of the die's 936 windows; --seed draws others     (ingress_packer)

Mutants
-------

The partition's benches caught 96.7% of its mutants and 90% of those in
control logic, the top's 100% and 95%, over the limits of 85% and 70%. These
survived:

.. code-block:: text

   survivor 3 (all): rtl/port_deskew/deskew_control.sv:349: u_deskew.settings_seen inverted in 'settings_toggle_sync != settings_seen', in the logic of u_deskew.settings_derive
   survivor 104 (control): rtl/port_deskew/lane_input.sv:104: u_lane3.settings_seen stuck at 0
   survivor 109 (control): rtl/port_deskew/deskew_control.sv:356: u_deskew.settings_derive stuck at 1 as the condition of 'if (settings_derive) begin', in the logic of u_deskew.acquire_limit
   survivor 93 (control): rtl/port_deskew/deskew_control.sv:215: u_port2.u_deskew.read_issued[3] stuck at 1 in 'read_issued[l] & (read_data[l][63:2] == MARKER_MATCH)', in the logic of u_port2.u_deskew.marker_seen   (top)

Mutants 93 and 109 change no output. ``make check-invariants`` proves by
induction, from a reset in the first cycle with every input free, that a
counted read or an acquisition read on an unflagged lane implies a read on
every lane concerned (so forcing ``read_issued[3]`` changes nothing where
``marker_seen`` is used), and that outside a derivation the derived limits
already equal what the interval gives (so deriving every cycle writes the
values the registers hold). Mutants 3 and 104 only move, by one core cycle or
two or three ``rx_clk`` cycles, the moment at which a written setting takes
effect. The interface bounds that moment only from above (within 10
``ring_clk`` cycles), so no test drawn from the specification catches them,
and they stay listed.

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

   PASS handoff port_deskew: 12 files, 1418 pins north 1033 east 44 south 268 west 73
   PASS handoff ingress_packer: 15 files, 2300 pins north 1031 east 44 south 1072 west 153

Not run
-------

``signoff run --release`` was not run, because the top's drop item is open.
The layout pictures in ``runs/`` were drawn from this run's routed top.
