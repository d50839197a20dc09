Release 2.2
===========

Release 2.2 is commit ``d96c911``. It was built and judged by one run of
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of that commit, with
an empty ``build/``, which took 55 minutes (3312 s, 6 threads). Every figure
below comes from that run unless a line says otherwise. The commits after it
change documents, the layout pictures, ``runs/signoff.csv`` as the run wrote
it, the testbench's ``ring_reset`` run (``404412b``, see the mutants below,
and a rearrangement of that run's tasks with the same edges), and CI's top
pin check, which now reads the DEF with the floorplan check's reader. No
step of ``make signoff`` runs that check, and the run included neither.

Release 2.2 mends four faults of release 2.1 that directed cases showed after
it was signed off, and one that came up while the documents were checked
against the RTL (design review R25 to R29):

* Status counted just before a partition gate closes waited in
  ``status_push`` until the gate opened again. The push's request and
  acknowledge round trip crosses two synchronizers each way and needs several
  ``ring_clk`` cycles of the partition's gated clock, while the gate closed 4
  cycles after its condition fell. A window toward closed now holds the gate
  open with ``core_restart`` high for 100 cycles, ten ``ring_clk`` cycles
  (``clock_root``). Opening windows stay at 4 cycles.
* A ``core_rst_n`` pulse of one cycle let a read be granted in cycle a+3,
  because the requests were masked with ``core_reset_next`` alone, and
  ``out_data`` took a FIFO word in cycle a+5 while ``out_valid`` was 0. The
  requests are now masked with ``core_reset`` as well (``read_scheduler``).
* ``LOCK_STATUS`` bits 5 and 4 crossed through one synchronizer each, so on the
  step from ACQUIRE to LOCKED a read could return 11 or 00. The pair now
  travels in the status snapshot, and the partition's crossing entry for it is
  a qualified one whose reason holds for the pair.
* The ring outputs left on the east edge beside ``u_port3``'s own pins, about
  0.5 mm from the other ring pins. They now follow ``ring_in_*`` up the west
  edge from the southwest corner, and CI holds every top pin to its planned
  edge (``make check-ingress_packer``, ``flow/check_top_pins.py``).
* The controller loads its lane map and skew at every release, also at one
  whose lane numbers are not a permutation, and the snapshot copied them as
  they stood. ``status_push`` now keeps the lane map and skew taken in the
  cycle after each alignment event and sends that copy, so ``LANE_MAP`` and
  ``SKEW`` come from the last alignment whose lane numbers were a permutation.

The constraints did not change. The documents state the new windows, the
snapshot and the reset rule, and eleven points of the interface and the
specification were made exact, with the reference model's gearbox cleared
whole at every restart.

Steps
-----

.. code-block:: text

   eco-port_deskew            PASS     41 s
   final-port_deskew          PASS      8 s
   views-final-port_deskew    PASS     16 s
   signoff-port_deskew        PASS    886 s
   eco-ingress_packer         PASS    106 s
   final-ingress_packer       PASS     14 s
   signoff-ingress_packer     PASS   1600 s
   ir-spec                    PASS    118 s
   ir-flat                    PASS    454 s
   check-targets-final        PASS      3 s
   scan-shift                 PASS      3 s
   flat-timing                PASS     36 s
   handoff                    PASS     27 s

The first two steps build their level from the RTL (synthesis to the ECO
stage). The routed top's DEF is byte for byte the one the same commit's
layout gave in the working build before the run.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS port_deskew: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ingress_packer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels pass, so ``signoff run signoff/NAME.toml -j 8 --release`` was
run on the same build after the run, the top first and then the partition,
each into a folder of its own (``build/release/NAME``), in 902 s and 549 s.
With ``--release`` the ``record`` item compares the run's figures with
``runs/signoff.csv`` as the ``--record`` run wrote it (18 of 18 within their
bounds at each level):

