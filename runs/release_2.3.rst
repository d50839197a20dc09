Release 2.3
===========

Release 2.3 is commit ``5e50cca``. It was built and judged by one run of
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of that commit, with
an empty ``build/``, which took 170 minutes (10198 s, 6 threads, sign-off at
4). Every step of the run passed, and ``signoff run --release`` then passed at
both levels on its build. Every figure below comes from that run unless a line
says otherwise. The commits after ``5e50cca`` change documents and ``runs/``
only.

An earlier run from a clean clone, of ``3d41a27``, passed both sign-offs and
failed ``flat-timing`` on four shift-mode endpoints, the first stages of the
new ``core_reset`` synchronizers, which the flat check's list of endpoints
that the shift constraints leave untimed on purpose did not name. In shift the
top's constraints cut every path through the partitions' functional inputs,
``core_reset`` among them, so these D pins have no constrained path left, as
for the other ring node registers in that list. ``e932e1e`` adds them to the
list (``scripts/flat_summary.py``). The commits between ``3d41a27`` and
``5e50cca`` change that list, the tap trim's source of its branch names, a
comment of the trunk's tree stage, documents, the records and pictures in
``runs/``, and the credit31 ECO's files, which went back into the tree in
``eco/credit31/`` outside the build. The final DEF of each level is byte for
byte that run's.

Release 2.3 mends one fault of release 2.2 (design review R30). Since 2.2 the
acquiring and aligned bits of ``LOCK_STATUS`` reach the ring only in the
status snapshot, and ``status_push`` loads no snapshot while ``core_reset`` is
high. During a long core reset ``LOCK_STATUS`` therefore kept 0x1F, and after
a short one the gate of a disabled port closed at cycle r+7, before the first
new snapshot, so the copy kept the aligned state until the port was enabled
again. Each ring node now takes ``core_reset`` through a two-flop
synchronizer of its own and holds its copy of the pair at 00 while it is high,
and ``clock_root`` starts the restart window after a core reset at 100 cycles,
as for a closing (``d4049f0``). Letting the push handshake run through the
reset was not taken, because its request is cleared only by the reset, and
the loop through the two synchronizers would otherwise have no defined start
in four-state simulation.

The new synchronizer needed an entry in each level's crossing list. Named
without an end, ``core_reset`` counted as asynchronous at every flop it
reaches, and the partition's check failed on the deskew controller, so the
partition's entry ends at the synchronizer's first stage (``29c6c0e``). The
partition's timing view now times ``core_reset`` against ``ring_clk`` as well,
so the top lists that pin as a crossing checked at the partition's level
(``971e064``).

The reference model now has the specification's gearbox depth of 3 and credit
maximum of 31 (``fe9d1fe``).

The trunk
---------

The first run from a clean clone, at ``8d29ee8``, passed the partition
(SIGNOFF PASS, the same figures as below) and was stopped in the top's
sign-off, because the routed top missed two clock targets and its crossing
check had no entry for the new pin:

.. code-block:: text

   clock_targets: tap u_port1/clk_core: 296.8 ps, plan 342.0 ps, off by -45.2 ps
   FAIL clock_targets: clk_core skew across the block 100.5 ps, against at most 100
   FAIL clock_targets: tap u_port1/clk_core off plan by -45.2 ps, against at most 30

The tree stage pads each branch toward the latest sink arrival, and its loop
stopped once a branch was short by less than three quarters of its last pad's
step. ``u_port1``'s first pad added 41.8 ps, so the loop stopped 16.8 ps short
(tap -16 ps at the tree stage), and the detailed route took another 29 ps off
the tap. A pad now goes in while a branch is short at all, and the existing
rule takes it out again where it overshoots by more than the branch was short
(``ccc7ebd``). In the working build ``u_port1`` took a second pad and its tap
came to +2.7 ps at the tree stage, but after routing the root tap was 30.9 ps
late and ``u_port1`` 22.9 ps early. The ECO stage of the top now starts by
trimming each tap more than 20 ps off its plan, swapping its branch's pads one
at a time to the super low Vt flavour (late) or the regular Vt one (early).
The flavours share one footprint, so no wire changes (``3d41a27``). The run's
trim:

.. code-block:: text

   branch       plan_ps before_ps  after_ps  swapped
   port1          342.0     -22.9     -11.9  trunk_port1_pad29204 BUFx4_ASAP7_75t_R
   root           428.0     +30.9     +20.0  trunk_root_pad29213 BUFx4_ASAP7_75t_SL, trunk_root_pad29214 BUFx4_ASAP7_75t_SL

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - build
     - worst tap off plan
     - skew across the block
     - insertion
   * - ``8d29ee8``, release candidate
     - -45.2 ps (``u_port1``)
     - 100.5 ps
     - 550.7 ps
   * - pad while short (working build)
     - +30.9 ps (root)
     - 78.7 ps
     - 551.3 ps
   * - and the tap trim (this release)
     - +19.9 ps (root)
     - 69.1 ps
     - 551.3 ps

Steps
-----

