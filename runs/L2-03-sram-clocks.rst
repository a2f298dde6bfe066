L2-03 Clocks of the SRAMs
=========================

The banks' ``rclk`` and ``wclk`` pins are taken off ``clk`` before the tree is built, so that the
tree builder does not give them a tree of their own. The first version hung both pins of each
bank straight on the nearest register leaf net. After routing, hold into the banks missed by
100.6 ps at FF: one ``BUFx4`` leaf drove six bank clock pins of 25 fF each, 151 fF in all, with a
slew of 449 ps, and the banks were clocked 233 ps after the flops that write them.

.. code-block:: text

      8  151.1  448.9  232.2  397.3 ^ clkbuf_leaf_12_clk/Y (BUFx4_ASAP7_75t_L)
               336.7    0.0  397.3 ^ u_banks.g_bank[7].u_ram.u_ram/wclk (fakeregfile_128x64)
                                     -100.6   slack (VIOLATED)

Each macro now gets a ``BUFx12`` beside its clock pins, driven from the net that feeds a register
leaf. The nearest leaf was at first taken at any depth, which put one bank on a branch straight
from the root, 140 ps before another; the leaf is now taken among those at the depth that most
register leaves have.

.. list-table::
   :header-rows: 1

   * - Slice, routed
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
   * - banks on register leaves
     - -3.6
     - -100.6
   * - a buffer per bank
     - +93.6
     - -11.5 (input ports)
   * - and a repair on the routed layout
     - +12.2
     - +10.2

The remaining hold misses of the second row were inputs of the key FIFOs against the mean clock
arrival. The hub's parking macros are clocked the same way. The spread of the macros' clock
arrival against the registers has not been reported on its own.
