Release 2.0
===========

Release 2.0 is commit ``901dcaf``. It was built and judged by one run of
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of that commit, with
an empty ``build/``, which took 159 minutes (9526 s). Every figure below
comes from that run unless a line says otherwise. The commits after it
change only documents, the open-item text and the power record's script.

Release 2.0 clocks each macro pin only in the cycles that use it. The
slices' ``wclk`` and ``rclk`` pins have a write gate and a read gate below the
cluster gate, and each lane FIFO's ``rclk`` has a read gate beside its
macro; the RTL counts 31 credits itself, and the testbench is release 1.3's,
locked under ``tb/``. Both levels were built from that RTL through every
stage, with no ECO of the function on the routed top. The power saved is in
runs/power_recovery.rst.

Steps
-----

.. code-block:: text

   eco-port_deskew            PASS    137 s
   final-port_deskew          PASS     26 s
   views-final-port_deskew    PASS     55 s
   signoff-port_deskew        PASS   2487 s
   eco-ingress_packer         PASS    389 s
   final-ingress_packer       PASS     56 s
   signoff-ingress_packer     PASS   4527 s
   ir-spec                    PASS    289 s
   ir-flat                    PASS   1248 s
   check-targets-final        PASS     10 s
   scan-shift                 PASS     12 s
   flat-timing                PASS    171 s
   handoff                    PASS    119 s

