Release 1.0
===========

Release 1.0 is commit ``ac69ae9``. It was built and judged by one run of
``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of that commit,
with an empty ``build/``, which took 92 minutes. Every figure below comes from
that run unless a line says otherwise. The routed DEF and netlist of both levels
came out byte-identical to those of the closure builds (``9396c39`` for the
partition, ``a2c7ba8`` for the top), so the closure records still describe
them.

Steps
-----

.. code-block:: text

   eco-port_deskew            PASS     84 s
   final-port_deskew          PASS     16 s
   views-final-port_deskew    PASS     38 s
   signoff-port_deskew        PASS   1741 s
   eco-ingress_packer         PASS    220 s
   final-ingress_packer       PASS     31 s
   signoff-ingress_packer     PASS   3206 s
   ir-spec                    PASS    140 s
   check-targets-final        PASS      4 s
   scan-shift                 PASS      5 s
   flat-timing                PASS     54 s
   handoff                    PASS     20 s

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
     - +85.5 ps (func SS)
   * - worst hold, both modes, SS/TT/FF
     - +12.3 ps (func FF)
     - +25.0 ps (func FF)
   * - clock slew at TT
     - 39.0 ps
     - 28.2 ps
   * - static drop, worst rail
     - 0.227% (1.6 mV)
     - 2.880% (20.2 mV)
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
     - 96.7% and 80%
     - 100.0% and 95%

The open item, from the top's report:

.. code-block:: text

   fail drop/VDD: 2.7594 % (at most 2.5), 19.3 mV at clkbuf_leaf_24__06576_ (323.838, 143.37)
   fail drop/VSS: 2.8799 % (at most 2.5), 20.2 mV at clkbuf_leaf_10__06576_ (235.494, 143.1)

With each slice at 2 mW and each lane FIFO at 3 mW, the specification's
figures, the project's own analysis of the same grid (``make ir-spec``)
reads:

.. code-block:: text

   power: 107.24 mW in 4 of port_deskew
   pass drop/VDD: 1.840 % (at most 2.5), 12.88 mV at clkbuf_leaf_24__06576_ (323.8380, 143.3700), 26 sources
   pass drop/VSS: 2.020 % (at most 2.5), 14.14 mV at clkbuf_leaf_10__06576_ (235.4940, 143.1000), 26 sources
   PASS: static drop within 2.5 % on every rail

The drop check was also run again alone on the signed-off top with the
sign-off command at version 1.6d (``--only ir``), and read the same 2.7594%
and 2.8799%. Its ``macro_mw`` setting still adds to each macro's Liberty
power instead of replacing it.

Core clock trunk
----------------

Routed arrivals at SS of every tap against the trunk plan
(``flow/ingress_packer/clock_taps.tsv``), and the insertion and skew of every
clock, from ``make check-clock-targets`` on the routed top
(``build/checks/clock_targets.log``):

