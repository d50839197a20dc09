Release 1.3
===========

Release 1.3 is commit ``20ee71f``. It was built and judged by one run of
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of that commit, with
an empty ``build/``, which took 261 minutes. Every figure below comes from
that run unless a line says otherwise.

Release 1.3 is release 1.2 (``1966e93``, runs/release_1.2.rst) with one
functional ECO on its routed top: each port's credit counter counts to 31 in
place of 15 (``eco/credit31``, runs/eco_credit31.rst). The run rebuilt
release 1.2's levels from the sources, with routed DEFs byte-identical to
release 1.2's, and then ran the ECO on the routed top and judged it with its
own sign-off configuration (``signoff/ingress_packer_eco_credit31.toml``).
The ECO's layout (DEF and netlist) is byte-identical to the first ECO runs'
on release 1.1's routed top. The partition is release 1.2's and serves
release 1.3 unchanged. The hand-off of release 1.3 is the partition's views
in ``build/handoff/port_deskew/`` and the ECO top's in
``build/handoff_eco_credit31/ingress_packer/``.

Steps
-----

.. code-block:: text

   eco-port_deskew            PASS    111 s
   final-port_deskew          PASS     21 s
   views-final-port_deskew    PASS     45 s
   signoff-port_deskew        PASS   2055 s
   eco-ingress_packer         PASS    268 s
   final-ingress_packer       PASS     37 s
   signoff-ingress_packer     PASS   4921 s
   ir-spec                    PASS    307 s
   ir-flat                    PASS   1230 s
   check-targets-final        PASS     10 s
   scan-shift                 PASS     10 s
   flat-timing                PASS    152 s
   handoff                    PASS    126 s
   eco-credit31-layout        PASS     78 s
   eco-credit31-equivalence   PASS      4 s
   eco-credit31-signoff       PASS   4641 s
   eco-credit31-ir-spec       PASS    275 s
   eco-credit31-ir-flat       PASS   1157 s
   eco-credit31-clock-targets PASS     14 s
   eco-credit31-scan          PASS      7 s
   eco-credit31-flat-timing   PASS    117 s
   eco-credit31-views         PASS     37 s
   eco-credit31-handoff       PASS     31 s

