L4-06 Mutant survivors and the bench
====================================

The sign-off's mutant check was run on all three configurations with the RTL in the tree,
including the clock gates then being added to the slice and to the memory wrappers. It left 15
survivors: 4 at the top, 7 in the slice and 5 in the hub. Each was traced to the stimulus or check
that the bench lacked. Five got a new test and are now caught. The other ten change no value that
the specification fixes, so no test written from it can catch them. They are listed below with
the reason and count as survivors. The second run at the top drew one new survivor (top 5), after
the slice RTL had changed under the draw, and it also got a test.

Survivors caught by new tests
-----------------------------

Hub 92 (``mts_hub_tod.v``, ``drain`` stuck at 0 in ``drain && !settled``). The hub then freezes
the header seconds for two cycles after a load, not for the whole drain, so copies that passed I2
before the load are stamped from the new time of day. The stamp check allowed the live time of day
as well as the time from before the load for any header shown near a load. A header shown inside
the drain of a copy that passed I2 before the load now has to carry the time from before the load,
as the interface states. ``test=time`` steps the time of day back by three seconds with copies in
flight, which moves their 48-bit seconds by 64 and fails the mutant::

   BENCH FAIL pipe 3 copy of cycle 803 session 2143: stamp 2882400004.800033460 range_error 0,
   expected 2882400068.800033460 range_error 0 (1 choices)

Slice 2 (``mts_slice_control.v``, ``ctrl[2]`` stuck at 0 in ``ctrl[2:1] != event_select``). A new
selection that differs from the old one in bit 2 alone (0 to 2, 1 to 3) is then never taken, and a
rewrite of selection 2 or 3 clears the count. The bench only changed selections in ways that still
ended right, and it restarted its lower bound on every ``CTRL`` write. ``test=ring`` now moves slice
0 from 0 to 2 and slice 1 from 1 to 3, rewrites the selections of slices 2 and 3 with other upper
bits, sends traffic and reads every ``EVENTS``. The lower bound now restarts only when the
selection changes, because the count is cleared only then.

Slice 20 (``mts_slice_group.v``, ``precedes[8]`` stuck at 0 in the ``copy_between`` term). A drop
marker on pipe 2 is then counted into the gap of a later copy on pipe 1 even when a copy on pipe 0
lies between them. The bench had one group of copy, drop and copy. ``test=sessions`` now sends one
session on all four pipes in one group for each of the 24 orders of the pipes, with drop markers at
ranks 0 and 2, 0 and 3, and 0 and 1, and the order check fails the mutant on the gap count::

   BENCH FAIL session 2615: gap 2 of seq 2 exceeds the drop markers before it

Slice 24 (``mts_slice_merge.v``, ``second_valid`` of pipe 1 stuck at 0 in the blocking term). A
second key of pipe 1 then no longer holds back a younger head of another pipe. The second-key
scenario only had the second key on pipe 0. ``test=sessions`` now repeats it for every ordered pair
of pipes, and the pair of pipes 1 and 2 fails the mutant::

   BENCH FAIL second key of pipe 1 before pipe 2, head held 2 cycles of cycle 823: seq 2 gap 0,
   expected seq 1 gap 0

Slice 109 (``mts_cdc_config.v``, ``reload`` stuck at 0 in ``core_ready``). The slice's node then
answers accesses to its core registers as soon as it sees the core active, before the reload has
ended. The bench counted an access as either refused or answered from 16 ns after the end of a
core reset until well after ``desc_ready`` rose. It now requires a refusal until 66 core cycles and
five ring cycles after the reset pin rises: two cycles of the synchronizer, 64 until the core shows
itself active, one ring cycle to see that, and four of the reload's "about five". ``test=core_reset``
sends a word every ring cycle across that interval after its short reset::

   BENCH FAIL ring word 880000000000 came back as c80000000002 at 2149 ns, expected 880000000000

Top 5 (``mts_slice_fifo.v``, bit 25 of one body entry stuck at 0 on the read of slice 3's FIFO for
pipe 1). A key read from that entry then looks 33.5 ms older. The FIFO scenario sent keys of
different sessions, whose order is free. ``test=sessions`` now fills each FIFO of every slice
behind older keys of its bank, so that its keys leave through every body entry, and gives each of
them a slightly older twin of its session on a third pipe, accepted no later. The order check
fails the mutant::

   BENCH FAIL session 2879: two copies numbered against a fixed order

This test was added after the second sign-off run. It was shown on the bench built over that
run's mutated top netlist (mutant 5 fails ``test=sessions``, the unmutated selection passes all 12
runs), but the sign-off's mutant check was not run again with it.

