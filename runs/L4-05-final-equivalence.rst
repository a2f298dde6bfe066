L4-05 Equivalence of the final netlists
=======================================

The equivalence tool left the hub's and the top's final netlists undecided after their budgets
(runs/S1-signoff.rst and the clean-checkout CI run of bd4605b), with no difference found. Both
netlists carry copies of clock gates whose enables come from ports: the flow copies each I1 skid
gate of the hub and the top's time-of-day load gate to the leaves (80 copies in the hub, nine at
the top). The cause was the reset, not the size. With two clocks the tool ticked neither clock
during the reset, so the latch inside each copied gate powered up apart from its original, and
no relation between a copy and its original could be found. A 45-cell pair with one copied gate
showed it: proved with one clock, undecided with two, proved with two once both clocks tick
through the reset. The interface specification asks for at least four cycles of reset with both
clocks running, which is what the final-netlist jobs now assume; what happens during the reset
cycles themselves is not compared.

That alone proved the top, the slice and the broken-netlist test as before, and left the hub
undecided after 900 s. The hub is now proved in two steps: its final netlist with every copied
gate folded back into its original, against the RTL, and the real netlist against the folded one.
The second step lets the folded netlist start from any state after the reset cycles, and neither
proof shows that its own reset reaches that state; this gap is recorded in tools/README.rst.

.. list-table:: Final netlists against the RTL
   :header-rows: 1

   * - Level
     - Before (ad2f0db)
     - After, layouts of 5e6d866
   * - ``mts_slice``
     - proved
     - proved
   * - ``mts_hub``
     - undecided after 900 s
     - proved in two steps
   * - ``mts_top``
     - undecided after its budget
     - proved

``make equiv-final-broken`` still finds the changed gate. A broken gate planted in the hub's
netlist by hand left the second step undecided after its budget rather than different, so the
target fails on it but does not name the difference; the first step was not run on a broken
netlist. No 'tool:' row was needed.
