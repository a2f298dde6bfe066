Specification
=============

The mirror sequence and timestamp stamper (``mts_top``) takes mirror-copy descriptors from the
chip's four packet pipes, numbers each copy within its session and returns each descriptor with a
32-byte stamp header. It holds the state of 4,096 sessions in 32 two-port SRAM banks and parks the
descriptors in flight in 8 more. It is built in ASAP7 as three levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
   * - ``mts_hub``
     - One partition along the south edge. Ingress, arrival correction, parking, result queues,
       retirement and header formation for the four pipes, and ring node 1.
   * - ``mts_slice``
     - One abstract placed four times. Key FIFOs, merge, count terms, eight banks of sequence and
       gap counts for 1,024 sessions, the assign loop, and ring nodes 2 to 5.
   * - ``mts_top``
     - The time-of-day counter, the spine registers between the hub and the slices, and ring
       node 0.

The ports, registers and numbering rules are in the interface page. This page gives the
pipeline, clocking, floorplan and sizes.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 740.7 ps (1.35 GHz at SS, 0.63 V, 100 C)
     - every data path
   * - ``ring_clk``
     - 8.0 ns (125 MHz), asynchronous to ``clk``
     - ring nodes and configuration registers

In the ``func`` mode both clocks run at their periods with ``scan_en`` and ``test_mode`` at 0. In
the ``shift`` mode both run at 10 ns with ``scan_en`` and ``test_mode`` at 1, and only the chains
are timed. Setup uncertainty is 22 ps and hold uncertainty 8 ps on every clock in both modes.
Timing uses 5% OCV on cells and nets at SS and FF with their RC corners, and TT for power.

Each level synchronizes ``rst_n`` into ``clk`` and ``ring_rst_n`` into ``ring_clk`` through two plain
scan flops and resets synchronously afterwards, because no scan flop of the library has an
asynchronous reset. Datapath flops carry no reset.

The only crossings are the configuration and status transfers of the ring nodes, and the
synchronized level that tells a ring node that its core is active:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - configuration, ring to core
     - Four-phase request and acknowledge through two-flop synchronizers. The core captures the
       ring-domain registers on the rising request. Writes are refused while a transfer is open,
       so the registers hold still while the core captures them.
   * - status, core to ring
     - The same handshake in the other direction, repeated continuously from a core-domain
       shadow taken at each rising request. A reset of ``clk`` holds the shadow, and no request
       rises until 64 cycles after the reset ends.
   * - core active, core to ring
     - A flop in the core domain, two-flop synchronizer in the ring domain. Its rising edge starts
       a configuration reload.
   * - resets
     - Two-flop synchronizers in each domain.

Ingress (hub)
-------------

Cycle numbers count from the cycle in which a descriptor transfers at the port (cycle 0). Each
stage ends in a register. Each pipe has its own copy of the ingress and egress.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - port
     - ``pN_desc_valid`` and ``pN_desc_ready`` high. A leaf clock gate for each of the two skid
       entries, enabled by the two and the entry's write pointer, opens that entry.
   * - 1
     - I1
     - Skid buffer of two entries. Normally the descriptor leaves it the next cycle.
   * - 2
     - I2
     - Arrival correction and normalization (three adders in parallel). The slice is
       ``session[1:0]``. A credit for that slice is taken, and for a copy a result-queue entry of
       that slice and the next parking row are taken.
   * - 3
     - I3
     - Window check against T, key selection, ``S[5:0]``. The key goes to the spine from this
       register. The copy's descriptor is written to the pipe's two ``fakeregfile_64x64`` parking
       macros at its parking row, and ``{slice, S[5:0], ns, range_error}`` to the row's slot flops.

Parking rows are taken in acceptance order, so the parking ring's read pointer always points at
the oldest copy in flight. Each row keeps the slice that numbers the copy. Drop markers take a
credit but no parking row and no result-queue entry.

