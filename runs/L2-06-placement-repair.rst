L2-06 Setup repair at placement, and the state at the end of the round
======================================================================

With the flow aiming at the sign-off's tables, the slice's placement read -81.8 ps, against an
aim of -37 ps (5% of the period) for every level after placement. The placement stage repaired
only limits of slew, load and fanout. It now also repairs setup, with no margin, after the port
buffers go in. The slice placed at +29.9 ps and routed to the same final slack as before.

.. list-table:: Functional mode at SS, setup and hold WNS in ps
   :header-rows: 1

   * - Level
     - Placement before
     - Placement after
     - Final, the flow
     - Final, sign-off setup
     - Final, sign-off hold
   * - slice
     - -91.2
     - +25.6
     - +31.6
     - +31.8
     - +10.7
   * - hub
     - -26.0
     - +1.2
     - +25.5
     - +18.7
     - +6.4
   * - top
     - -5.8
     - -9.3
     - 0.0
     - +2.2
     - +6.9

The top's placement figure after the change is a scan port path (+32.0 ps without the scan
ports). The top's final figures come from partition views written on the sign-off extractor's
parasitics; on views from the router's own extraction the top had read +10.9 ps at the sign-off.
Its worst path is ``p3_hdr_ready`` into the hub, where the top's port buffer takes the 20 ps that
the hub's budget leaves to the top.

Every level routed with no marker from the router's checker. The global route still finds a few
gcell edges over the capacity that it holds back for the detailed route (slice 16, hub 3, top 17
after the repairs), each with free tracks; those of the slice and the hub are at bank and parking
macro pin edges, those of the top where the spine meets the slice pins.

The hub carries 32,667 hold buffers of its 122,363 cells (78% utilization at the end against 64%
at the start). Of its hold misses after the tree, in one run of this round, 9,407 were at data
pins, among them the paths from every input port, whose minimum input delay of 0 counts from the
mean clock arrival, and 3,632 at the scan inputs of chains stitched before the tree. This was not
changed in this round.

The top's sign-off figures time the partitions by their timing views, not flat. Only the ``slack``
check was run at each level.
