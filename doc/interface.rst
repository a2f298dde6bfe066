Interface
=========

The stamper takes mirror-copy descriptors from four packet pipes, numbers each copy within its
session and returns it with a 32-byte stamp header. This page gives what is seen at the ports and
registers of ``mts_top`` and at the partition boundaries of ``mts_hub`` and ``mts_slice``. It is
complete enough to write a testbench and a reference model from. The pipeline and floorplan are
in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 740.7 ps (1.35 GHz). Every data path.
   * - ``ring_clk``
     - in
     - Register ring clock, 8.0 ns (125 MHz), asynchronous to ``clk``. Must be at most a quarter
       of the ``clk`` frequency and at least 100 MHz.
   * - ``rst_n``
     - in
     - Asynchronous active-low reset of the ``clk`` domain.
   * - ``ring_rst_n``
     - in
     - Asynchronous active-low reset of the ``ring_clk`` domain.

Each level synchronizes each reset into its own domain through two flops and then resets
synchronously, so a reset is seen two or three cycles of its clock after the pin falls and must be
held for at least four cycles of its clock. Both clocks must run during reset.

Reset of ``clk`` alone:

- Every copy in flight is lost. Headers already presented at the port are withdrawn.
- ``pN_desc_ready`` is low during reset and stays low until every slice has written zero into all
  128 rows of its eight banks (128 cycles) and the hub has reloaded its copies of the
  configuration from the ring domain. The whole interval is about 130 to 200 cycles after the
  synchronized reset ends. The bench waits for ``pN_desc_ready``.
- All sequence numbers and gap counts restart from zero. Status counters restart from zero, and
  status reads that the node answers after the reset return the restarted counts (section
  Register ring).
- The configuration registers keep their values, because they live in the ring domain.
- Ring accesses to core registers (the table below) are answered until the node sees the core in
  reset through its synchronizer, and refused from that ``ring_clk`` edge on, at most five
  ``ring_clk`` cycles after ``rst_n`` falls. A write answered before that edge takes effect with
  the reload that follows the reset. Accesses stay refused until the node sees the core active
  again and the reload of the configuration has ended. The core domain shows itself active 64
  cycles after its synchronized reset ends, so that even a reset shorter than a ``ring_clk`` cycle
  is seen by the ring domain, and the node answers again from the tenth ``ring_clk`` edge after
  that. Refused words pass the node unchanged.

Reset of ``ring_clk`` alone:

- Every ring node clears its register, so words in the ring are lost and ``ring_out`` reads idle
  words during the reset. A word entered at ``ring_in`` in the first three ``ring_clk`` cycles
  after ``ring_rst_n`` rises can be lost while the nodes' synchronized resets still act. A lost
  write has no effect.
- The configuration registers return to their defaults. The core takes the defaults over at most
  three ``ring_clk`` cycles and three ``clk`` cycles after ``ring_rst_n`` rises (about 26 ns) while
  traffic goes on. Copies that pass I2 after that use the default arrival correction.
- Ring-domain copies of the status counters are cleared. The first refresh after the reset,
  within about six ``ring_clk`` cycles, can carry a count from before the reset, because the
  transfer that the reset interrupts goes on with its shadow. Reads follow the age bound of
  section Register ring from the twelfth ``ring_clk`` edge after ``ring_rst_n`` rises: the reset
  synchronizer takes two edges, or three when the rise meets the first edge, and the interrupted
  transfer and the next one take nine more.
- Accesses to core registers are refused until the node sees the core active and the reload of
  the defaults has ended, about ten ``ring_clk`` cycles (80 ns) after ``ring_rst_n`` rises.
- The core-domain data path is not affected.

Mode ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. 0 in functional mode.
   * - ``test_mode``
     - in
     - 1 in test. Holds the synchronized resets inactive so that scan capture sees the chains'
       values. 0 in functional mode.
   * - ``scan_in[K-1:0]``
     - in
     - Scan chain inputs, one per chain (west edge). K is 74 at the top (40 hub, 7 per slice, 6
       top). Each chain holds flops of one clock domain only, at most 950 of them.
   * - ``scan_out[K-1:0]``
     - out
     - Scan chain outputs (east edge). Tied low in the RTL and connected when the chains are
       stitched after placement.

Descriptor interface (pipe N, 0 to 3)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pN_desc_valid``
     - in
     - A descriptor is offered.
   * - ``pN_desc_data[127:0]``
     - in
     - The descriptor (below).
   * - ``pN_desc_ready``
     - out
     - Registered. A descriptor transfers in a cycle in which valid and ready are both high.

