--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -152,6 +152,85 @@
        last accepted write takes effect.
      - bench ``test=ring``
 
+Drop-numbering review
+---------------------
+
+The plan of the drop-numbering ECO was reviewed against the requirements and the specification
+and interface pages with the change written in, without the RTL or the testbench. The bench runs
+named below form the ECO's verification plan in the specification and are not yet in the bench.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 6 34 8 30 22
+
+   * - Id
+     - Failing case
+     - Severity
+     - Fix
+     - Covered by
+   * - D1
+     - ``CTRL[0]`` set, reset of ``clk`` alone, a drop marker and a later copy of one session
+       offered in the first ready cycle. At a ring clock of 75 MHz or less the slice captures the
+       bit after their group reaches S3, so the copy gets 1 gap 1 instead of 2 gap 1.
+     - medium
+     - ``ring_clk`` must run at 100 MHz or faster, which leaves 18 core cycles. The second flop
+       that the plan kept in reserve is dropped, because the ECO allows one flop.
+     - bench ``test=eco_slow_ring``
+   * - D2
+     - Which keys may follow either rule after a ``CTRL[0]`` write was bounded by group
+       formation and the core's capture, which the ports do not show, and a drop marker can wait
+       in its FIFO for any time.
+     - medium
+     - The window is stated at the ports. Keys accepted more than 40 ns after the node takes
+       the write follow the new rule, copies whose header was presented before it follow the old
+       one, and each session switches once, in numbering order.
+     - bench ``test=eco_toggle``
+   * - D3
+     - A ``CTRL`` write that changes only bit 0 did not say whether ``EVENTS`` is cleared.
+     - medium
+     - As in the base, only a capture that changes bits 2:1 clears ``EVENTS``, and the ECO keeps
+       that.
+     - bench ``test=eco_toggle``
+   * - D4
+     - With the bit set between two copies of a session, the stated relation "step equals one
+       plus ``gap``" gave 3 where the rule gives 2.
+     - low
+     - The relation is limited to drop markers all numbered with the bit set, and the step
+       across a change is stated.
+     - bench ``test=eco_toggle``
+   * - D5
+     - The two pages gave two different times at which the core takes the bit.
+     - low
+     - One wording: on the rising request, two or three core cycles after the node takes the
+       write.
+     - bench ``test=eco_toggle``
+   * - D6
+     - The new select was called parallel to the count, but it follows the count and adds about
+       one gate level to the S3 to S4 term paths. The assign loop is not changed.
+     - low
+     - Wording corrected. The S3 to S4 slack is taken from the ECO's timing run, and ORing each
+       copy bit with ``drop_numbering`` before the count replaces the select if it is short.
+     - ECO timing run of the slice
+   * - D7
+     - The specification justified the new term by a case number of the first review.
+     - low
+     - The rule is stated alone. The full rank is the intended outcome of the option, unlike
+       case O3 of the base.
+     - wording only, no test
+
+The review worked these cases through the plan and found them correct: groups of one to four keys
+of one session with every mix of copies and drop markers, both bit values and bases up to the
+2^32 wrap (180 cases on a small model of the S3 terms), the interface page's tables by hand,
+forwarding from the three groups ahead in 200,000 random runs with the bit switching at group
+boundaries (the model's checks were seen to fail on three mutants of the terms and the
+forwarding), a ``CTRL`` read and a refused second write during the switch, a reset of
+``ring_clk`` alone with the bit set, a reset of ``clk`` alone at 125 MHz, outputs equal to the
+base with the bit clear, and the cell budget (36 to 48 cells and one flop, within the plan's 60
+and the 250 allowed). It did not check the constraints of the crossing into the new flop, whether
+the scan chain of ``event_select`` has room for one more flop under 950, or a capture edge that
+meets a reset of ``ring_clk`` at a quarter of the ``clk`` frequency, which the base handshake
+decides and the ECO does not change.
+
 Faults found after release 1.0
 ------------------------------
 
