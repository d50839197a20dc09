Release 2.1
===========

Release 2.1 is commit ``a14641a``. It was built and judged by one run of
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of that commit, with
an empty ``build/``, which took 84 minutes (5013 s). Every figure below comes
from that run unless a line says otherwise. The commits after it change only
documents, the layout pictures and ``runs/signoff.csv`` as the run wrote it.

Release 2.1 is release 2.0 (``901dcaf``) with one change to the layout: the
top's grid gives each output FIFO slice M5 straps 0.504 um wide with 0.096 um
gaps, where release 2.0 had 0.312 um straps with 0.12 um gaps
(``flow/ingress_packer/pdn.tcl``, runs/closure_power.rst, section "Release
2.1: the slices' M5 straps"). The RTL, the testbench, the constraints and the
partition's flow are release 2.0's. Between the two commits the other files
that changed are documents, the power record's script and its make target
(``scripts/power_recovery.py`` and ``power-recovery`` in
``scripts/checks.mk``, which no sign-off step runs), a shared helper in
``scripts/flat_summary.py``, which the flat timing step uses, and
``tb/pending``, which is empty: the top's static drop now passes its share
and its row was removed.

Steps
-----

.. code-block:: text

   eco-port_deskew            PASS     70 s
   final-port_deskew          PASS     13 s
   views-final-port_deskew    PASS     29 s
   signoff-port_deskew        PASS   1288 s
   eco-ingress_packer         PASS    165 s
   final-ingress_packer       PASS     22 s
   signoff-ingress_packer     PASS   2409 s
   ir-spec                    PASS    174 s
   ir-flat                    PASS    710 s
   check-targets-final        PASS      6 s
   scan-shift                 PASS      5 s
   flat-timing                PASS     68 s
   handoff                    PASS     54 s

The first two steps build their level from the RTL (synthesis to the ECO
stage). The step times are shorter than release 2.0's (159 minutes) on a
host that replaced the earlier one; the thread count is the same (6).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS port_deskew: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ingress_packer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels pass, so ``signoff run signoff/NAME.toml -j 8 --release`` was
run on the same build after the run, the top first and then the partition,
each into a folder of its own (``build/release/NAME``), in 1465 s and 844 s.
With ``--release`` the ``record`` item compares the run's figures with
``runs/signoff.csv`` as the ``--record`` run wrote it (18 of 18 within their
bounds at the top):

.. code-block:: text

   SIGNOFF PASS ingress_packer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS port_deskew: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's static drop, open in release 2.0 at 2.509% on VDD, passes at the
macros' Liberty power in the sustained window:

.. code-block:: text

   pass drop/VDD: 2.4927 % (at most 2.5), 17.4 mV at u_output_fifo.gen_slice[7].u_slice.u_ram (256.306, 155.112)
   pass drop/VSS: 2.4934 % (at most 2.5), 17.5 mV at u_output_fifo.gen_slice[4].u_slice.u_ram (220.288, 155.112)

VSS passes by 0.0066 points (0.05 mV). The margin is small: a grid or
placement change near slices 4 and 7, or a rise in the slices' power, can
take it away, and the drop must be checked again on any change to the top.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``port_deskew``
     - ``ingress_packer``
     - release 2.0 (partition / top)
   * - worst setup, both modes, SS/TT/FF
     - +145.6 ps (func SS)
     - +45.4 ps (func SS)
     - +145.6 / +95.9 ps
   * - worst hold, both modes, SS/TT/FF
     - +13.0 ps (func and shift FF)
     - +15.0 ps (func FF)
     - +13.0 / +23.4 ps
   * - clock slew at TT
     - 39.8 ps
     - 29.4 ps
     - 39.8 / 35.7 ps
   * - power, sustained window
     - 34.14 mW (goal at most 35.0)
     - 233.52 mW (goal at most 236)
     - 34.14 / 232.55 mW
   * - macro power, sustained window
     - 18.64 mW (goal at most 18.8)
     - 210.07 mW (slices 73.52, partitions 4 x 34.14)
     - 18.64 / 210.06 mW
   * - static drop, worst rail, Liberty power
     - 0.178% (1.2 mV)
     - 2.493% (17.5 mV)
     - 0.178% / 2.509%
   * - synthesized cells
     - 20,752
     - 5,203
     - 20,752 / 5,203
   * - utilization (sign-off's figure)
     - 53.7%
     - 59.1%
     - 53.7% / 59.0%
   * - lines and branches covered
     - 100.0% and 97.5%
     - 100.0% and 98.0%
     - the same
   * - mutants caught, all and control
     - 100.0% and 95%
     - 96.7% and 95%
     - the same
   * - DRC (deck) and router violations
     - 0 and 0
     - 0 and 0
     - 0 / 0

The partition's figures are release 2.0's to the digit: its sources and flow
did not change. The top's worst setup path is a scan input:
``u_clock_root.u_lock_sync.stage2[10]`` to the ``SI`` pin of
``u_read_scheduler.out_data[870]`` (+45.4 ps at SS), then the ``wen_in``
pins of slices 14 and 15 from port 3's gearbox (+92.4 ps in the flat run).
In the flow the routed top stood at +82.9 ps before the ECO stage and +29.6
ps after it (``build/ingress_packer/eco/summary.txt``; release 2.0's final
stage read +94.3 ps). Before the stage that scan stitch, from the clock
root's lock synchronizer to the read scheduler's output register, had a slew
of 529 ps at the ``SI`` pin against 290 ps. The two flops stand at (16.3,
93.4) and (345.4, 155.8) um in ``final.def``, about 390 um apart, so the
scan order crosses two thirds of the die's width in one stitch. The stage
repaired it and 17 router violations; the stitch now carries nine ``BUFx2``
slew buffers after eight ``SL`` rebuffers, and it is the worst setup path in
the flow and at sign-off. A scan order that kept this stitch short might
give the margin back. runs/closure_power.rst gives the placement and
global-route figures of the strap change. The top's power is 0.97 mW above
release 2.0's, all in its own standard cells (the macros draw the same
210.07 mW); the goal of at most 236 mW holds.

Mutants that survived the top's testbench (the command samples them; the
numbers are the run's, and the same as release 2.0's):