``pN_desc_ready`` is driven straight from a flop. It is high only while all of these hold:

- the core is out of reset, the banks are initialized and the configuration is loaded,
- no time-of-day drain is in progress (below),
- for every slice, the pipe holds at least three credits for that slice's key FIFO and at least
  three free entries in its result queue for that slice,
- at least three of the pipe's 64 parking rows are free.

So a descriptor accepted on a rising ``ready`` edge, or up to two cycles after ``ready`` falls, is
never held in the hub's ingress stages, and every key takes the same number of cycles from
acceptance to its slice. ``valid`` may be raised or dropped at any time. Data is sampled only in a
transfer cycle.

.. list-table:: Descriptor fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[29:0]``
     - ``arrival_ns``
     - Packet arrival, nanoseconds within the second (0 to 999,999,999).
   * - ``[31:30]``
     - ``arrival_sec``
     - Low two bits of the arrival second.
   * - ``[43:32]``
     - ``session``
     - Mirror session, 0 to 4095.
   * - ``[44]``
     - ``drop``
     - 1 for a drop marker, 0 for a mirror copy.
   * - ``[127:45]``
     - ``opaque``
     - Returned unchanged.

Stamp header interface (pipe N)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pN_hdr_valid``
     - out
     - Registered. A header is presented.
   * - ``pN_hdr_data[255:0]``
     - out
     - The stamp header (below). Registered.
   * - ``pN_hdr_desc[127:0]``
     - out
     - The copy's descriptor, all 128 bits exactly as accepted. Registered.
   * - ``pN_hdr_ready``
     - in
     - The pipe takes the header in a cycle in which valid and ready are both high.

Once ``pN_hdr_valid`` is high, the header and descriptor hold until taken (except across a reset
of ``clk``). Headers of a pipe leave in the order in which that pipe's copies were accepted.
Drop markers return no header. With ``pN_hdr_ready`` held high, one header per cycle can leave.
``pN_hdr_ready`` may be low for any number of cycles. Nothing is lost, and ``pN_desc_ready`` falls
once the pipe's parking rows or result queues run short. A copy frees its parking row and
result-queue entry as it retires, so up to four more copies of the pipe can wait in the header
stages.

.. list-table:: Header fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[31:0]``
     - ``ts_ns``
     - Timestamp nanoseconds (0 to 999,999,999; bits 31:30 are zero).
   * - ``[79:32]``
     - ``ts_sec``
     - Timestamp seconds, 48 bits.
   * - ``[111:80]``
     - ``seq``
     - Sequence number of the copy within its session.
   * - ``[143:112]``
     - ``gap``
     - Drop markers of the session since its previous copy.
   * - ``[155:144]``
     - ``session``
     - The copy's session.
   * - ``[157:156]``
     - ``pipe``
     - The pipe, N.
   * - ``[158]``
     - ``range_error``
     - 1 when the corrected arrival lay outside the window and the time of day replaced it.
   * - ``[255:159]``
     - reserved
     - Zero.

Time of day
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tod_load``
     - in
     - Loads the counter from the three buses below in the cycle in which it is high.
   * - ``tod_sec[47:0]``
     - in
     - Seconds to load.
   * - ``tod_ns[29:0]``
     - in
     - Nanoseconds to load (below 1,000,000,000).
   * - ``tod_incr[31:0]``
     - in
     - Nanoseconds per ``clk`` cycle, unsigned, 16 integer and 16 fraction bits (0x0000_BDA1 is
       0.7407 ns). Loaded together with the time.

The top holds the time-of-day counter ``{sec[47:0], ns[29:0], frac[15:0]}``. After reset it is zero,
with an increment of zero, until the first load. In each cycle without a load, ``{ns, frac}`` grows
by the increment, and when ``ns`` reaches 1,000,000,000 or more it drops by 1,000,000,000 and ``sec``
grows by one. A load replaces ``sec``, ``ns`` and the increment, and clears ``frac``. A load is
ignored while ``rst_n`` is low, in the cycle in which it rises and in the one or two cycles after
that, while the core is still in reset.

The hub sees the counter three cycles late (``TOD_LAG``): the time of day used at I2 and E3 in cycle
t is the counter's value in cycle t - 3. Every figure below is taken from that delayed view, called
T.

