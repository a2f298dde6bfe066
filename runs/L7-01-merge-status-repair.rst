L7-01 Merge starvation and the status shadow at a reset of clk
==============================================================

Two design faults of release 1.0, both revisions, repaired in one RTL change (commit 4ceb32d)
that was laid out and signed off once (record S7).

Merge starvation
----------------

Pipe 0 stamps its copies 100 ns older than pipes 1 to 3 and every pipe sends one session of
slice 0 on a bank of its own in every cycle. One copy on pipe 2 for pipe 0's bank makes one bank
conflict, which leaves pipe 0's FIFO one key deeper than the others. The merge held a head back
whenever another FIFO's second key and its head were strictly older, however much later that
second key had been accepted. While pipe 0 sent in every cycle its FIFO never drained, and its
second key, always 100 ns older, held the other three heads back until they were more than 100 ns
old. Their FIFOs filled and their credits ran out.

Each FIFO entry now keeps the cycle in which it entered its FIFO, from an entry clock of six bits
that counts every cycle in which a FIFO holds or takes a key. A second key holds back only the
heads that entered no earlier than it. An entry held for 32 cycles is marked expired and counts as
having entered no later than every head, so entries younger than that compare exactly and older
ones fall back to the old rule. A head can wait without bound (behind older heads that conflict on
its bank), and the expiry keeps the compare safe however long it waits. The slice gains 461 flops:
seven bits for each of the 64 entries, and the entry clock.

.. list-table:: Bench ``test=peak``, its last phase (the case above, 4,000 cycles from 50 cycles after the conflict)
   :header-rows: 1

   * - RTL
     - Copies per cycle
     - Worst cycles, transfer to header
   * - release 1.0 (commit 8c8e028)
     - 1.3153
     - 152
   * - commit 4ceb32d
     - 4.0000
     - 18

The standalone run ``+test=conflict_recovery`` gives 1.3142 and 152 on the release RTL and
4.0000 and 19 on the repaired one. The sign-off's bench takes twelve runs at most, so the case
runs as the last phase of ``test=peak``. The slice unit bench models the repaired rule cycle by
cycle, with directed cases for entry order (a second key that entered one cycle before, one cycle
after and in the same cycle as a head) and for expiry (both expired, a second key held 32 cycles,
a head held 41 cycles). Copies of the RTL with the entry-order term dropped, either expiry term
dropped, the same cycle counted as later, and the expiry one cycle early or late each fail it.
The protocol model of the merge keeps the entry order and lets entries expire between any two
cycles; variants in which a same-cycle or an expired second key holds nothing back fail its
ordering property. The model's ordering property also holds with the old rule, so it shows that
the repair keeps ordering, not that the repair is needed.

Status shadow at a reset of clk
-------------------------------

A reset of ``clk`` cleared the source's request and its acknowledge synchronizer, and the shadow
then reloaded in every cycle, while the ring side could still capture the request that it had
sampled before the reset. A status read could then return bits of the old count mixed with zero.
The source now holds the shadow, and starts no transfer, until 64 ``clk`` cycles after its reset
ends. That outlasts the three ``ring_clk`` cycles in which the ring side can still capture, down
to the lowest ring clock of 100 MHz.

The new unit bench ``mts_cdc_unit`` drives the crossing alone and steps a reset of ``clk`` over a
whole status transfer one ``clk`` cycle at a time (65 starts at 125 MHz, 82 at 100 MHz), with
lengths of 1, 2, 3, 5, 8, 10, 30, 100 and 150 cycles. A monitor flags any change of the source
register between the destination's first sample of a rising request and its capture.

.. list-table:: Resets of ``clk`` during a status transfer
   :header-rows: 1

   * - RTL
     - Cases
     - Source changed inside the window
   * - release 1.0
     - 1,323
     - 497
   * - commit 4ceb32d
     - 1,314
     - 0

The configuration direction (ring registers to the core) never failed in 882 resets of
``ring_clk`` at the same phases, on either RTL. The ring clock is at most a quarter of the core
clock, so the core captures a rising request before the next ring edge can change the registers.
A scratch copy with a 1.25 GHz ring clock, outside that rule, failed 15 of 72 cases, which shows
that the monitor can see the fault. The monitor is also bound on every crossing in the hub and
slice unit benches and in the four-state run.

Lockstep
--------

The repair changes outputs, as the specification now states. Each bench run was compared in
every cycle with the first RTL release, and with the previous commit's RTL with only one of the
two changes applied (output mismatches counted by the lockstep wrapper):

.. list-table::
   :header-rows: 1

   * - Run
     - First release
     - Status change only
     - Merge change only
   * - ``core_reset``
     - 22
     - 0
     - 22
   * - ``order``
     - 10
     - 10
     - 0
   * - ``peak``
     - 47,155
     - 47,155
     - 0
   * - ``random``
     - 72
     - 72
     - 0
   * - ``sessions``
     - 18,218
     - 18,218
     - 0
   * - ``time``
     - 43
     - 43
     - 0
   * - the other six runs
     - 0
     - 0
     - 0

Each difference therefore comes from one of the two repairs, and every run passes the bench's own
checks on both sides. ``make lockstep`` compares these six runs with commit 4ceb32d and the
other six with the first release.