* survivor 10: ``u_port1.u_fifo0.u_ram.ren_in`` stuck at 1 at the ``ENA`` pin
  of ``u_port1.u_fifo0.u_read_gate.u_icg``. The read gate's enable is a power
  enable: held at 1 the FIFO's read clock runs in every cycle and every output
  stays the same. No testbench run can see it; only power shows it, and the
  partition's ``macro_power_mw`` goal (at most 18.8 mW) fails if all four
  enables are held open (20.47 mW in release 1.3). It stays listed as a miss
  of the testbench.
* survivor 93 (control): ``u_port2.u_deskew.read_issued[3]`` stuck at 1 in
  ``read_issued[l] & (read_data[l][63:2] == MARKER_MATCH)``, in the logic of
  ``marker_seen``.

The partition's one survivor is survivor 109 (control), ``settings_derive``
stuck at 1 in the logic of ``acquire_limit``.

Neither 93 nor 109 changes an output after a core reset. ``make
check-invariants`` (commit ``4a407e8``, run by CI) proves by induction, from
a reset in the first cycle with every input free, that a counted read or an
acquisition read on an unflagged lane implies a read on every lane concerned
(so forcing ``read_issued[3]`` changes nothing where ``marker_seen`` is
used), and that outside a derivation the derived limits already equal what
the interval gives (so deriving every cycle writes the values the registers
hold). No testbench can therefore catch them, and no extra bench was added;
the configurations were not changed. They stay listed.

Drop at the specification's macro powers and flat
-------------------------------------------------

``make ir-spec``, the top with each macro at the specification's power:

.. code-block:: text

   power: 165.45 mW in all
   power: 32.00 mW in 16 of fakeregfile_64x64
   power: 110.00 mW in 4 of port_deskew
   pass drop/VDD: 1.800 % (at most 2.5), 12.60 mV at u_port1 (203.1120, 50.7570), 26 sources
   pass drop/VSS: 1.850 % (at most 2.5), 12.95 mV at u_port2 (328.1040, 50.3730), 26 sources
   PASS: static drop within 2.5 % on every rail