With ``tod_load`` high in cycle L the counter shows the loaded value from cycle L + 1, and every
``pN_desc_ready`` is low from cycle L + 4. A descriptor transferred in cycle a is checked against
the counter's value in cycle a - 1, so those transferred in cycles L + 2 and L + 3 wait and are
checked against the new time.

Arrival time, window and timestamp
----------------------------------

For each accepted descriptor the hub computes, with the pipe's arrival correction C (a signed
32-bit number of nanoseconds from the ring register ``CORR_PN``) in force at I2:

1. ``n = arrival_ns + C`` as a signed number. If ``n >= 1e9``, subtract 1e9 and add one to
   ``arrival_sec`` (modulo 4). If ``n < 0``, add 1e9 and subtract one from ``arrival_sec``. The
   result is the corrected arrival ``(s2, ns)``. If ``ns`` is still outside 0 to 999,999,999 the
   arrival is out of range.
2. ``d = ((s2 - T.sec[1:0]) mod 4) * 1e9 + ns - T.ns``, taken as the value in -2e9 to 2e9 that it is
   congruent to modulo 4e9. The arrival is in range when -500,000,000 < d < 500,000,000.
3. In range: the full second is ``S = T.sec + k`` where k is -1, 0 or +1 so that ``S[1:0] = s2``, and
   the arrival keeps ``ns``. Out of range: the arrival becomes T itself, the header's
   ``range_error`` is set, and the pipe's ``RANGE_ERR_PN`` counter grows by one. Drop markers are
   checked and counted the same way.
4. The ordering key is ``{S[1:0], ns}`` (32 bits), and the hub keeps ``S[5:0]`` and ``ns`` with the
   copy.

When the header is formed (E3), with U = T.sec + 1 in that cycle, the timestamp seconds are the
largest value not above U whose low six bits equal the kept ``S[5:0]``. The timestamp is that
value and the kept ``ns``. Seconds count modulo 2^48, so S and the timestamp seconds wrap from
2^48 - 1 to 0. A copy held in the hub longer than about 62 s, by header backpressure,
is therefore stamped wrongly.

A time-of-day load starts a drain. From the cycle in which the hub first sees the loaded value,
every ``pN_desc_ready`` falls, descriptors already accepted wait in I1 or I2 before the window
check, and headers are formed with the time of day as it was just before the load. When every copy and drop marker that had
passed I2 has been numbered and every header formed, the hub takes the new time of day and
resumes. Copies that passed I2 before the load are numbered and stamped from the old time, all
others from the new one. A load during a drain extends the drain.

A write of ``CORR_PN`` takes effect at I2 for the descriptors that reach I2 after the core has
taken it, two or three core cycles after the hub's node takes the write. A descriptor held in I1
by a drain takes the correction in force when it reaches I2. Headers do not depend on the
correction afterwards, because the corrected arrival is kept with the copy.

Sequence numbers and gap counts
-------------------------------

Every session has a state ``{seq, gap}`` of two 32-bit counts, zero after reset. ``seq`` is the
last sequence number given, ``gap`` the number of drop markers since the last copy. Keys are
numbered in the order given below. When a key is numbered:

- a copy gets ``seq + 1`` as its sequence number and reports ``gap``. The state becomes
  ``{seq + 1, 0}``.
- a drop marker returns no header. The state becomes ``{seq, gap + 1}``.

Both counts wrap at 2^32.

Numbering order
---------------

The sessions are spread over the slices by ``session[1:0]``. Within one slice the keys are numbered
in groups, one group per cycle at most. A group holds at most one key from each pipe, at most four
keys, and never two different sessions on the same bank (``session[4:2]``). Keys in a group are
numbered one after another in the group's order. The outcome equals numbering every key alone in
that order. So the header of a copy depends only on the keys of its session that were numbered
before it.

The order is fixed by the slice from the two oldest keys of each pipe's FIFO:

- Each FIFO is in acceptance order, and a pipe's keys always leave its FIFO in that order.
- Keys reach a slice in acceptance order, and keys accepted in one cycle reach it in one cycle.
  Every FIFO entry keeps the cycle in which it entered its FIFO.
- Keys compare by ordering key, modulo 4 s: key a is older than key b when
  ``(b - a) mod 2^32`` lies in 1 to 2^31 - 1. Two heads exactly 2^31 apart, which the window
  rules out, go in pipe order.
- The heads are ordered oldest first, and heads with equal keys in pipe order. A head is numbered
  only in a group that also numbers, ahead of it, every head before it in that order.
