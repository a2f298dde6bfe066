--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -162,7 +162,8 @@
      - S3
      - Group register, one position per pipe, with the order of its keys. Count terms of each key
        (earlier copies of its session in the group, drop markers since the last of them, whether
-       one exists) and last-occurrence flags. Matches against the three groups ahead.
+       one exists, and with drop numbering all earlier keys of its session) and last-occurrence
+       flags. Matches against the three groups ahead.
    * - 8
      - S4
      - Bank read address register. Each bank is read at most once. The macro samples the address
@@ -249,9 +250,134 @@
 Each node registers the passing word once on ``ring_clk``. Reads are answered from ring-domain
 registers in the same cycle. The hub keeps the four corrections in the ring domain and their
 copies in the core, and eight status counters in the core with ring-domain copies. A slice keeps
-its 32-bit ``CTRL`` in the ring domain, of which the core captures bits 2:1 in this revision, and
-its event counter in the core with a ring-domain copy. Bit 0 of ``CTRL`` is reserved for the
-drop-numbering option, which then costs one core flop.
+its 32-bit ``CTRL`` in the ring domain, of which the core captures bits 2:0, and its event counter
+in the core with a ring-domain copy.
+
+Drop numbering
+--------------
+
+Drop numbering is a functional ECO on the frozen netlist. Only the slice changes, and only its
+count terms. The rule is given in the interface page. The ECO revision is the base checkout with
+the patches of ``eco/`` applied in order (``make eco-tree``), and the base RTL stays as it is.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Module
+     - Change
+   * - ``mts_slice_control``
+     - A core flop ``drop_numbering``, cleared by the core reset and loaded from ``CTRL[0]`` on
+       every configuration capture, beside ``event_select``. It drives a new output. The event
+       counter is still cleared only by a capture that changes ``event_select``.
+   * - ``mts_slice``
+     - Connects that output to the group.
+   * - ``mts_slice_group``
+     - The sequence term of each position takes all earlier keys of its session when
+       ``drop_numbering`` is set.
+   * - ``mts_slice_lanes``
+     - None.
+
+In S3 each position ``i`` has the sequence term ``seq_term = copies + copy``, where ``copies``
+counts earlier copies of its session in the group and ``copy`` is 1 for a copy. With drop
+numbering the term is ``earlier + 1``, where ``earlier`` counts every earlier key of the session
+in the group. The gap term, the earlier-copy flag that restarts the gap, the last-occurrence flags
+and the base select are unchanged, because a drop marker still raises the gap and only a copy
+clears it. The term stays three bits wide, since at most three keys precede a position and the
+largest term is 4. With fewer than four lanes the packed lanes carry it as before.
+
+The assign loop keeps its one cycle because the change stays outside it. The terms are formed in
+S3 from the group register and the new flop, and they reach S6 through the S4, S5 and S6
+registers. The loop from the S7 register through the base select and the add back to S7 still
+adds a registered three-bit term to the selected base, with the same width and logic as before.
+
+The new logic lies between the group register and the S4 register. For each position it is a
+count of three match bits, its increment and a three-bit two-input select, an estimated 15 cells,
+so about 60 cells for the four positions and one flop. The select follows the existing count and
+increment, so the S3 to S4 sequence-term paths become about one gate level longer. Their slack is
+taken from the ECO's timing run. If it is short, the select is dropped and instead the copy bit
+of each position is ORed with ``drop_numbering`` on its way into the sequence count only, which
+takes four OR gates on register outputs and adds no level. The gap term keeps the plain copy bit
+in either form.
+
+The flop is clocked like ``event_select``, joins that flop's clock leaf and is stitched into the
+same scan chain. No partition pin, macro or clock gate changes. With ``CTRL[0]`` held at 0 the ECO
+revision must give the same outputs as the base in every cycle.
+
+The slice's ``init_done`` does not wait for its own configuration reload, so after a reset of
+``clk`` the reload must reach the core before the first group reaches S3. Counted in core cycles
+after the slice's synchronized reset ends, with R core cycles in one ``ring_clk`` cycle:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Event
+     - Earliest
+     - Latest
+   * - Core shows itself active
+     - 64
+     - 64
+   * - Slice node sees it (edge wait, two flops, one metastable retry)
+     - 64 + R
+     - 64 + 3R
+   * - Request raised, core captures two or three cycles later
+     - 66 + 2R
+     - 67 + 4R
+   * - First key transferred at the pipe port after bank initialization
+     - 132
+     -
+   * - First key in the slice's group register
+     - 139
+     -
+
+The capture comes first while 67 + 4R is below 139, that is for R below 18 (``ring_clk`` above
+75 MHz). The interface therefore requires ``ring_clk`` to run at 100 MHz or faster. At that floor
+R is 13.5 and the latest capture is cycle 121, which leaves 18 cycles. At 125 MHz the latest
+capture is cycle 110. These figures are derived from the handshake's delays and have not been
+simulated. No second flop is added.
+
+The ECO is verified by the base bench runs, which must pass unchanged on the ECO revision with
+``CTRL[0]`` clear, and by these bench runs with the bit set:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - Traffic and check
+   * - ``test=eco_one_session``
+     - All four pipes offer every cycle, copies and drop markers of one session mixed with other
+       sessions of the same bank, so that groups end by bank conflicts. Every copy's number and
+       gap follow the per-key rule.
+   * - ``test=eco_groups``
+     - Groups of one to four keys of one session with every mix of copies and drop markers,
+       from the bases ``{100, 0}``, ``{100, 3}`` and ``{2^32 - 2, 2^32 - 1}``, with the session
+       left out for zero to five cycles between its groups.
+   * - ``test=eco_toggle``
+     - Random traffic while ``CTRL[0]`` is written 0 and 1 in turn, with writes that also change
+       bits 2:1 and writes that change only bit 0. Every session switches rule once for each
+       change, within the window of the interface page, and ``EVENTS`` is cleared only when bits
+       2:1 change.
+   * - ``test=eco_core_reset``
+     - Reset of ``clk`` alone in mid-traffic with the bit set. A key is offered in the first
+       cycle after the reset ends and in the first ready cycle, and a ring access in the first
+       ``ring_clk`` cycle after it.
+   * - ``test=eco_ring_reset``
+     - Reset of ``ring_clk`` alone in mid-traffic with the bit set, so that the core switches to
+       the cleared bit once. A ring access in the first ``ring_clk`` cycle after the reset ends.
+   * - ``test=eco_slow_ring``
+     - ``ring_clk`` at 100 MHz, ``CTRL[0]`` set and session 4 at ``{0, 0}``, reset of ``clk``
+       alone. In the first ready cycle pipe 0 offers a drop marker of session 4 and pipe 1 a copy
+       of it with a later arrival. The copy must get 2 gap 1.
+
+The sign-off bench holds at most twelve runs, so two of its base runs go on, after their own
+checks, with a drop-numbering scenario that begins with a reset of ``clk``. With ``+eco=groups``
+the ``test=sessions`` run adds the groups of ``test=eco_groups`` from the two bases that traffic
+reaches, and the traffic of ``test=eco_one_session`` on a session of slice 0. With ``+eco=switch``
+the ``test=random`` run first offers a drop marker and a later copy of each of two sessions from
+inside a reset of ``clk`` with the bit set. Each slice in turn then has ``CTRL[0]`` cleared, and
+later set, while its copies are in flight and the other slices take traffic. The slice gets no key
+between the write and a drop marker offered after the 40 ns bound, so that marker's group is the
+first that the slice numbers after the write and must follow the new value. Last, every slice is
+written in mid-traffic. Without ``+eco`` the base runs are unchanged.
 
 Clock gating and scan
 ---------------------
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -293,10 +293,100 @@
 
 - a copy gets ``seq + 1`` as its sequence number and reports ``gap``. The state becomes
   ``{seq + 1, 0}``.