``make ir-flat``, the whole block solved flat with the partitions' grids in
place:

.. code-block:: text

   power: 32.00 mW in 16 of fakeregfile_64x64
   power: 48.00 mW in 16 of fakeregfile_128x64
   pass drop/VDD: 1.544 % (at most 3.0), 10.81 mV at hold41884 (317.9250, 160.1100), 26 sources
   pass drop/VSS: 1.523 % (at most 3.0), 10.66 mV at FILLER_585_4451 (241.4880, 159.3000), 26 sources
   PASS: static drop within 3.0 % on every rail
   info drop/VDD: 2.466 %, 17.26 mV at u_output_fifo.gen_slice\[7\].u_slice.u_ram (256.3060, 155.1120), 26 sources
   info drop/VSS: 2.435 %, 17.05 mV at u_output_fifo.gen_slice\[10\].u_slice.u_ram (303.0700, 155.1120), 26 sources

The ``info`` lines are the flat solve at the macros' Liberty power, for
information and not judged. The flat solve at the specification's powers
reads higher than release 2.0's (1.404% and 1.504%): its worst points are
cells in the strip under the slices, not the slices.

Core clock trunk and gates
--------------------------

``make check-targets-final`` on the routed build:

.. code-block:: text

   clock_targets: tap trunk_cluster_tap/Y: 317.5 ps, plan 330.0 ps, off by -12.5 ps
   clock_targets: tap trunk_free_tap/Y: 314.5 ps, plan 337.0 ps, off by -22.5 ps
   clock_targets: tap trunk_root_tap/Y: 446.7 ps, plan 428.0 ps, off by +18.7 ps
   clock_targets: tap u_port0/clk_core: 343.5 ps, plan 342.0 ps, off by +1.5 ps
   clock_targets: tap u_port1/clk_core: 345.8 ps, plan 342.0 ps, off by +3.8 ps
   clock_targets: tap u_port2/clk_core: 342.7 ps, plan 342.0 ps, off by +0.7 ps
   clock_targets: tap u_port3/clk_core: 352.9 ps, plan 342.0 ps, off by +10.9 ps
   PASS clock_targets: clk_core insertion 542.0 ps, against at most 600
   PASS clock_targets: clk_core skew across the block 63.5 ps, against at most 100
   PASS clock_targets: clk_core skew within top 44.7 ps, against at most 80
   PASS clock_targets: lane clock insertion 188.8 ps, against at most 350
   PASS clock_targets: skew of rx_clk_5 76.9 ps, against at most 80
   PASS clock_targets: tap trunk_free_tap/Y off plan by -22.5 ps, against at most 30
   PASS gate_enables: build/ingress_packer/final/gate_enables.txt.tsv: 7 gates, worst setup 113.2 ps at SS, worst hold 162.3 ps at FF
   PASS gate_enables: build/port_deskew/final/gate_enables.txt.tsv: 4 gates, worst setup 267.6 ps at SS, worst hold 102.7 ps at FF

Each gate's enable slack (``build/*/final/gate_enables.txt.tsv``):

.. code-block:: text

   gate                                          clock_ss_ps  setup_ss_ps  hold_ff_ps
   u_clock_root.gen_port[0].u_port_gate.u_icg       130.8        423.4       266.7
   u_clock_root.gen_port[1].u_port_gate.u_icg       130.9        439.4       269.2
   u_clock_root.gen_port[2].u_port_gate.u_icg       130.9        439.0       269.2
   u_clock_root.gen_port[3].u_port_gate.u_icg       130.9        439.7       269.2
   u_clock_root.u_cluster_gate.u_icg                317.9        113.2       227.9
   u_output_fifo.u_read_gate.u_icg                  342.5        372.7       217.7
   u_output_fifo.u_write_gate.u_icg                 342.5        264.5       162.3
   u_fifo0.u_read_gate.u_icg (each partition)       123.9        267.6       139.9
   u_fifo1.u_read_gate.u_icg                        123.2        282.9       121.6
   u_fifo2.u_read_gate.u_icg                        126.4        307.3       102.7
   u_fifo3.u_read_gate.u_icg                        127.2        302.6       108.8

At the placed tree (the run's ``cts`` stage) insertion was 532.1 ps against
560 planned, skew within a level 44.7 ps against 45, the branches' sink
arrivals 488.3 to 500.8 ps (``cts/taps.txt``) and every tap within 25.8 ps
of plan; routed, insertion is 542.0 ps against 600 and every tap within
22.5 ps of plan. The cluster gate's enable keeps +113.2 ps at SS (+159.1 ps
in release 2.0).

Other project checks on the routed netlists:

.. code-block:: text

   PASS gated_share: 94.99% of 24340 clk_core flops behind a gate, against at least 85%
   PASS vt_share: 7.67% of standard cells are SLVT, against at most 32%
   PASS channel_width: partition utilization 53.69%, plan 54% (53 to 55)
   PASS channel_width: widest channel 11.376 um, against at most 12 um
   SCAN PASS: 12 chains flushed with 846 shifts
   SCAN PASS: 51 chains flushed with 846 shifts

The slice read-address trunk's hold buffers
-------------------------------------------

The timing record (runs/closure_timing.rst) found hold buffers of the slice
read-address trunk on its setup path, delaying slices that need no hold.
They were read again on the routed top of the 0.504 um strap trial
(runs/closure_power.rst, whose final-stage figures, +29.56 ps setup and
+15.92 ps hold, this run repeats), with the flow's timer at SS and FF. Every
slice's ``raddr_in`` pin keeps at least +104.7 ps of setup at SS (the worst
is slice 15 ``raddr_in[2]``). Each bit's setup path still passes through at
least one shared hold buffer of 18 to 22 ps: slices 0 to 4 through two or
three (up to about 112 ps), with +63 to +101 ps of hold slack at FF, and
slices 12 to 15 through one, with +150 to +201 ps of hold slack at FF, so
they would keep their hold without it. The trunk does not limit the design,
so the buffers were left as the flow placed them. The scripts of that
reading were not kept in the project.

Flat timing
-----------

Both netlists with their sign-off parasitics, every partition linked in, one
mode and corner a session (``build/flat/summary.tsv``):

.. code-block:: text

   mode    corner  setup_ns   hold_ns    lane_input_hold_ns  violations
   func    SS      0.0456     0.0417     0.0691     0
   func    FF      0.2835     0.0131     0.0408     0
   shift   SS      0.7961     0.0417     -          0
   shift   FF      0.9019     0.0131     -          0

Function mode counts no unconstrained endpoint; shift counts none besides
the 1092 D pins behind the partitions' functional inputs that the shift
constraints cut (``excepted by the mode's constraints 1092``), as in release
2.0.

Hand-off
--------

.. code-block:: text

   PASS handoff port_deskew: 12 files, 1418 pins north 1033 east 44 south 268 west 73; scanned for outside files: 2 constraint, 1 netlist, 3 Liberty
   PASS handoff ingress_packer: 15 files, 2300 pins north 1031 east 44 south 1072 west 153; scanned for outside files: 2 constraint, 1 netlist, 6 Liberty

Other runs on the release's sources
-----------------------------------

Not in the ``make signoff`` run, on the same commit:

* CI (``.ci/run``) in a clean clone with an empty ``HOME``: 14 of 14 steps
  pass, ``check-xstate`` (XSTATE PASS) and ``check-invariants`` among them.
* The testbench in four states (``make bench-four-state``, working tree at
  ``a14641a``): 12 of 12 runs pass.

Not run
-------

The latest edge of a setting's latency is not observed in simulation (it
needs a metastable first flop). Why the 0.408 um strap build placed and
global-routed worse than both the 0.312 and the 0.504 um builds was not
traced (runs/closure_power.rst).
