Release 1.3's credit31 ECO
==========================

This folder keeps the scripts and patches of the functional ECO that widened
each port's credit counter from 15 to 31 on release 1.2's routed top (record:
``runs/eco_credit31.rst``). The RTL has counted to 31 since release 2.0, so
the present layout needs no ECO. No make rule, sign-off configuration or CI
step reads this folder: ``make signoff`` and ``make ci`` at this commit run
without it.

The files run at commit ``20ee71f`` (release 1.3), where they stand at the
paths below and the Makefile includes the three make fragments:

.. list-table::
   :header-rows: 1

   * - file here
     - path at ``20ee71f``
   * - ``credit31.mk``
     - ``eco/credit31.mk`` (patched copies of the sources, bench runs)
   * - ``credit31_layout.mk``
     - ``eco/credit31_layout.mk`` (layout, equivalence and picture steps)
   * - ``credit31_signoff.mk``
     - ``eco/credit31_signoff.mk`` (sign-off, drop, clock, scan, flat timing
       and hand-off steps)
   * - ``rtl.patch``, ``tb.patch``
     - ``eco/credit31/rtl.patch``, ``eco/credit31/tb.patch``
   * - ``eco_credit31.tcl``
     - ``flow/ingress_packer/eco_credit31.tcl`` (the ECO on the routed
       database)
   * - ``eco_picture.tcl``
     - ``flow/ingress_packer/eco_picture.tcl``
   * - ``eco_cones.py``
     - ``scripts/eco_cones.py``
   * - ``ingress_packer_eco_credit31.json``
     - ``designs/ingress_packer_eco_credit31.json``
   * - ``ingress_packer_eco_credit31.toml``
     - ``signoff/ingress_packer_eco_credit31.toml``

Each file here is byte for byte its copy at ``20ee71f``. To run the ECO,
check out that commit and follow ``runs/eco_credit31.rst`` there.