``pN_desc_ready`` is computed each cycle from the state after that cycle's changes: for every slice
at least three credits and three free result-queue entries, at least three free parking rows, the
banks initialized, the configuration loaded and no drain. Counting in I2 leaves up to three
descriptors accepted but not yet counted (one in I1, one in transfer, one in the cycle after
``ready`` falls), which the reserve of three covers.

Spine (top)
-----------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 4
     - K1
     - Key registers at the hub end, one per pipe.
   * - 5
     - K2
     - Key registers at each slice's end. Every slice sees every key.

Results, credits and the slices' ``init_done`` return through K2 (slice end) and K1 (hub end) as
well.

The time-of-day ports are registered at the pins, behind a clock gate enabled by ``tod_load``. The
counter runs one cycle behind those registers and keeps, from each load, the wrap threshold
``(1e9 << 16) - incr``, the wrapped step ``incr - (1e9 << 16)`` and the next second, so the wrap is
decided by a compare beside the two adds and not after them. Its value passes one more register
of the top and the hub's input register. The hub's T is therefore the counter's value three cycles
earlier, as the interface page states.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 6
     - S1
     - The key is in its pipe's FIFO (16 entries of flops). The FIFO's head and second entries
       are registers. Each entry keeps the six bits of the slice's entry count from the cycle in
       which it entered, and a flag set once it has been held for 32 cycles. The count advances
       in every cycle in which a FIFO of the slice holds or takes a key. Each body entry's key
       and entry count are written on a clock gate of its own, which a push opens while the
       write pointer stands at that entry.
   * - 6
     - S2
     - Merge: 18 comparisons of 32-bit keys (six head against head, twelve second against
       head), twelve comparisons of entry counts (second against head), bank and session matches
       of the heads, and the longest prefix of the order (see the interface page). Taken heads
       leave their FIFOs and a credit returns for each.
   * - 7
     - S3
     - Group register, one position per pipe, with the order of its keys. Count terms of each key
       (earlier copies of its session in the group, drop markers since the last of them, whether
       one exists) and last-occurrence flags. Matches against the three groups ahead.
   * - 8
     - S4
     - Bank read address register. Each bank is read at most once. The macro samples the address
       at the end of the cycle.
   * - 9
     - S5
     - The bank word appears about 220 ps after the edge and is registered at the end of the
       cycle.
   * - 10
     - S6
     - Assign. Each key's base is the newest state of its session: the previous group's result,
       else the results of the two groups before it, else the bank word. The base is a one-hot
       select of 64-bit values, with its select computed in S3 to S5 from session numbers alone.
       A copy's number is ``base.seq + rank + 1``. The new state is written into the result
       register.
   * - 11
     - S7
     - Result register. Results go to the spine, and the last key of each session writes its
       bank.

The three groups ahead of a group are exactly those whose bank writes its read cannot see: a
group's read is sampled at the end of cycle 8, and the bank writes of the three groups before it
are sampled at the ends of cycles 8, 9 and 10 of this group's timeline (a read and a write of one
row on one edge return the old word). The loop from the S7 register through the select and the add
back to the S7 register is one cycle, with no multicycle path or other exception.

After a reset of ``clk`` each slice writes zero into all 128 rows of its eight banks, one row of
every bank per cycle, and raises ``init_done``.

The slice's sizing parameter ``LANES`` (2 to 4) bounds the keys of one group. Up to S3 the group
has a position for each pipe. From S4 on the slice has ``LANES`` assign lanes, and with fewer than
four lanes S3 packs the group's keys into them in order.

Egress (hub)
------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 12
     - K2
     - Result registers at the slice end.
   * - 13
     - K1
     - Result registers at the hub end.
   * - 14
     - E1
     - The result is in the queue of its pipe and slice (18 entries of flops, written only by
       that slice, in order).
   * - 15
     - E2
     - Retire: when the oldest parked copy's slice queue holds a result, both leave together
       with the descriptor, which was read ahead from the parking macros.
   * - 16
     - E3
     - Timestamp from the slot's ``S[5:0]`` and ``ns`` and T's seconds.
   * - 17
     - E4
     - Header output register, behind a skid buffer that keeps ``pN_hdr_ready`` off the
       retire logic.

