ingress_packer: floorplan iterations and placement
==================================================

Flow commit ``b3fd3e0``, partitions as hardened blocks with their placed
views (commit ``5a69abf``), read at SS with ideal clocks.

Cause and fix
-------------

The first floorplan put the slice cluster at mid-height in the bus strip. A
trial global route after placement overflowed by 3,989 tracks, nearly all
horizontal, in the band between the cluster and the partitions' north pins,
where the four 1024-bit write buses and the 1024-bit read data meet. Raising
the cluster to two rows under the north edge widened that band from 27 to
39 um, and spacing the top's M6 straps at 10.8 um instead of 5.4 um gave the
bus back a share of its M6 tracks.

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflowing tracks
   * - cluster at mid-height, provisional partition, 27 um band
     - 3,989
   * - cluster high, real partition, M6 straps at 5.4 um
     - 1,473
   * - cluster two rows under the north edge, M6 straps at 10.8 um
     - 85

The remaining 85 tracks lie on 85 horizontal edges, the worst just above
``u_port1``'s pins at (175.6, 94.6).

Result
------

The outline is 475.47 x 158.49 um (3:1), with a 20.23 um west column, three
channels of 11.376 um and a 69.3 um strip. Placed WNS at SS is +75.7 to
+77.3 ps and TNS 0. The top holds 19,902 standard cells, of which 13,707
are buffers on the four write buses and the read data.

.. list-table::
   :header-rows: 1

   * - path
     - arrival
     - slack
   * - ``u_port0`` ``pack_data`` to slice 4 ``wdata``
     - 781 ps
     - +139 ps
   * - ``u_port3`` ``pack_valid`` to the cluster gate
     - 516 ps
     - +397 ps (ideal clocks)
   * - slice to output register
     - 242 ps
     - +701 ps
   * - output register to ``out_*``
     - 252 ps
     - +268 ps

The write bus takes 576 ps in the top alone, against the plan's 350 ps
estimate, and still meets. The cluster enable is about 10 ps over its 415 ps
budget once the gate's early clock is counted, so the trunk plan must settle
it, and placement repair, which expects that offset, leaves four gate enables
short by up to 380 ps. The clock trees, routing and the trunk plan are not
built yet.