- Another FIFO's second key holds a head back when the second key and its own head are both
  strictly older than that head, and the second key entered its FIFO no later than the head did
  (in the same cycle counts as no later). The entry cycles are kept modulo 64, so a second key
  that has been in its FIFO for more than 32 cycles counts as having entered no later than every
  head.
- The group is the longest run of heads, in that order, that meets the group limits above and in
  which no head is held back.

Consequences that the bench checks:

- Two copies of one session accepted in order on one pipe are numbered in that order.
- Two copies of one session on different pipes whose ordering keys differ are numbered in key
  order, provided the older one was accepted no later than the younger one and neither pipe's
  keys went backwards between them.
- Equal keys accepted in one cycle by pipes whose FIFOs for that slice hold nothing else are
  numbered in pipe order.
- Otherwise, where acceptance order and key order disagree between pipes or the keys are equal,
  no order is guaranteed. The bench's general order check then accepts any order that gives every
  copy of a session a distinct number and numbers each pipe's copies of that session in acceptance
  order, and its directed cases of the rule above expect the order that the rule gives.
- Where a pipe's keys go backwards (a correction lowered, or an out-of-range arrival replaced by a
  later time of day), that pipe's keys are still numbered in acceptance order, and keys of other
  pipes are numbered against the one accepted first.

Results for one pipe from several slices in one cycle each go to their own queue, so they never
conflict. Copies of one session in one group, or in consecutive groups, take consecutive numbers
in the group order, with drop markers between them counted into the next copy's gap.

Throughput
----------

Each pipe can transfer one descriptor per cycle. With all four pipes offering every cycle and
random sessions the block sustains at least 3.9 descriptors per cycle, and with no two sessions of
one cycle on one bank of one slice it sustains 3.99 or more. From a descriptor's transfer to its
header's first cycle of ``pN_hdr_valid`` there are 17 cycles when no header backpressure and no
bank conflict delays it. The limit is 24.

Register ring
-------------

``ring_in[47:0]`` and ``ring_out[47:0]`` are on ``ring_clk``. A ring word is
``{op[1:0], node[3:0], addr[9:0], data[31:0]}``.

.. list-table:: Ring operations
   :header-rows: 1

   * - op
     - Meaning
   * - 0
     - Idle.
   * - 1
     - Write ``data`` to register ``addr`` of node ``node``.
   * - 2
     - Read register ``addr`` of node ``node``.
   * - 3
     - Response. The node that performed a write returns the word with op 3 and the written data.
       The node that performed a read returns op 3 and the register's value.

Nodes are, in ring order: the top (0), the hub (1) and the slices 0 to 3 (nodes 2 to 5). Every
node registers the word once, so a word takes six ``ring_clk`` cycles from ``ring_in`` to
``ring_out``. A word for another node, a response, an idle word, an access to an address that the
node does not have, a write to a read-only register, and any refused access pass unchanged.

.. list-table:: Registers
   :header-rows: 1

   * - Node
     - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0
     - 0x000
     - ``ID``
     - RO
     - 0x4D54_5301
     - Block identifier.
   * - 0
     - 0x001
     - ``SCRATCH``
     - RW
     - 0
     - Ring test register, no other effect.
   * - 1
     - 0x000 + N
     - ``CORR_PN``
     - RW, core
     - 0
     - Arrival correction of pipe N, signed nanoseconds.
   * - 1
     - 0x010 + N
     - ``RANGE_ERR_PN``
     - RO, core
     - 0
     - Descriptors of pipe N whose arrival was out of range. Wraps.
   * - 1
     - 0x020 + N
     - ``HEADERS_PN``
     - RO, core
     - 0
     - Headers taken by pipe N. Wraps.
   * - 2 + s
     - 0x000
     - ``CTRL``
     - RW, core
     - 0
     - Slice control. Bit 0 is reserved for the drop-numbering option (reads and writes as a
       plain bit, no effect in this revision). Bits 2:1 select the event that ``EVENTS`` counts.
       Bits 31:3 read and write as plain bits.
   * - 2 + s
     - 0x001
     - ``EVENTS``
     - RO, core
     - 0
     - Slice event count: keys numbered (``CTRL[2:1]`` = 0), copies numbered (1), drop markers
       numbered (2), groups ended by a bank conflict (3). Counted at the group register. A group
       ends by a bank conflict when the first head left out, in order, conflicts with an earlier
       head and is neither held back by a second key nor beyond the lane limit. Cleared when a new
       event selection reaches the core, and that cycle's events are not counted. Wraps.