So a header is first presented 17 cycles after its descriptor transferred, when nothing waits.

A copy's life from I2 to E2 is about 14 cycles. With three entries held in reserve, an 18-entry
queue lets one pipe send to one slice alone at one copy per cycle, and the 64 parking rows cover
the life with room for header backpressure.

Time-of-day drain
-----------------

On ``tod_step`` the hub keeps the seconds of T from the cycle before for E3, lowers every
``pN_desc_ready`` (the step input itself lowers it, so it is low in the first cycle that shows the
loaded time) and holds I1 and I2 on all pipes, so descriptors that have not yet passed the window
check wait there and are checked against the new time. When all four pipes have no parked copy,
all credits are back and E2 and E3 are empty, and two more cycles have passed, it takes the live
T for E3 again and lets I2 go on. A step during the drain starts that wait again.

Register ring
-------------

Each node registers the passing word once on ``ring_clk``. Reads are answered from ring-domain
registers in the same cycle. The hub keeps the four corrections in the ring domain and their
copies in the core, and eight status counters in the core with ring-domain copies. A slice keeps
its 32-bit ``CTRL`` in the ring domain, of which the core captures bits 2:1 in this revision, and
its event counter in the core with a ring-domain copy. Bit 0 of ``CTRL`` is reserved for the
drop-numbering option, which then costs one core flop.

Clock gating and scan
---------------------

Every register bank that can hold still is behind an integrated clock gate
(``ICGx1_ASAP7_75t_L`` through the ``mts_clock_gate`` wrapper, test enable on ``scan_en``). Root
gates enable each pipe's ingress and egress in the hub, each key FIFO and the lane group in a
slice, each spine stage, and each row of the result queues. Their enables come from flops. Two
leaf gates are the exceptions, each placed beside its registers: the I1 skid entries, enabled by
the port's valid and the registered ready, and the time-of-day port registers, enabled by
``tod_load``. Each leaves about 330 ps of the port's budget for the enable.

In a slice the occupancy registers of each key FIFO share its root gate, and each of its 14 body
entries has a gate of its own on the free clock, enabled by a push while the write pointer stands
at that entry from the port's valid and the slice bits of its data. These 56 gates' clock pins
toggle in idle. The stage valids,
the event counter and the bank initialization counter have gates of their own. With no key in
flight the only slice registers on the free core clock are the group valids, the FIFO credits,
the reset synchronizers and the core side of the two crossings. Each SRAM macro has one gate on
its read clock and one on its write clock inside its wrapper, enabled by that port's enable. The
macro holds its read word while the read enable is low, so the gated read clock changes no output.

All flops become scan flops after the floorplan and are stitched by location after the first
global placement, each chain within one clock domain and at most 950 flops, none ending on a
synchronizer's first stage. The chain counts (40 in the hub, 7 in a slice, 6 in the top) come from
the first synthesis.

Protocol models
---------------

The sequence numbering and the flow between the hub and the slices are model-checked with rumur
(``make model``, outside CI, about four minutes on four threads). The message model has one hub
pipe and two slices, four credits, four result-queue entries and four parking rows with a reserve
of three, and slices and spine that may take any number of cycles. The pipeline model has two
pipes, two lanes and one bank with two sessions. It is checked in two parts, the numbering with
one key value and the merge with three key values and FIFOs two deep, because the product of
both did not finish in five minutes. The merge part keeps the order in which the FIFO entries
arrived, with entries of one cycle as equals. It keeps no entry cycles, so an entry can expire
between any two cycles, oldest first and together with the entries of its own cycle. This covers
the expiry after 32 cycles and every earlier one, but not the six-bit entry count that the RTL
compares modulo 64.