.. code-block:: text

   eco-port_deskew            PASS    144 s
   final-port_deskew          PASS     25 s
   views-final-port_deskew    PASS     61 s
   signoff-port_deskew        PASS   2409 s
   eco-ingress_packer         PASS    432 s
   final-ingress_packer       PASS     49 s
   signoff-ingress_packer     PASS   4907 s
   ir-spec                    PASS    368 s
   ir-flat                    PASS   1591 s
   check-targets-final        PASS     11 s
   scan-shift                 PASS     10 s
   flat-timing                PASS    106 s
   handoff                    PASS     85 s

The first two steps build their level from the RTL (synthesis to the ECO
stage). The rows that the run wrote to ``runs/signoff.csv`` equal the
committed ones. The layout pictures made from this run's build (``make
picture-route-ingress_packer picture-route-port_deskew
picture-trunk-ingress_packer``) are byte for byte the ones in ``runs/``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS port_deskew: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ingress_packer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels pass, so ``signoff run signoff/NAME.toml -j 8 --release`` was
run on the same build, each into a folder of its own
(``build/release/NAME``): the partition in 1252 s, started while the run's
``ir-flat`` step went on, and the top in 2527 s after the run. With
``--release`` the ``record`` item compares the run's figures with
``runs/signoff.csv`` as the ``--record`` run wrote it:

.. code-block:: text

   PASS  record       18 of 18 items passed   (each level)
   SIGNOFF PASS port_deskew: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ingress_packer: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's static drop at the macros' Liberty power in the sustained window:

.. code-block:: text

   pass drop/VDD: 2.4606 % (at most 2.5), 17.2 mV at u_output_fifo.gen_slice[7].u_slice.u_ram (256.306, 155.112)
   pass drop/VSS: 2.4751 % (at most 2.5), 17.3 mV at u_output_fifo.gen_slice[4].u_slice.u_ram (220.288, 155.112)

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``port_deskew``
     - ``ingress_packer``
     - release 2.2 (partition / top)
   * - worst setup, both modes, SS/TT/FF
     - +161.3 ps (func SS)
     - +99.8 ps (func SS)
     - +155.5 / +38.0 ps
   * - worst hold, both modes, SS/TT/FF
     - +12.5 ps
     - +6.0 ps (FF, ``u_port2/pack_data[992]`` to slice 15)
     - +12.4 / +26.2 ps
   * - clock slew at TT
     - 41.1 ps
     - 39.4 ps
     - 37.6 / 30.6 ps
   * - power, sustained window
     - 34.21 mW (goal at most 35.0)
     - 231.59 mW (goal at most 236)
     - 34.20 / 231.41 mW
   * - macro power, sustained window
     - 18.63 mW (goal at most 18.8)
     - 210.35 mW
     - 18.63 / 210.32 mW
   * - static drop, worst rail, Liberty power
     - 0.216% (1.5 mV)
     - 2.475% (17.3 mV)
     - 0.191% / 2.479%
   * - synthesized cells
     - 20,822
     - 5,307
     - 20,821 / 5,308
   * - utilization (sign-off's figure)
     - 53.5%
     - 59.4%
     - 53.7% / 59.2%
   * - lines and branches covered
     - 100.0% and 97.5%
     - 100.0% and 98.1%
     - 100.0% and 97.5% / 100.0% and 98.1%
   * - mutants caught, all and control
     - 100.0% and 95%
     - 93.3% and 95%
     - 100.0% and 95% / 96.7% and 90%
   * - DRC (deck) and router violations
     - 0 and 0
     - 0 and 0
     - 0 / 0

The top's worst setup path moved from the reset mask (+38.0 ps in 2.2) to a
credit input, at +99.8 ps. The VSS drop has 0.025 points (0.17 mV) left.

The top's worst hold fell from +26.2 to +6.0 ps, on the write data from
``u_port2`` into slice 15, from the top's sign-off report at FF (``func``
mode):

.. code-block:: text

   u_port2/clk_core (port2 tap)                          212.5 ps
   u_port2/pack_data[992], the partition's view          +137.0 ps
   write mux and buffer to slice 15 wdata_in[32]          +37.3 ps   arrival 386.8 ps
   trunk_cluster_tap/Y (three BUFx4 pads in its branch)   232.0 ps
   cluster gate, write gate, three tree levels           +102.3 ps   slice 15 wclk 334.3 ps
   uncertainty +10.0, pessimism removed -13.5, macro hold +50.0 ps    required 380.8 ps

The routed taps are checked against the plan at SS, where the cluster tap
(337.4 ps) comes 15.6 ps before ``u_port2``'s (353.0 ps). At FF it comes 19.5
ps after it, so the slices' write clock gains 35 ps on the partitions' launch
between the two corners, and the path keeps 6.0 ps over the macro's hold time
of 50 ps. The top's hold repair aims at 15 ps on its estimate
(``HOLD_SLACK_MARGIN``); flat timing reads the same path at +4.6 ps. Release
2.2's record does not give its tap arrivals at FF, so how much of the fall
from +26.2 ps came from the trunk and how much from the new placement was not
measured.