-- a drop marker returns no header. The state becomes ``{seq, gap + 1}``.
+- a drop marker returns no header. The state becomes ``{seq, gap + 1}``, or ``{seq + 1, gap + 1}``
+  when drop numbering is on (below).
 
 Both counts wrap at 2^32.
 
+Drop numbering
+--------------
+
+Bit 0 of a slice's ``CTRL`` (``DROP_NUMBERING``) makes every drop marker of that slice's sessions
+take a sequence number as well as raise the gap count. Copies are numbered as before. When every
+drop marker between two copies of a session was numbered with the bit set, the later copy's
+``seq`` exceeds the earlier one's by one plus its ``gap``, so a receiver sees the hole and its
+cause. Across a change of the bit the step is one plus the drop markers between them that were
+numbered with the bit set. With the bit clear the block numbers exactly as a block without the
+option. ``EVENTS`` counts keys, copies and drop markers alike under either value.
+
+.. list-table:: One key numbered from the state ``{seq, gap}``
+   :header-rows: 1
+
+   * - Key
+     - ``DROP_NUMBERING`` = 0
+     - ``DROP_NUMBERING`` = 1
+   * - copy
+     - Header ``seq + 1``, ``gap``. State ``{seq + 1, 0}``.
+     - Header ``seq + 1``, ``gap``. State ``{seq + 1, 0}``.
+   * - drop marker
+     - No header. State ``{seq, gap + 1}``.
+     - No header. State ``{seq + 1, gap + 1}``.
+
+.. list-table:: Keys of one session from the state ``{100, 0}``
+   :header-rows: 1
+
+   * - Keys in numbering order
+     - Headers, bit 0 clear
+     - Headers, bit 0 set
+     - Final state, clear
+     - Final state, set
+   * - copy, drop, copy
+     - 101 gap 0, 102 gap 1
+     - 101 gap 0, 103 gap 1
+     - ``{102, 0}``
+     - ``{103, 0}``
+   * - drop, drop, copy
+     - 101 gap 2
+     - 103 gap 2
+     - ``{101, 0}``
+     - ``{103, 0}``
+   * - copy, drop, drop
+     - 101 gap 0
+     - 101 gap 0
+     - ``{101, 2}``
+     - ``{103, 2}``
+
+The outcome does not depend on how the keys fall into groups. Keys of one group, of consecutive
+groups and of groups further apart give the headers above, because a group is numbered as if its
+keys came one after another.
+
+The core captures bit 0 together with bits 2:1 on the rising request of the node's configuration
+transfer, two or three core cycles after the node takes the write. Every group is numbered under
+the value that the core holds while the group is in its group register. Each slice therefore
+changes rule once for each write that changes the bit, between two groups in numbering order, and
+no group or session sees both rules at one time.
+
+At the ports the change is bounded as follows. The write is taken on the ``ring_clk`` edge W on
+which slice s's node registers it, which is edge 2 + s when the edge on which node 0 registers the
+word from ``ring_in`` is edge 0. A taken write returns at ``ring_out`` as a response, and a
+refused one passes unchanged.
+
+- A key accepted more than 40 ns after W follows the new value.
+- A copy whose header was first presented before W followed the old value.
+- Every other key may follow either rule, provided that each session switches once, in
+  numbering order. A drop marker's rule is seen only in the next copy of its session.
+
+A testbench accepts, for each session, any switch point between two of its keys that these
+bounds allow. Behind the keys of its own pipe, a key is held back only by heads that go before
+it, by older second keys that entered their FIFO no later than it, and by bank conflicts with a
+head that goes before it. While other pipes keep offering older keys on its bank, or hold older
+heads that wait, it can wait without bound, so no bound in time is given for keys accepted
+before W.
+
+A capture clears ``EVENTS`` only when it changes bits 2:1, as without the option. A write that
+changes only bit 0, and the reload after a reset of ``ring_clk`` alone while bits 2:1 are 0, leave
+``EVENTS`` counting.
+
+A read of ``CTRL`` returns the ring-domain register, so bit 0 reads back the last accepted write
+as soon as the node has taken it, before the core uses it. A refused write changes nothing.
+
+A reset of ``ring_clk`` alone clears bit 0, and the core takes the cleared bit within the same
+bound as the other configuration, while traffic goes on. A reset of ``clk`` alone clears the core's
+copy, and the core takes the register's value again with the reload that follows the reset.
+Every key accepted after the reset follows the register. This holds because the reload ends
+before the banks are initialized, which needs ``ring_clk`` at 100 MHz or faster (see the
+specification's drop-numbering section).
+
 Numbering order
 ---------------
 
@@ -341,8 +431,10 @@
   pipes are numbered against the one accepted first.
 
 Results for one pipe from several slices in one cycle each go to their own queue, so they never
-conflict. Copies of one session in one group, or in consecutive groups, take consecutive numbers
-in the group order, with drop markers between them counted into the next copy's gap.
+conflict. Copies of one session in one group, or in consecutive groups, are numbered in the group
+order, with drop markers between them counted into the next copy's gap. Their numbers are
+consecutive except that, with drop numbering on, each drop marker between them that was numbered
+with the bit set takes one number in between.
 
 Throughput
 ----------
@@ -423,9 +515,9 @@
      - ``CTRL``
      - RW, core
      - 0
-     - Slice control. Bit 0 is reserved for the drop-numbering option (reads and writes as a
-       plain bit, no effect in this revision). Bits 2:1 select the event that ``EVENTS`` counts.
-       Bits 31:3 read and write as plain bits.
+     - Slice control. Bit 0 (``DROP_NUMBERING``) makes drop markers take a sequence number (see
+       drop numbering). Bits 2:1 select the event that ``EVENTS`` counts. Bits 31:3 read and
+       write as plain bits.
    * - 2 + s
      - 0x001
      - ``EVENTS``
@@ -434,8 +526,9 @@
      - Slice event count: keys numbered (``CTRL[2:1]`` = 0), copies numbered (1), drop markers
        numbered (2), groups ended by a bank conflict (3). Counted at the group register. A group
        ends by a bank conflict when the first head left out, in order, conflicts with an earlier
-       head and is neither held back by a second key nor beyond the lane limit. Cleared when a new
-       event selection reaches the core, and that cycle's events are not counted. Wraps.
+       head and is neither held back by a second key nor beyond the lane limit. Cleared when a
+       capture changes bits 2:1 of ``CTRL`` in the core, and that cycle's events are not counted.
+       Wraps.
 
 Registers marked core live in the ring domain and have a copy in, or come from, the ``clk``
 domain:
