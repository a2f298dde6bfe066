L4-08 Flat timing with stitched parasitics
==========================================

After the whole sign-off runs of runs/S3-signoff.rst, flat timing missed func SS setup by 12.2 ps
in both revisions, on the pipe inputs through the hub into its egress registers. The path report
showed the cause in the capture clock. Each level's parasitics were read on their own (the top's
file, then each partition's with ``read_spef -path``), so a net that crosses a partition's edge
kept only one level's part. The top's last clock buffer before the hub drove 2.9 fF in the flat
design, while the whole net holds 11.1 fF (the top's wire, and 7.3 fF of the hub's own wire from
its clock pin to its root buffer). The hub's registers were therefore clocked about 19 ps early in
the flat design, which made setup into the hub pessimistic and hold into it optimistic. The
annotation report had said as much (5,697 partially annotated drivers), but the check did not
judge it.

``scripts/spef_stitch.py`` now writes one SPEF per corner from the sign-off runs' files. Each
partition's port net is merged into the top's net at the partition pin, where the two nodes become
one internal node. Nets inside a partition take the instance's path, and coupling capacitors keep
both their nodes. The flat check reads that file alone and fails on any reader warning and on any
partially annotated or unexplained unannotated driver. Drivers with an open output (HB1 cells fed
by a tie cell, six in the top, 40 in the hub, seven in each slice) or with a net that reaches no
other pin (three unused full-adder outputs in each ECO slice) have no wire and are counted in the
report. ``make flat-timing-selftest`` leaves the slice's clock port net out of the stitched file
and sees the session fail with four drivers not annotated.

.. code-block:: text

   clkbuf_leaf_0_clk/Y        load     slew    delay   arrival
   per-level reads          2.878 fF  13.4 ps  29.0 ps  837.6 ps
   stitched                11.059 fF  27.9 ps  32.7 ps  841.3 ps
   top's own sign-off run  11.063 fF  27.5 ps  33.8 ps  842.4 ps

The stitched nets were compared with their pieces on four nets (the clock into the hub, a pipe
input into the hub, a ring wire from one slice to the next and a hub output to a top port): the
total capacitance is the sum of the pieces, and the node count is the sum less the joined nodes.

.. list-table:: Flat timing, worst slack (ps), sign-off runs of runs/S3-signoff.rst
   :header-rows: 1

   * - Parasitics
     - func SS setup
     - func SS hold
     - func FF setup
     - func FF hold
     - shift SS setup
     - shift SS hold
     - shift FF hold
   * - per level (f1bc590)
     - -12.2
     - +18.8
     - +178.0
     - +0.047
     - +377.6
     - +33.2
     - +11.4
   * - stitched, base (573673e)
     - +5.3
     - +18.8
     - +189.6
     - +2.9
     - +372.9
     - +33.2
     - +11.4
   * - stitched, ECO revision (573673e)
     - +5.3
     - +18.8
     - +189.6
     - +2.9
     - +372.9
     - +33.2
     - +11.4

The worst setup path is the one that failed before (``p0_hdr_ready`` into
``u_hub/g_pipe[0].u_egress.out_header[58]``), and +5.3 ps is within 0.5 ps of the top's own run on
it (+5.8 ps). The worst hold at FF is now a spine path inside the top
(``u_spine_hub.g_res[3].data[30]`` into ``u_spine_slice2.g_pipe[3].result[30]``). No budget and no
layout changed. The hub's minimum input delay of -20 ps on its result data was derived from the
per-level reads (runs/L4-03-flat-timing.rst), whose early hub clock made hold into the hub look
easier than it is. Hold passes with it in the stitched runs, and it stays as it is. The stitched file is made again only when the
content of the runs' parasitics or of the script changes.