Testbench
---------

Both cases stand at the end of existing runs, because the sign-off command
takes at most 12 runs and design.json holds 12. Each fails on release 2.2's
RTL (``d96c911``) and passes on this release's:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - release 2.2's RTL
     - release 2.3's RTL
   * - ``+test=core_reset``
     - ``port 3 LOCK_STATUS reads 0x1f in 9 of 9 reads during a core reset
       of 3000 ns with port 3 alone enabled, expected 0x0F from 10 ring
       cycles after cycle a+4`` (and 3 of 3 reads in the 1 us reset)
     - every port reads 0x0F in every read of both resets
   * - ``+test=skew_small``
     - ``port 1 LOCK_STATUS reads 0x1f with its gate closed, after a
       core_rst_n pulse of 1 cycles first sampled 20 cycles after its
       PORT_ENABLE bit was cleared, expected 0x0F``; stale in 17 of the 32
       closings 0 to 23 cycles after their write, and in 1 of 36 later
     - 0x0F after all 68 closings, and 3 us after the last ones

The ``out_valid`` check after each short pulse in ``core_reset`` now runs to
cycle r+102 instead of r+6. Each closing is read 10 ring cycles after
``PORT_STATUS`` shows the gates closed, and only the last pulse's closings
are read again 3 us later, because 17 pulses with a 3 us wait each would not
fit the bench's 40 us. The four ports' pushes run in step, so the four
``PORT_ENABLE`` bits are cleared in four writes on consecutive ring cycles,
and the 68 closings cover 17 push phases, not 68.

Mutants that survived the top's testbench in the run's sample:

* survivor 10: ``u_port1.u_fifo0.u_ram.ren_in`` stuck at 1 at the read gate's
  ``ENA``, a power enable that no testbench run can see (as before).
* survivor 24 (new in the sample): ``u_port1.u_status_push.alignment_seen``
  stuck at 0 where an idle cycle starts the pending counts. An alignment in
  the one cycle a push starts is then not sent, and ``LANE_MAP`` and ``SKEW``
  keep the previous alignment. No run places an alignment in that cycle, and
  no check was added for it in this release.
* survivor 93: ``u_port2.u_deskew.read_issued[3]`` stuck at 1 in the marker
  match, proved equivalent after reset by ``make check-invariants`` (as
  before).

The partition's one survivor is 109 (``u_deskew.settings_derive`` stuck at
1), which ``make check-invariants`` also proves equivalent after reset.

Other steps
-----------

.. code-block:: text

   pass drop/VDD: 1.800 % (at most 2.5), 12.60 mV at u_port1 (203.1120, 50.7570), 26 sources   (ir-spec)
   pass drop/VSS: 1.842 % (at most 2.5), 12.89 mV at u_port2 (328.1040, 50.3730), 26 sources
   pass drop/VDD: 1.304 % (at most 3.0), 9.13 mV at clkbuf_leaf_19_trunk_free_tap_net (264.7080, 166.5900)  (ir-flat)
   pass drop/VSS: 1.391 % (at most 3.0), 9.74 mV at clkbuf_leaf_3__06597_ (207.9000, 143.6400)
   PASS clock_targets: clk_core insertion 551.3 ps, against at most 600
   PASS clock_targets: clk_core skew across the block 69.1 ps, against at most 100
   PASS clock_targets: tap trunk_root_tap/Y off plan by +19.9 ps, against at most 30
   PASS gate_enables: build/ingress_packer/final/gate_enables.txt.tsv: 7 gates, worst setup 157.9 ps at SS, worst hold 210.6 ps at FF
   PASS gate_enables: build/port_deskew/final/gate_enables.txt.tsv: 4 gates, worst setup 252.6 ps at SS, worst hold 107.3 ps at FF
   SCAN PASS: 12 chains flushed with 852 shifts
   SCAN PASS: 51 chains flushed with 852 shifts
   func SS: setup 0.1051 ns, hold 0.0414 ns, lane input hold 0.0727 ns      (flat-timing)
   func FF: setup 0.2830 ns, hold 0.0046 ns, lane input hold 0.0427 ns
   shift SS: setup 0.8001 ns, hold 0.0414 ns, excepted by the mode's constraints 1096
   shift FF: setup 0.9033 ns, hold 0.0046 ns, excepted by the mode's constraints 1096
   FLAT PASS 4 sessions, every slack met
   PASS handoff ingress_packer: 15 files, 2300 pins north 1031 east 0 south 1072 west 197

The global-route stage's own clock report, which only informs, put the root
tap 105.9 ps late and the insertion at 618.7 ps on its estimate after that
stage's repairs. After the detailed route the root tap was 30.9 ps late,
before the trim.

``make bench-four-state`` at ``5e50cca``, outside the run: the testbench
passes 12 of 12 runs in four states. ``make check-xstate`` passes.

CI (``.ci/run`` on a clean clone with an empty ``HOME``) passed 15 of 15
steps at ``5e50cca`` and at ``11e8bd3``, the commit that first named this
run.