.. code-block:: text

   SIGNOFF PASS ingress_packer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS port_deskew: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's static drop at the macros' Liberty power in the sustained window:

.. code-block:: text

   pass drop/VDD: 2.4677 % (at most 2.5), 17.3 mV at u_output_fifo.gen_slice[7].u_slice.u_ram (256.306, 155.112)
   pass drop/VSS: 2.479 % (at most 2.5), 17.4 mV at u_output_fifo.gen_slice[4].u_slice.u_ram (220.288, 155.112)

VSS passes by 0.021 points (0.15 mV), against 0.05 mV in release 2.1. The
margin is still small, and any change to the top's grid, its placement near
slices 4 and 7 or the slices' power must be checked again.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``port_deskew``
     - ``ingress_packer``
     - release 2.1 (partition / top)
   * - worst setup, both modes, SS/TT/FF
     - +155.5 ps (func SS)
     - +38.0 ps (func SS)
     - +145.6 / +45.4 ps
   * - worst hold, both modes, SS/TT/FF
     - +12.4 ps (shift FF)
     - +26.2 ps (func FF)
     - +13.0 / +15.0 ps
   * - clock slew at TT
     - 37.6 ps
     - 30.6 ps
     - 39.8 / 29.4 ps
   * - power, sustained window
     - 34.20 mW (goal at most 35.0)
     - 231.41 mW (goal at most 236)
     - 34.14 / 233.52 mW
   * - macro power, sustained window
     - 18.63 mW (goal at most 18.8)
     - 210.32 mW
     - 18.64 / 210.07 mW
   * - static drop, worst rail, Liberty power
     - 0.191% (1.3 mV)
     - 2.479% (17.4 mV)
     - 0.178% / 2.493%
   * - synthesized cells
     - 20,821
     - 5,308
     - 20,752 / 5,203
   * - utilization (sign-off's figure)
     - 53.7%
     - 59.2%
     - 53.7% / 59.1%
   * - lines and branches covered
     - 100.0% and 97.5%
     - 100.0% and 98.1%
     - 100.0% and 97.5% / 100.0% and 98.0%
   * - mutants caught, all and control
     - 100.0% and 95%
     - 96.7% and 90%
     - 100.0% and 95% / 96.7% and 95%
   * - DRC (deck) and router violations
     - 0 and 0
     - 0 and 0
     - 0 / 0

The top's worst setup path is new with the reset mask: ``core_reset`` from
the clock root in the west column to the ``ren_in`` pins of slices 15 and
14 (+38.0 ps at SS, the same in the flat run), then the slices' read address.
The scan stitch that set release 2.1's worst path is no longer among the
worst. The top's power is 2.1 mW below release 2.1's, in its own standard
cells. The partition gained the lane map and skew copy (40 flops) and the
state pair in the snapshot, and its setup margin grew by 9.9 ps.

Testbench
---------

The sign-off command takes at most 12 testbench runs, and design.json holds
12, so the new checks stand at the end of three existing runs whose set-up
fits them. Each fails on release 2.1's RTL (``13fc3ca``) and passes on this
release's, at both levels:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - release 2.1's RTL
     - release 2.2's RTL
   * - ``+test=core_reset``
     - ``out_data changed in cycle 3029 with out_valid low, cycle a+5 of a
       core_rst_n pulse of 1 cycles`` (all four one-cycle pulses, none of the
       twelve of 2 to 4 cycles)
     - 4 pulses of each length from 1 to 4 cycles, ``out_data`` held
   * - ``+test=lane_reset``
     - ``port 2 with lane 9 silent: RESTART_COUNT reads 6 11 ring cycles after
       LOCK_STATUS showed the unlock, expected 7``; a microsecond later it
       still reads 6
     - ``LOCK_STATUS shows the unlock in ring cycle 6, RESTART_COUNT the
       restart in cycle 13``
   * - ``+test=credit_stall``
     - ``port 1 closing 0: DROP_COUNT reads 15 after the gate opened for four
       ring cycles, 13 before``; 7 of 10 closings fail, by 1 to 3 drops
     - ``DROP_COUNT`` holds its final value from ring cycle 8 after the
       disabling write, in 10 closings

``+test=ring_gated`` read ``PORT_STATUS`` 200 ns after disabling the ports on
``scan_clk``; it now waits out the 100-cycle closing window (1 us on
``scan_clk``). The scoreboard now holds ``out_data`` in every cycle in which
``out_valid`` is 0, and the decoder model clears its copy of the credit
counters from cycle a+3 to r+2, which pulses shorter than 4 cycles need.

Not checked by a run: the exact window lengths (100 and 4 cycles), the
10-cycle bound for ``LOCK_STATUS`` bits 5 and 4 on their own, and the pair's
coherence, which RTL simulation cannot show and sign-off's ``crossings``
judges from the entry. The restart check counts from the first
``LOCK_STATUS`` read that shows the unlock, so it bounds the count at about
12 to 13 ring cycles from the event rather than 10, and the drop check
assumes the last drop comes within a ring cycle of the disabling write. The
lane map and skew copy (R28) has no run.

Mutants that survived the top's testbench (the command samples them; the
numbers are the run's):

* survivor 10: ``u_port1.u_fifo0.u_ram.ren_in`` stuck at 1 at the read gate's
  ``ENA``, a power enable that no testbench run can see (release 2.1's
  record).
* survivor 92: ``u_port2.u_ring_node.push_taken`` stuck at 1 in
  ``push_taken & taken_alignment``. ``LANE_MAP`` then reloads the value it
  already holds while the taken snapshot carries an alignment, which differs
  only when a ring reset falls in the few ring cycles between that push and
  the next one, and no run of the release's testbench placed one there. The
  ``ring_reset`` run now ends with twelve ring resets inside a core reset
  that starts 0 to 55 ns after one port's first word, which stops the pushes
  so that the ring keeps the alignment's snapshot (``404412b``, after the
  run). With the mutant applied by hand to a copy of the RTL it fails 9 of
  its 12 trials (``LANE_MAP reads 0x0000008d and SKEW 0x04010000, expected
  0``), and it passes on the design at both levels.
  CI's mutant check at ``404412b`` (sign-off's ``function`` checks, on a
  clean clone) no longer lists it: the top reads 96.7% and 95%, with
  survivors 10 and 93.