Layout
------

The slice, the hub and the top were synthesized and laid out again from the floorplan on the
committed flow, and the drop-numbering ECO was made again on the new slice. The slice keeps its
outline, so the 461 new flops raise its starting utilization from 61.91% to 65.58%, outside the
target's one point (listed in ``signoff/pending``); it routes clean and meets timing at 70.9%.

.. list-table:: Flow figures of the final stage (flow's extraction, SS setup, FF hold)
   :header-rows: 1

   * - Level
     - Synthesized cells (flops)
     - Start / final utilization
     - Setup (ps)
     - Hold (ps)
   * - ``mts_slice``
     - 21,686 (5,297), was 19,658 (4,836)
     - 65.58% / 70.91%
     - +26.2
     - +11.2
   * - ``mts_hub``
     - 73,007 (36,179)
     - 64.09% / 70.83%
     - +24.3
     - +10.7
   * - ``mts_top``
     - 8,160 (3,583)
     - 78.20% / 78.89%
     - +4.7
     - +3.5

The hub's first layout failed the sign-off's electrical check: the place stage's repair had
replaced the buffers of the input ports ``credit[8]`` and ``res_valid[13]`` with rebuffered
fan-out.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1017 s
         fail port_buffers: 2 ports meet logic with no buffer or pad between: credit[8], res_valid[13]

The final stage now puts a buffer behind every input port that drives several cells or one that
is no buffer or inverter (commit e789124). It found those two ports in the hub and none in the
slice or the top; the slice's final DEF came out unchanged. The top was synthesized and laid out
again on the hub's new views. Its final stage took out the one delay buffer that the clock-tree
stage had put at the hub's pin, which made the hub 30.5 ps late on the routed tree, and no
partition needs a chain on this layout.

The ECO on the new slice (ECO-4) changed 12 registers and added one, with 67 cells added, 16
removed, 5 moved and 10 resized (72 added or moved, against 170 for ECO-3); the new flop
``u_control.drop_numbering`` stands on the clock leaf of ``u_control.event_select[0]`` and on
slice chain 0, which goes from 861 to 862 flops.

Sign-off
--------

Every level of both revisions gives SIGNOFF PASS with the release bars on these layouts (record
S7). The sign-off's mutant draws of the changed RTL left four survivors in the new FIFO logic
(runs/S7-release.rst), which no run of that bench showed. ``test=sessions`` now ends with four
directed cases in which the repaired rule fixes the order, each with the acceptance cycles and
sequence numbers it expects:

- a second key that waited about 50 cycles in the FIFO body, so that it has expired, against a
  younger head of its session that entered 45 cycles after it (it must go first), in fourteen
  turns for each pipe so that it is read from every body entry;
- a head held about 52 cycles against an older second key of its session that entered 40 cycles
  after it (the head must go first);
- a second key that enters in the cycle in which a head of its session enters an empty FIFO (the
  second key holds it back), in 64 turns that meet every value of the entry clock;
- a young second key from the body that entered one cycle after a head of its session (it holds
  nothing back), in every slice, pipe and body entry, after two and after three cycles in the
  body.

The sign-off flips a register's output where it is read, its own hold path included, so a
flipped expiry flag toggles while its entry waits and is read right or wrong by the parity of the
wait. The last case therefore reads each entry after waits of both parities.

.. list-table:: Sign-off bench, mutant and coverage checks (``--only bench,mutants,coverage``)
   :header-rows: 1

   * - Draw
     - Bench of commit e789124 (record S7)
     - This bench
   * - ``mts_slice``, all / control
     - 27 of 30 (survivors 1, 15, 17) / 17 of 20
     - 30 of 30 / 17 of 20
   * - ``mts_top``, all / control
     - 28 of 30 (survivors 5, 27) / 17 of 20
     - 29 of 30 (survivor 27) / 17 of 20
   * - coverage, slice lines / branches
     - 99.2% / 98.0%
     - 99.2% / 98.0%

``sessions`` grows from 7,283 to 22,884 cycles, and the other eleven runs are unchanged. Each
mutant was also made in a copy of the RTL: mutant 1 in its netlist form fails ``sessions`` after
a wait of two cycles in the body and passes after one of three, and with both waits in the bench
it fails either way. In copies with one fault in one body entry's expiry flag, written as 1 on a
write or flipped, the bench catches all 224 slice, pipe and entry positions. A flag that is never
set is caught in all 56 positions of slice 0 but in only 7 of the 168 of slices 1 to 3. The whole
sign-off runs were not repeated with this bench, so its gate-level runs and the ECO
configurations' draws have not seen it.

What was not checked
--------------------

- The entry clock's compare modulo 64 and the expiry of a head are checked by the slice unit
  bench, not by the protocol model, which keeps no entry cycles.
- In the slice unit bench and the four-state run a monitor's error fails the run through the
  simulator's exit status only, while the bench's own verdict line still reads pass; a missing
  bind target there is a warning. The hub unit bench checks its monitors by name.
- Resets of 1 to 3 cycles in the sweep are shorter than the reset that the integration notes ask
  for, and were kept because they are the hardest case for the source.