.. list-table::
   :header-rows: 1

   * - Property
     - Result
   * - No credit, result-queue, parking-row or I1 overflow or underflow
     - holds
   * - Every copy retires once, in acceptance order, with its own result
     - holds
   * - Keys of two time-of-day epochs never meet in a slice, and headers use the right time
     - holds
   * - Every copy's number is the count of earlier copies of its session plus one, with the
       right gap
     - holds
   * - Every key is numbered within ``PIPES * DEPTH + 3`` cycles after the last offer
     - holds
   * - Forwarding from two groups instead of three
     - fails, as it must
   * - A merge that sees only the FIFO heads
     - fails, as it must
   * - A second key that entered in the same cycle as a head does not hold it back
     - fails, as it must
   * - An expired second key holds back no head
     - fails, as it must
   * - A ready that stays high while I1 holds two descriptors
     - fails, as it must (I1 overflows when a load is seen in the first cycle after a drain)

The last row is why ``pN_desc_ready`` falls in the same cycle as the hold of I1 and I2 starts: it
is computed from the step input, one cycle ahead of the hold register, so I1 never holds two
descriptors. The reserve of three is exact, because credits are counted as a descriptor leaves
I2, and the drain needs one quiet cycle of the two it waits.

A key is numbered before a younger key of another pipe if it was accepted no later and no key ahead
of it in its own FIFO is younger. This holds with the merge rule of the interface page, in which
a second key holds back only the heads that entered no earlier than it, and an expired second key
counts as having entered no later than every head. Each of the three merge variants in the table
breaks it in the same way. A head of key value 2 is numbered in one group with the head of key
value 1 of another FIFO, ahead of that FIFO's second key of key value 1, which entered no later
than the head of key value 2. In the entry-order variants that second key entered in the same
cycle as the head or has expired.

The models leave out the resets, the ring, the configuration transfers, the drop-numbering
option, more than two lanes, groups on two banks, the 32-bit wrap and the modulo-4 s compare.
Their counterexamples are scenarios of the block bench: the drain resume with and without a
second load (``test=order``), a session left out for one to five cycles between its groups, so
that its base comes from each forwarding distance and from the bank (``test=sessions``), and a
second key that holds back another pipe's head (``test=sessions``). The slice unit bench has
cases for both entry-order variants: a second key that holds back a head that entered in the
same cycle, and second keys held for more than 32 cycles. Its cases of keys that enter after idle
cycles check that a later second key holds back no head. ``test=sessions`` ends with the same
cases in the block, together with an expired head and a young second key from the FIFO body,
through every body entry, and later second keys behind idle cycles in every pipe's FIFO of every
slice.

RTL freeze
----------

The RTL is frozen from the revision that first took every level through the whole sign-off.
Later changes need a reason from a report, a review or a failing test, and must keep every
output equal, in every cycle of every bench run, to the first RTL release (``make lockstep``),
unless the reason is a change of behaviour that the specification then states. The merge order
of the slice (the interface page, section Numbering order) and the status transfer's hold after a
reset of ``clk`` (section Register ring) are such a change: ``make lockstep`` compares the six
bench runs whose outputs they alter (``core_reset``, ``order``, ``peak``, ``random``,
``sessions``, ``time``) with the RTL of commit 4ceb32d, and the other six with the first release.
The outlines fixed with it are:

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
   * - ``mts_slice``
     - 94.77
     - 94.77
     - 8,981
   * - ``mts_hub``
     - 413.64
     - 71.28
     - 29,484
   * - ``mts_top``
     - 416.232
     - 209.52
     - 87,209

The top is a 1.99:1 rectangle. The floorplan page derives the outlines. The levels as laid out
for release 1.0.3 (record S9, layouts of commit e587235, the hub's of commit e789124):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, flops (synthesis)
     - Start, end of layout
     - Setup at SS, hold at FF
     - Power at TT
     - Longest chain
   * - ``mts_slice``
     - 18,857, 5,297
     - 62.79%, 67.9%
     - +24.1 ps, +11.6 ps (assign loop +33.7 ps)
     - 27.1 mW
     - 862
   * - ``mts_hub``
     - 73,007, 36,179
     - 64.09%, 70.8%
     - +29.5 ps, +5.1 ps
     - 98.5 mW
     - 917
   * - ``mts_top``
     - 8,148, 3,583 (own cells)
     - 78.2%, 78.9%
     - +21.6 ps, +5.1 ps
     - 214.9 mW (block)
     - 701