.. code-block:: text

   clock_targets: clk_core top: 1248 sinks, 480.0 to 501.4 ps
   clock_targets: clk_core u_port0: 5784 sinks, 488.2 to 528.4 ps
   clock_targets: clk_core u_port1: 5784 sinks, 486.9 to 527.1 ps
   clock_targets: clk_core u_port2: 5784 sinks, 489.0 to 529.2 ps
   clock_targets: clk_core u_port3: 5784 sinks, 497.2 to 537.4 ps
   clock_targets: tap trunk_cluster_tap/Y: 340.1 ps, plan 330.0 ps, off by +10.1 ps
   clock_targets: tap trunk_free_tap/Y: 331.9 ps, plan 337.0 ps, off by -5.1 ps
   clock_targets: tap trunk_root_tap/Y: 426.8 ps, plan 428.0 ps, off by -1.2 ps
   clock_targets: tap u_port0/clk_core: 345.4 ps, plan 342.0 ps, off by +3.4 ps
   clock_targets: tap u_port1/clk_core: 344.1 ps, plan 342.0 ps, off by +2.1 ps
   clock_targets: tap u_port2/clk_core: 346.2 ps, plan 342.0 ps, off by +4.2 ps
   clock_targets: tap u_port3/clk_core: 354.4 ps, plan 342.0 ps, off by +12.4 ps
   PASS clock_targets: clk_core insertion 537.4 ps, against at most 600
   PASS clock_targets: clk_core skew across the block 57.4 ps, against at most 100
   PASS clock_targets: clk_core skew within u_port1 40.2 ps, against at most 80
   PASS clock_targets: lane clock insertion 167.7 ps, against at most 350
   PASS clock_targets: skew of rx_clk_3 38.9 ps, against at most 80
   PASS clock_targets: tap u_port3/clk_core off plan by +12.4 ps, against at most 30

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
     - 134.6 ps
     - +472.2 ps
     - +260.2 ps
   * - ``gen_port[1].u_port_gate``
     - 134.6 ps
     - +473.5 ps
     - +258.0 ps
   * - ``gen_port[2].u_port_gate``
     - 134.6 ps
     - +474.3 ps
     - +259.0 ps
   * - ``gen_port[3].u_port_gate``
     - 134.5 ps
     - +472.4 ps
     - +258.9 ps
   * - ``u_cluster_gate``
     - 340.4 ps
     - +96.3 ps
     - +238.9 ps

Flat timing
-----------

Both netlists with their sign-off parasitics, every partition linked in, one
mode and corner a session (``build/flat/summary.tsv``):

.. code-block:: text

   mode   corner  setup_ns  hold_ns  lane_input_hold_ns  violations
   func   SS      0.0885    0.0493   0.0771              0
   func   FF      0.2797    0.0123   0.0441              0
   shift  SS      0.8340    0.0493   -                   0
   shift  FF      0.9116    0.0123   -                   0
   FLAT PASS 4 sessions, every slack met

The three worst paths of each mode and corner stand in the closure record
(runs/closure_timing.rst), from the same layout.

DRC ran on sampled windows of the layout, as the command does at this size:

.. code-block:: text

   note: the deck ran on 36 of the die's 120 windows; --seed draws others      (port_deskew)
   note: the deck ran on 188 of the die's 936 windows; --seed draws others     (ingress_packer)

Mutants
-------

The partition's benches caught 96.7% of its mutants and 80% of those in
control logic, the top's 100% and 95%, over the limits of 85% and 70%. These
survived:

.. code-block:: text

   survivor 3 (all): rtl/port_deskew/deskew_control.sv:349: u_deskew.settings_seen inverted in 'settings_toggle_sync != settings_seen', in the logic of u_deskew.settings_derive
   survivor 97 (control): rtl/port_deskew/deskew_control.sv:259: u_deskew.state_locked stuck at 1 in 'state_locked & drift_seen', in the logic of u_deskew.drift_restart
   survivor 104 (control): rtl/port_deskew/lane_input.sv:104: u_lane3.settings_seen stuck at 0
   survivor 106 (control): rtl/port_deskew/deskew_control.sv:230: 'drift_one ? count_early1 : count_marker' inverted, in the logic of u_deskew.window_first
   survivor 109 (control): rtl/port_deskew/deskew_control.sv:356: u_deskew.settings_derive stuck at 1 as the condition of 'if (settings_derive) begin', in the logic of u_deskew.acquire_limit
   survivor 93 (control): rtl/port_deskew/deskew_control.sv:215: u_port2.u_deskew.read_issued[3] stuck at 1 in 'read_issued[l] & (read_data[l][63:2] == MARKER_MATCH)', in the logic of u_port2.u_deskew.marker_seen   (top)

Project checks
--------------

.. code-block:: text

   PASS gated_share: 95.00% of 24336 clk_core flops behind a gate, against at least 85%
   PASS vt_share: 5.74% of standard cells are SLVT, against at most 32%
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