* survivor 93: ``u_port2.u_deskew.read_issued[3]`` stuck at 1 in the marker
  match, proved equivalent after reset by ``make check-invariants`` (release
  2.1's record).

The partition's one survivor is 109 (``u_deskew.settings_derive`` stuck at
1), which ``make check-invariants`` also proves equivalent after reset, as in
release 2.1.

Layout of the ring outputs
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - build (working build, same RTL)
     - outcome
   * - ``ring_out_*`` at the southwest corner, no fixed buffers
     - global route ends with 132 tracks of overflow on 117 edges, at the
       walls that close the band under the partitions (x 20 and 509 um,
       y 0 to 3 um): placement repair strung each ring bit's buffers down
       the east column and up from the west column's foot
   * - a fixed BUFx2 for each bit at the top of the east and of the west
       column
     - routes clean (setup +49.6 ps, hold +31.3 ps in the flow), but the 44
       wires run along the strip's lowest rows beside the trunk:
       ``trunk_free_tap`` lands 40.5 ps early against its plan (limit 30),
       ``u_port1``'s tap 22.9 ps early, skew across the block 92.6 ps
   * - the fixed buffers at each end of the strip, 12 um over the partitions
       (this release)
     - every tap within 23.2 ps of plan, skew across the block 55.7 ps, flow
       setup +30.0 ps and hold +26.4 ps, sign-off +38.0 / +26.2 ps

``make check-targets-final``:

.. code-block:: text

   clock_targets: tap trunk_cluster_tap/Y: 318.8 ps, plan 330.0 ps, off by -11.2 ps
   clock_targets: tap trunk_free_tap/Y: 351.0 ps, plan 337.0 ps, off by +14.0 ps
   clock_targets: tap trunk_root_tap/Y: 446.5 ps, plan 428.0 ps, off by +18.5 ps
   clock_targets: tap u_port0/clk_core: 346.3 ps, plan 342.0 ps, off by +4.3 ps
   clock_targets: tap u_port1/clk_core: 354.1 ps, plan 342.0 ps, off by +12.1 ps
   clock_targets: tap u_port2/clk_core: 344.2 ps, plan 342.0 ps, off by +2.2 ps
   clock_targets: tap u_port3/clk_core: 365.2 ps, plan 342.0 ps, off by +23.2 ps
   PASS clock_targets: clk_core insertion 548.5 ps, against at most 600
   PASS clock_targets: clk_core skew across the block 55.7 ps, against at most 100
   PASS clock_targets: clk_core skew within u_port0 34.7 ps, against at most 80
   PASS clock_targets: lane clock insertion 165.8 ps, against at most 350
   PASS clock_targets: skew of rx_clk_5 39.1 ps, against at most 80
   PASS gate_enables: build/ingress_packer/final/gate_enables.txt.tsv: 7 gates, worst setup 55.6 ps at SS, worst hold 184.0 ps at FF
   PASS gate_enables: build/port_deskew/final/gate_enables.txt.tsv: 4 gates, worst setup 262.2 ps at SS, worst hold 101.0 ps at FF

The tree stage's own clock report (informational) put ``u_port2``'s tap
30.9 ps off plan on estimated wires; routed it is 2.2 ps off. The cluster
gate's enable setup fell from +113.2 to +55.6 ps at SS and is the tightest
of the seven. Its decode did not change; which of its paths moved with the
new placement was not traced.

Other steps
-----------

.. code-block:: text

   pass drop/VDD: 1.802 % (at most 2.5), 12.61 mV at u_port1 (203.1120, 50.7570), 26 sources   (ir-spec)
   pass drop/VSS: 1.840 % (at most 2.5), 12.88 mV at u_port2 (328.1040, 50.3730), 26 sources
   pass drop/VDD: 1.395 % (at most 3.0), 9.76 mV at clkbuf_leaf_11__06596_ (318.6000, 143.3700)  (ir-flat)
   pass drop/VSS: 1.431 % (at most 3.0), 10.01 mV at clkbuf_leaf_3__06597_ (207.9000, 143.6400)
   SCAN PASS: 12 chains flushed with 852 shifts
   SCAN PASS: 51 chains flushed with 852 shifts
   func SS: setup 0.0380 ns, hold 0.0488 ns, lane input hold 0.0734 ns, unconstrained endpoints 0
   func FF: setup 0.2716 ns, hold 0.0130 ns, lane input hold 0.0424 ns, unconstrained endpoints 0
   shift SS: setup 0.7861 ns, hold 0.0488 ns, unconstrained endpoints 0, excepted by the mode's constraints 1092
   shift FF: setup 0.8954 ns, hold 0.0113 ns, unconstrained endpoints 0, excepted by the mode's constraints 1092
   PASS handoff ingress_packer: 15 files, 2300 pins north 1031 east 0 south 1072 west 197

``make bench-four-state`` on the release commit, outside the run: the
testbench passes 12 of 12 runs in four states.

CI (``.ci/run`` on a clean clone with an empty ``HOME``) passed 15 of 15
steps at ``d96c911``. Its first run, at ``87a44e8``, failed three: the
floorplan check and the scan trace took a ``CKINVDCx20`` that placement
repair had put on a scan flop's output as the end of the chain, and the new
top pin check counted the ``VDD`` and ``VSS`` pins. Both scripts were
mended (``e07e271``, ``d96c911``) and the release run was started again from
``d96c911``.