Registers marked core live in the ring domain and have a copy in, or come from, the ``clk``
domain:

- A write to a configuration register (``CORR_PN``, ``CTRL``) is accepted only while the node's
  previous transfer to the core has ended (about 40 ns after the previous write) and no reset of
  ``clk`` keeps the node refusing. The node then starts a four-phase transfer that the core takes
  within about 40 ns. A second write in that time is refused and passes unchanged, so the last
  accepted write always takes effect. Software retries a refused write.
- Status registers (``RANGE_ERR_PN``, ``HEADERS_PN``, ``EVENTS``) are read from a ring-domain
  copy that the core refreshes every six ``ring_clk`` cycles (48 ns at 125 MHz, 60 ns at
  100 MHz). A read is answered within the node's cycle and returns the count as it stood less
  than nine ``ring_clk`` cycles minus two ``clk`` cycles before the node answers. That is 70.5 ns
  at the rated clocks and 88.5 ns with ``ring_clk`` at 100 MHz.
- Accesses to core registers are refused around a reset of ``clk``, as above. The core holds its
  status shadow through the reset and starts the next transfer 65 ``clk`` cycles after its
  synchronized reset ends, so the reset never changes the shadow while the ring side can still
  capture it. The ring-domain copy keeps the count from before the reset until that transfer
  ends, at most three ``ring_clk`` cycles later (72.1 ns after the synchronized reset ends at the
  rated clocks, 78.1 ns with ``ring_clk`` at 100 MHz). This is at least six ``ring_clk`` cycles
  before the node answers again, so a status read returns a count from before the reset only when
  the node answers it before it refuses.

Partition boundaries
--------------------

The top connects the pipe ports straight to the hub and ties each slice's ``slice_id``. All other
signals between the levels pass through the top's spine registers (K1 at the hub end, K2 at the
slice end).

.. list-table:: Hub ports besides the pipe, clock, reset, mode and ring ports
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``key_valid[3:0]``
     - out
     - A key of pipe p is sent (I3 register).
   * - ``key_data[179:0]``
     - out
     - Key of pipe p in bits ``45p+44 : 45p``: ``{drop, session[11:0], key[31:0]}``.
   * - ``res_valid[15:0]``
     - in
     - Bit ``4s+p``: slice s returns a copy's result for pipe p.
   * - ``res_data[1023:0]``
     - in
     - Entry ``4s+p`` in bits ``64i+63 : 64i``: ``{gap[31:0], seq[31:0]}``.
   * - ``credit[15:0]``
     - in
     - Bit ``4s+p``: slice s has freed one entry of pipe p's key FIFO.
   * - ``slice_ready[3:0]``
     - in
     - Slice s has initialized its banks.
   * - ``tod_sec[47:0]``, ``tod_ns[29:0]``
     - in
     - Time of day T, already delayed by the top.
   * - ``tod_step``
     - in
     - High in the first cycle in which a loaded time appears on the buses above.
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - Scan chains 0 to 38 on ``clk``, chain 39 on ``ring_clk``.

.. list-table:: Slice ports besides the clock, reset, mode and ring ports
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``slice_id[1:0]``
     - in
     - Tied by the top. The slice takes keys with ``session[1:0] = slice_id``, and its ring node
       is ``2 + slice_id``.
   * - ``key_valid[3:0]``, ``key_data[179:0]``
     - in
     - The hub's keys, as sent, to every slice.
   * - ``res_valid[3:0]``
     - out
     - A copy's result for pipe p (result register).
   * - ``res_data[255:0]``
     - out
     - Result for pipe p in bits ``64p+63 : 64p``: ``{gap[31:0], seq[31:0]}``.
   * - ``credit[3:0]``
     - out
     - One entry of pipe p's FIFO was freed.
   * - ``init_done``
     - out
     - The banks are initialized.
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - in, out
     - Scan chains 0 to 5 on ``clk``, chain 6 on ``ring_clk``.

A slice returns results of each pipe in the order of that pipe's keys, and only for copies. The
top's chains are 0 to 4 on ``clk`` and 5 on ``ring_clk``. At the top, ``scan_in[39:0]`` go to the
hub, ``scan_in[40+7s+6 : 40+7s]`` to slice s and ``scan_in[73:68]`` to the top's own chains, and
``scan_out`` likewise.
