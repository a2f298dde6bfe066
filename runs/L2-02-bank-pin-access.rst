L2-02 Pin access of the banks
=============================

The first detailed route of the new slice stopped before routing, with no access to any pin of
any bank: the columns had been placed from the core's north edge, 93.69 um, which is not on the
0.048 um M4 pitch, so the banks' M4 pins lay between tracks. The columns now start at the largest
multiple of the pitch that leaves room for two banks.

The next route ended with 607 markers, 564 of them on M4 and all but a handful within 0.1 um of
the pin edge of the middle pair's west half (x = 38.98 um). The router's wires to those pins ran
into the bank's own M4 supply rails, 0.024 um behind the pin edge. Moving every bank so that its
pins lay midway between M5 tracks made it worse for the unturned banks (57 markers), and left the
back-to-back pair 0.008 um apart, which broke the spacing of the two macros' obstructions. The
offsets that had routed clean in that first route were kept instead: an unturned bank 0.034 um
and a mirrored one 0.024 um past the M5 pitch, with the middle pair 0.078 um apart. The hub's
parking pairs follow the same rule.

.. list-table::
   :header-rows: 1

   * - Placement of the banks
     - Router markers
   * - north edge of the core, off the M4 pitch
     - route refused: no pin access
   * - on the M4 pitch, middle pair at x = 38.978
     - 607
   * - pins midway between M5 tracks, pair 0.008 um apart
     - 57
   * - 0.034 um (unturned) and 0.024 um (mirrored) past the M5 pitch
     - 0

Every later route of the slice and the hub ended with no marker. Only the router's checker was
run; the kit's DRC deck has not been run on these layouts.