A sign-off step that ends in SIGNOFF OPEN counts as a pass (exit 0), because
the only failing item stands in ``signoff/pending``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS port_deskew: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ingress_packer (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN ingress_packer_eco_credit31 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - ``port_deskew``
     - ``ingress_packer`` (release 1.2 top)
     - ``ingress_packer_eco_credit31`` (release 1.3 top)
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 28 pass, ``ir`` open
     - SIGNOFF OPEN, 29 pass (``frozen`` and ``levels`` among them), ``ir`` open
   * - worst setup, both modes, SS/TT/FF
     - +138.1 ps (func SS)
     - +36.7 ps (func SS)
     - +38.7 ps (func SS)
   * - worst hold, both modes, SS/TT/FF
     - +12.3 ps (func FF)
     - +22.7 ps (func FF)
     - +22.7 ps (func FF)
   * - clock slew at TT
     - 39.0 ps
     - 35.0 ps
     - 35.0 ps
   * - power, sustained window
     - 36.11 mW
     - 255.75 mW
     - 255.81 mW
   * - static drop, worst rail
     - 0.233% (1.6 mV)
     - 2.943% (20.6 mV)
     - 2.944% (20.6 mV)
   * - synthesized cells
     - 20,616
     - 5,165
     - 5,200
   * - cells added / removed / moved / resized
     - -
     - -
     - 246 / 136 / 0 / 0
   * - lines and branches covered
     - 100.0% and 98.0%
     - 100.0% and 98.4%
     - 100.0% and 98.4%
   * - mutants caught, all and control
     - 100.0% and 95%
     - 100.0% and 95%
     - 100.0% and 95%

The open item, from the ECO top's report:

.. code-block:: text

   fail drop/VDD: 2.9436 % (at most 2.5), 20.6 mV at u_output_fifo.gen_slice[7].u_slice.u_ram (256.306, 155.112)
   fail drop/VSS: 2.9171 % (at most 2.5), 20.4 mV at u_output_fifo.gen_slice[4].u_slice.u_ram (220.288, 155.112)

At the specification's macro powers the ECO top's grid reads
(``make eco-credit31-ir-spec``):

.. code-block:: text

   power: 165.66 mW in all
   power: 32.00 mW in 16 of fakeregfile_64x64
   power: 110.57 mW in 4 of port_deskew
   pass drop/VDD: 1.810 % (at most 2.5), 12.67 mV at u_port1 (203.1120, 50.7570), 26 sources
   pass drop/VSS: 1.859 % (at most 2.5), 13.01 mV at u_port2 (328.1040, 50.3730), 26 sources
   PASS: static drop within 2.5 % on every rail

and the whole block solved flat (``make eco-credit31-ir-flat``):

.. code-block:: text

   power: 165.66 mW in all
   power: 32.00 mW in 16 of fakeregfile_64x64
   power: 48.00 mW in 16 of fakeregfile_128x64
   pass drop/VDD: 1.427 % (at most 3.0), 9.99 mV at hold39576 (317.9250, 159.5700), 26 sources
   pass drop/VSS: 1.545 % (at most 3.0), 10.81 mV at clkbuf_leaf_11__06576_ (240.6780, 143.1000), 26 sources
   PASS: static drop within 3.0 % on every rail

The release levels' own figures, drop lines, clock targets, gate enables,
flat timing, project checks and hand-off lines in this run are release 1.2's
to the last printed digit (runs/release_1.2.rst), as their layouts are.

Core clock trunk of the ECO top
-------------------------------

.. code-block:: text

   PASS clock_targets: clk_core insertion 538.4 ps, against at most 600
   PASS clock_targets: clk_core skew across the block 67.0 ps, against at most 100
   PASS clock_targets: clk_core skew within u_port0 40.2 ps, against at most 80
   PASS clock_targets: lane clock insertion 167.7 ps, against at most 350
   PASS clock_targets: skew of rx_clk_3 38.9 ps, against at most 80
   PASS clock_targets: tap u_port3/clk_core off plan by +13.4 ps, against at most 30
   PASS gate_enables: 5 gates, worst setup 67.2 ps at SS, worst hold 232.4 ps at FF

Flat timing of the ECO top
--------------------------

Both netlists with their sign-off parasitics, every partition linked in, one
mode and corner a session (``build/eco_credit31/flat/summary.tsv``):

.. code-block:: text

   mode    corner  setup_ns   hold_ns    lane_input_hold_ns  violations
   func    SS      0.0411     0.0493     0.0772     0
   func    FF      0.2772     0.0123     0.0441     0
   shift   SS      0.8306     0.0493     -          0
   shift   FF      0.9125     0.0123     -          0

Hand-off
--------

.. code-block:: text

   PASS handoff port_deskew: 12 files, 1418 pins north 1033 east 44 south 268 west 73; scanned for outside files: 2 constraint, 1 netlist, 3 Liberty
   PASS handoff ingress_packer: 15 files, 2300 pins north 1031 east 44 south 1072 west 153; scanned for outside files: 2 constraint, 1 netlist, 6 Liberty
   PASS handoff ingress_packer: 15 files, 2300 pins north 1031 east 44 south 1072 west 153; scanned for outside files: 2 constraint, 1 netlist, 6 Liberty

The lines are the partition's and the release 1.2 top's (``make handoff``,
into ``build/handoff/``) and the ECO top's (``make eco-credit31-handoff``,
into ``build/handoff_eco_credit31/``). Each handed-off SDC was written by the timer from the routed database and
read again without the sign-off command's procedures, with the same slack at
every endpoint as the project's constraints. The ECO top's abstract equals
the release top's to the byte (the hand-off step compares them), and its
pin order is the routed top's file.

Not run
-------

``signoff run --release`` was not run, because the top's drop item is open
at both tops. The latest edge of a setting's latency is not observed in
simulation (it needs a metastable first flop). The testbench in four states
on the patched RTL (``make eco-credit31-bench-four-state``, 12 of 12 runs
pass) and the four-state reset check on the patched RTL (``make check-xstate``
with ``XSTATE_RTL`` set to the patched copies, XSTATE PASS) were run outside
this run, at ``9a18e5f`` and ``8f72089`` on the same sources, as were the
gated share and SLVT share of the ECO netlist (94.99% and 5.87%, on this
run's build).
