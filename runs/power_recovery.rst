Power recovery by the macro clock gates (release 2.0)
=====================================================

Release 1.3's sign-off power report showed every macro clock pin toggling in
every cycle of the sustained workload: the kit's Liberty charges each edge
of ``wclk`` and ``rclk``, accessed or not. Release 2.0 clocks each macro pin
only in the cycles that use it: the slices' write and read clock pins have a
gate each below the cluster gate, and each lane FIFO's read clock pin has a
gate beside its macro (doc/spec.rst). This record compares the sign-off
command's power report of each instance (``power/instances.tsv``) before and
after, over the workload's sustained window (1103.5 to 8843.5 ns).

Runs
----

* After: the release 2.0 run (``make signoff SIGNOFF_FLAGS=--record`` in a
  clean clone of the release commit, runs/release_2.0.rst), sign-off of each
  level.
* Before: release 1.3 (commit ``20ee71f``) rebuilt on this machine from its
  own commit, with only the sign-off power check run on the partition and on
  release 1.3's top (``signoff/ingress_packer_eco_credit31.toml`` at that
  commit). The partition's run gives 36.112 mW, release 1.3's recorded
  figure to the printed digit. The top's power-only run had no passing
  partition run beside it, so it counted the four partitions at 0 W: its
  slice and gate rows are used here, and the top's level figure before is
  release 1.3's recorded 255.806 mW (``runs/signoff.csv`` at ``20ee71f``).

The rows used are kept in ``runs/power_recovery/`` (the release 1.3 rows
``*_before*``, the release 2.0 rows ``*_after*``), and the tables below are
made from them by ``make power-recovery`` (``scripts/power_recovery.py``).

Level figures
-------------

.. list-table:: Power in the sustained window (mW)
   :header-rows: 1

   * - level
     - release 1.3
     - release 2.0
     - drop
     - goal (``signoff/*.toml``)
   * - ``port_deskew`` ``power_mw``
     - 36.112
     - 34.135
     - 1.977 (5.5%)
     - at most 35.0, met
   * - ``port_deskew`` ``macro_power_mw``
     - 20.469
     - 18.637
     - 1.832
     - at most 18.8, met
   * - ``ingress_packer`` ``power_mw``
     - 255.806
     - 232.552
     - 23.254 (9.1%)
     - at most 236, met

The plan expected about 22 mW (21.95 of 255.81 mW, 8.6%, design review
R23): 14.6 mW at the slices and 7.3 mW at the lane FIFOs. The runs give
14.75 mW at the slices (16 times 0.92 mW) and 7.33 mW at the lane FIFOs (4
partitions times 1.83 mW). The partitions' other cells take 0.145 mW less
each (clock power 0.193 mW lower, sequential and combinational power 0.048
mW higher), and the top's own cells about 0.6 mW less (combinational power
18.77 to 18.18 mW): 23.25 mW in all, 9.1% of the top.

The gates' own power is small beside the saving (design review R24): 0.057
mW for the four read gates of a partition and 0.014 mW for the two slice
gates. The signal pins' share of a macro's power is its switching power:
0.008 to 0.010 mW a slice before and after, 0.042 to 0.081 mW a lane FIFO
after (0.047 to 0.078 mW before).

Each macro and gate
-------------------

.. include:: power_recovery/tables.rst

Effect on the top's drop
------------------------

The slices draw 16.7% less, and at the macros' Liberty power the top's
static drop falls from 2.944% to 2.509% on VDD (17.6 mV at ``gen_slice[7]``)
and from 2.917% to 2.490% on VSS (17.4 mV at ``gen_slice[4]``), against the
2.5% share: VSS now passes and VDD misses by 0.009 points
(runs/release_2.0.rst). The item stays open in ``tb/pending`` with a reason
that starts with ``tool:``, since the command counts each macro at its
Liberty power.
