L2-04 The top's edges, port buffers and clock estimates
=======================================================

The first global route of the top failed with 2,173 tracks of overflow, all within 20 um of the
west and east edges. The hub and the slices had their ring and scan pins on their own west and
east edges, and beside them only a strip of about 1 um reaches the die edge; the hub's pins
alone put 88 nets into each strip. The partitions now carry those pins at the ends of the edge
that faces the spine (the hub's north edge, the slices' south edge), and the top's own ring and
scan ports stand on the side edges level with the spine.

The detailed route then found no access to any partition pin. The hub stood at x = 1.08 um and
the slices 105.57 um apart, neither a multiple of the M5 pitch, so the partitions' M5 pins lay off
the top's tracks. The top's core now starts 1.296 um in, a multiple of both the site and the
pitch, and every partition origin is rounded to the pitch.

With every port buffered, the buffers of the pipe ports had no rows nearer than the spine, 70 um
above the ports across the hub, and their wires went up and back on M7. In the functional mode:

.. code-block:: text

   p1_hdr_ready (input)                 u_hub/p1_hdr_ready (mts_hub)          -38.5
   p0_hdr_ready (input)                 u_hub/p0_hdr_ready (mts_hub)          -37.8

A strip of rows 5.4 um tall now runs under the hub. A 2.16 um strip was tried first and left the
power grid unable to join its rails, since no M6 strap fell inside it.

After routing, hold into the hub's pipe inputs missed by 23.7 ps at SS. The tree had been built on
estimated clock wires, which put the top's registers at 325 ps; extracted, they were at 185 ps,
while the short branch to the hub's clock pin barely moved, so the hub's registers ended up
clocked later than the top's. Estimates now follow the extraction rules at every stage.

.. list-table::
   :header-rows: 1

   * - Top, functional mode
     - Setup WNS SS (ps)
     - Hold WNS (ps)
     - Overflow at the first global route (tracks)
   * - ring and scan pins beside the partitions
     -
     -
     - 2,173, route failed
   * - pipe port buffers in the spine, after the tree
     - -38.5
     - +4.9
     -
   * - south strip, routed, tree on estimated wires
     - +19.8
     - -23.7 (SS)
     - 7
   * - estimates by the extraction rules, routed
     - +8.0
     - +5.7 (FF)
     - 14

The port buffers at the top stand between a top port and a hub pin 3 um apart, which costs about
15 ps of the 20 ps that the hub's budgets leave to the top. Whether the sign-off takes a
partition's own port buffer as the buffer of a top port was not tried.