The first two steps build their level from the RTL (synthesis to the ECO
stage). A sign-off step that ends in SIGNOFF OPEN counts as a pass (exit 0),
because the only failing item stands in ``tb/pending``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS port_deskew: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ingress_packer (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The partition passes, so ``signoff run signoff/port_deskew.toml --release``
was run on the same build after the run, into a folder of its own:

.. code-block:: text

   SIGNOFF PASS port_deskew: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top is open, so ``--release`` was not run on it. Its open item:

.. code-block:: text

   fail drop/VDD: 2.5091 % (at most 2.5), 17.6 mV at u_output_fifo.gen_slice[7].u_slice.u_ram (256.306, 155.112)
   pass drop/VSS: 2.4901 % (at most 2.5), 17.4 mV at u_output_fifo.gen_slice[4].u_slice.u_ram (220.288, 155.112)

At the run the pending row's reason still gave release 1.3's figures; the
next commit gives it this run's (``tb/pending``). The row's item and its
``tool:`` cause are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``port_deskew``
     - ``ingress_packer``
     - release 1.3 (partition / top)
   * - worst setup, both modes, SS/TT/FF
     - +145.6 ps (func SS)
     - +95.9 ps (func SS)
     - +138.1 / +38.7 ps
   * - worst hold, both modes, SS/TT/FF
     - +13.0 ps (func and shift FF)
     - +23.4 ps (func and shift FF)
     - +12.3 / +22.7 ps
   * - clock slew at TT
     - 39.8 ps
     - 35.7 ps
     - 39.0 / 35.0 ps
   * - power, sustained window
     - 34.14 mW (goal at most 35.0)
     - 232.55 mW (goal at most 236)
     - 36.11 / 255.81 mW
   * - macro power, sustained window
     - 18.64 mW (goal at most 18.8)
     - 210.06 mW (slices 73.52, partitions 4 x 34.14)
     - 20.47 mW / -
   * - static drop, worst rail, Liberty power
     - 0.178% (1.2 mV)
     - 2.509% (17.6 mV), open
     - 0.233% / 2.944%
   * - synthesized cells
     - 20,752
     - 5,203
     - 20,616 / 5,200
   * - utilization (sign-off's figure)
     - 53.7%
     - 59.0%
     - not in the release 1.3 record
   * - lines and branches covered
     - 100.0% and 97.5%
     - 100.0% and 98.0%
     - 100.0% and 98.0% / 98.4%
   * - mutants caught, all and control
     - 100.0% and 95%
     - 96.7% and 95%
     - 100.0% and 95% / 100.0% and 95%
   * - DRC (deck) and router violations
     - 0 and 0
     - 0 and 0
     - 0 / 0

Mutants that survived the top's testbench (the command samples them; the
numbers are the run's):

* survivor 10: ``u_port1.u_fifo0.u_ram.ren_in`` stuck at 1 at the ``ENA`` pin
  of ``u_port1.u_fifo0.u_read_gate.u_icg``. The read gate's enable is a power
  enable: held at 1 the FIFO's read clock runs in every cycle, as in release
  1.3, and every output stays the same. No testbench run can see it; only
  power shows it, and the partition's ``macro_power_mw`` goal (at most 18.8
  mW) fails if all four enables are held open (20.47 mW in release 1.3). It is
  listed here as a miss of the testbench.
* survivor 93 (control): ``u_port2.u_deskew.read_issued[3]`` stuck at 1 in
  ``read_issued[l] & (read_data[l][63:2] == MARKER_MATCH)``, in the logic of
  ``marker_seen``. The locked testbench does not catch it; it is listed as a
  miss and not mended in this release, whose testbench is not changed.

The partition's one survivor is survivor 109 (control), ``settings_derive``
stuck at 1 in the logic of ``acquire_limit``, as in release 1.3.

Drop at the specification's macro powers and flat
-------------------------------------------------

``make ir-spec``, the top with each macro at the specification's power:

.. code-block:: text

   power: 164.48 mW in all
   power: 32.00 mW in 16 of fakeregfile_64x64
   power: 110.00 mW in 4 of port_deskew
   pass drop/VDD: 1.800 % (at most 2.5), 12.60 mV at u_port1 (203.1120, 50.7570), 26 sources
   pass drop/VSS: 1.847 % (at most 2.5), 12.93 mV at u_port2 (328.1040, 50.3730), 26 sources
   PASS: static drop within 2.5 % on every rail

``make ir-flat``, the whole block solved flat with the partitions' grids in
place:

.. code-block:: text

   power: 32.00 mW in 16 of fakeregfile_64x64
   power: 48.00 mW in 16 of fakeregfile_128x64
   pass drop/VDD: 1.404 % (at most 3.0), 9.83 mV at rebuffer11398 (317.9250, 160.1100), 26 sources
   pass drop/VSS: 1.504 % (at most 3.0), 10.53 mV at rebuffer26789 (241.3800, 143.6400), 26 sources
   PASS: static drop within 3.0 % on every rail
   info drop/VDD: 2.482 %, 17.37 mV at u_output_fifo.gen_slice\[7\].u_slice.u_ram (256.3060, 155.1120), 26 sources
   info drop/VSS: 2.432 %, 17.02 mV at u_output_fifo.gen_slice\[4\].u_slice.u_ram (220.2880, 155.1120), 26 sources

The ``info`` lines are the flat solve at the macros' Liberty power, for
information and not judged.

Core clock trunk and gates
--------------------------

``make check-targets-final`` on the routed build:

.. code-block:: text

   clock_targets: tap trunk_cluster_tap/Y: 316.8 ps, plan 330.0 ps, off by -13.2 ps
   clock_targets: tap trunk_free_tap/Y: 345.7 ps, plan 337.0 ps, off by +8.7 ps
   clock_targets: tap trunk_root_tap/Y: 444.5 ps, plan 428.0 ps, off by +16.5 ps
   clock_targets: tap u_port0/clk_core: 344.0 ps, plan 342.0 ps, off by +2.0 ps
   clock_targets: tap u_port1/clk_core: 345.3 ps, plan 342.0 ps, off by +3.3 ps
   clock_targets: tap u_port2/clk_core: 343.5 ps, plan 342.0 ps, off by +1.5 ps
   clock_targets: tap u_port3/clk_core: 365.6 ps, plan 342.0 ps, off by +23.6 ps
   PASS clock_targets: clk_core insertion 554.7 ps, against at most 600
   PASS clock_targets: clk_core skew across the block 64.9 ps, against at most 100
   PASS clock_targets: clk_core skew within u_port0 38.6 ps, against at most 80
   PASS clock_targets: lane clock insertion 188.8 ps, against at most 350
   PASS clock_targets: skew of rx_clk_5 76.9 ps, against at most 80
   PASS clock_targets: tap u_port3/clk_core off plan by +23.6 ps, against at most 30
   PASS gate_enables: build/ingress_packer/final/gate_enables.txt.tsv: 7 gates, worst setup 159.1 ps at SS, worst hold 196.6 ps at FF
   PASS gate_enables: build/port_deskew/final/gate_enables.txt.tsv: 4 gates, worst setup 267.6 ps at SS, worst hold 102.7 ps at FF

Each gate's enable slack (``build/*/final/gate_enables.txt.tsv``):

.. code-block:: text

   gate                                          clock_ss_ps  setup_ss_ps  hold_ff_ps
   u_clock_root.gen_port[0].u_port_gate.u_icg       132.6        431.0       263.8
   u_clock_root.gen_port[1].u_port_gate.u_icg       132.4        441.2       264.7
   u_clock_root.gen_port[2].u_port_gate.u_icg       132.3        440.9       264.0
   u_clock_root.gen_port[3].u_port_gate.u_icg       132.6        441.8       264.9
   u_clock_root.u_cluster_gate.u_icg                317.2        159.1       249.1
   u_output_fifo.u_read_gate.u_icg                  341.6        394.7       219.3
   u_output_fifo.u_write_gate.u_icg                 341.8        273.7       196.6
   u_fifo0.u_read_gate.u_icg (each partition)       123.9        267.6       139.9
   u_fifo1.u_read_gate.u_icg                        123.2        282.9       121.6
   u_fifo2.u_read_gate.u_icg                        126.4        307.3       102.7
   u_fifo3.u_read_gate.u_icg                        127.2        302.6       108.8

The plan held from the placed tree (the run's ``cts`` stage): insertion
532.6 ps at the tree against 560 planned, 554.7 ps routed against 600; skew
within a level 38.6 ps against 45; the branches were balanced to within 8.3
ps of each other at the tree (``cts/taps.txt``: sink arrivals 492.0 to
500.3 ps), every tap within 22.5 ps of plan there (the cluster tap, earlier
by the slice gate in its leaf) and within 23.6 ps routed. The
lane FIFO read gates are SLVT at five times drive beside their macros, and
the partition's routed clk_core spread is 38.6 ps at SS. The cluster gate's
enable keeps +159.1 ps at SS (+67.2 ps in release 1.3): its decode's last
cell now stands beside the gate with the rest of the decode (see Development
runs).

Other project checks on the routed netlists:

.. code-block:: text

   PASS gated_share: 94.99% of 24340 clk_core flops behind a gate, against at least 85%
   PASS vt_share: 6.42% of standard cells are SLVT, against at most 32%
   PASS channel_width: partition utilization 53.69%, plan 54% (53 to 55)
   PASS channel_width: widest channel 11.376 um, against at most 12 um
   SCAN PASS: 12 chains flushed with 846 shifts
   SCAN PASS: 51 chains flushed with 846 shifts

Flat timing
-----------

Both netlists with their sign-off parasitics, every partition linked in, one
mode and corner a session (``build/flat/summary.tsv``):

.. code-block:: text

   mode    corner  setup_ns   hold_ns    lane_input_hold_ns  violations
   func    SS      0.0960     0.0417     0.0691     0
   func    FF      0.2781     0.0131     0.0408     0
   shift   SS      0.8001     0.0301     -          0
   shift   FF      0.9034     0.0067     -          0

Function mode counts no unconstrained endpoint. Release 1.3's run counted
18 there: the reset inputs ``core_rst_n``, ``ring_rst_n`` and
``rx_rst_n_0`` to ``rx_rst_n_15``, which had no input delay. Each now has an
input delay of 0 on the clock its synchronizer samples and keeps its max
delay bound of 1000 ps, so it is timed; the bounds do not bind (the worst
func setup, +96.0 ps at SS, is on a credit input and the slices, and every
reset path has more). In shift, 1092 D pins behind the partitions'
functional inputs have no constrained path, because the shift constraints
cut every path through those inputs; ``flat_summary.py`` names each one and
lets only those through (``excepted by the mode's constraints 1092``), and
the run counts no other unconstrained endpoint.

Hand-off
--------

.. code-block:: text

   PASS handoff port_deskew: 12 files, 1418 pins north 1033 east 44 south 268 west 73; scanned for outside files: 2 constraint, 1 netlist, 3 Liberty
   PASS handoff ingress_packer: 15 files, 2300 pins north 1031 east 44 south 1072 west 153; scanned for outside files: 2 constraint, 1 netlist, 6 Liberty

Development runs
----------------

These builds of this release's sources decided the flow changes and are
not the release run:

* Partition tree with the lane FIFO read gates (``make cts-port_deskew``,
  8 threads, working tree): with the gate at eight times drive
  (``ICGx8DC``, 5.9 fF clock pin) the four gates on the net above the
  deskew controller's leaves made those leaves the latest sinks, clk_core
  spread 53.2 ps at SS; at five times drive (2.2 fF) 37.0 ps. Five times
  drive was kept.
* Top, where the cluster enable's decode stands (``make
  final-ingress_packer``, three builds from the same placement): searched
  from all three gates, the read term's inverter moved to the cluster and
  the cell combining the terms stayed 90 um away, worst setup +7.6 ps (the
  cluster gate's enable); searched from the cluster gate alone, +37.4 ps
  worst and +63.0 ps at the enable; with the last logic cell in front of
  the enable's buffers moved as well, +94.3 ps worst and +159.1 ps at the
  enable. The last is the release's flow.

Not run
-------

``signoff run --release`` was not run on the top, whose drop item is open.
The testbench in four states (``make bench-four-state``, 12 of 12 runs
pass) and the four-state reset check (``make check-xstate``, XSTATE PASS)
ran on the release's RTL in the working tree, not in this run. The latest
edge of a setting's latency is not observed in simulation (it needs a
metastable first flop).