Survivors that no specified output shows
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no output differs
   * - top 27
     - ``mts_hub_ingress.v``, bit 3 of ``credits[s]`` stuck at 0 in the ``home`` compare with 16
     - A credit count never exceeds 16, so it never has bits 4 and 3 both set, and the compare
       with 16 gives the same result for every reachable value.
   * - top 90
     - ``mts_hub_ingress.v``, ``transfer`` stuck at 1 in the enable of skid entry 1
     - Entry 1 is then written in idle cycles too, but only while the next write is due to it. I1
       never holds two descriptors, so entry 1 is then free.
   * - top 94 (95 in the second run)
     - ``mts_cdc_bus.v``, ``req_rise`` inverted in the capture of a slice's event count copy
     - The ring copy follows the shadow a few ring cycles sooner. Every value it shows is a core
       count of the last 60 ns, which is all the interface fixes.
   * - top 99 (100 in the second run)
     - ``mts_slice_lanes.v``, the S7 data gate enabled in every cycle
     - The S7 data then also loads in cycles without a result, but the spine takes results and the
       select takes S7 only with a valid. The slice's own ``res_data`` port is not a port of the top.
   * - slice 95, 105
     - ``mts_sync2.v``, reset value 1 in either stage of the core side's request synchronizer
     - The core captures ``CTRL`` once more as the reset ends. The value is the one the reload
       brings about 100 cycles later, and no key reaches a slice before the banks are initialized.
   * - slice 103
     - ``mts_cdc_config.v``, ``idle`` stuck at 1
     - A write is accepted only while no transfer is open, so the change matters only for a reload
       that meets an open transfer after a core reset. The core then takes the same ``CTRL`` and
       only the end of the reload moves. No run was made to show this.
   * - hub 10
     - ``mts_cdc_bus.v``, ``req_last`` of the status copy held in reset
     - The copy is then taken in every ring cycle of an open request, while the shadow holds still.
       It differs only in the ring cycles after a core reset begins, where a zero and the count
       from before the reset are both allowed.
   * - hub 14
     - ``mts_hub_ingress.v``, the pipe's ``drain`` reset to 1
     - The drain ends a few cycles after the reset, long before ``desc_ready`` can rise.
   * - hub 25
     - ``mts_hub_ingress.v``, ``park_used - 1`` read as ``park_used`` in ``park_full``
     - Parking rows and result-queue entries are taken and freed together, so 62 rows in use leave
       some slice with 16 entries and the queue limit already holds ``desc_ready`` low.
   * - hub 28
     - ``mts_clock_gate.v``, inverted clock at one result queue's root gate
     - The rows are written half a cycle early with the same data, into rows not yet read.

The sign-off replaces a survivor only when its proof finishes within about a minute. These proofs
did not finish on designs of this size. Mutants 94 and 10 show at the ports as a cycle shift of a
status copy. Only a stated lower bound on a status copy's age could catch them, and the interface
gives an upper bound alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutants, all
     - Mutants, control
     - Survivors
   * - ``mts_top`` before
     - 29 of 30
     - 17 of 20
     - 27, 90, 94, 99
   * - ``mts_top`` after
     - 29 of 30
     - 17 of 20
     - 5, 27, 90, 95, 100
   * - ``mts_slice`` before
     - 27 of 30
     - 16 of 20
     - 2, 20, 24, 95, 103, 105, 109
   * - ``mts_slice`` after
     - 30 of 30
     - 17 of 20
     - 95, 103, 105
   * - ``mts_hub`` before
     - 26 of 30
     - 19 of 20
     - 10, 14, 25, 28, 92
   * - ``mts_hub`` after
     - 26 of 30
     - 20 of 20
     - 10, 14, 25, 28

Each kill above was first shown on the bench built over the sign-off's mutated netlist of that
configuration, with the unmutated selection passing every run. After the last bench change
``make lockstep`` passes all 12 runs against the first RTL release. The top's coverage, run before
the test for top 5 was added, is 99.65% of lines (569 of 571) and 99.09% of branches (217 of 219),
against 90%.

Not checked
-----------

The sign-off's mutant and coverage checks were not run again after the test for top 5, and the
coverage of the slice and hub configurations was not run. The equivalence arguments above were
not proved by a tool, and mutant 103 was not simulated in the
case that it changes. The kills were not repeated on gate-level netlists. The bench still drives
``ring_clk`` at 125 MHz only, so the ordering of a slice's reload against its first keys at a
slower ring clock is not exercised.
