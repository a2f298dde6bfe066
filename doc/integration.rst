Integration notes
=================

The stamper is delivered as ``mts_top``, a hard block of one outline with its own power grid on
M8 and M9, containing the hardened hub and four copies of the hardened slice. This page collects
what chip integration must provide and may assume. Port formats and register behaviour are in
the interface page, timing budgets in the constraints page.

Clocks
------

``clk`` runs at up to 1.35 GHz and ``ring_clk`` at up to 125 MHz, asynchronous to each other.
The ring clock must be at most a quarter of the core clock, because a configuration register is
captured by the core a few core cycles after its request rises and must not change before that.
Both clocks must run while either reset is asserted. In the ``shift`` mode both clocks run at
100 MHz.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous active-low inputs. Each level synchronizes them into
its own domains, so the chip's reset tree needs no balancing to the block. A reset must be held
for at least four cycles of its own clock.

After ``rst_n`` rises, the block initializes its banks and reloads its configuration, and
``pN_desc_ready`` rises between 130 and 200 core cycles later. The pipes must wait for it. A reset
of either domain alone can be applied in traffic, with the outcome that the interface page
states.

Register ring
-------------

The block is one segment of the chip's register ring, with six nodes in a row (top 0, hub 1,
slices 2 to 5), and answers only to those node numbers. Each node delays a word by one ring
cycle, so the block adds six ring cycles to the ring's length. A master must treat a word that
returns unchanged as refused and retry it, which is the normal case for a configuration write
sent within about 40 ns of the previous one to the same node.

Time of day
-----------

The chip's time-of-day master loads the block's counter with ``tod_load``. A load drains the
block, which costs the pipes up to a few microseconds of backpressure, so the master loads only
at start-up and after a step of the reference, and steers the rate with ``tod_incr`` otherwise.

Power
-----

The block's grid is fed from the chip grid through points on M9 on a 50 um grid, which stand
for the chip's connections. The static IR-drop limit of 3% of the supply per rail is shared as
2% for the top's own grid and 1% for each partition's. Each SRAM macro is taken at 1.5 mW.

Scan
----

The block has 74 scan chains, ``scan_in[73:0]`` on the west edge and ``scan_out[73:0]`` on the
east edge, each within one clock domain and at most 950 flops long. Chains 39, 46, 53, 60, 67
and 73 are on ``ring_clk``, all others on ``clk``. ``scan_en`` and ``test_mode`` are high in the
``shift`` mode. ``test_mode`` holds every synchronized reset inactive. The chains invert, because
the scan flops have only an inverted output.
