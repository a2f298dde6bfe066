L9-02 Partition clocks trimmed to the top's own registers
=========================================================

``make clock-spread`` holds each partition's mean register clock arrival within 5 ps of the top's
own registers' at SS and FF in flat timing. Release 1.0.1 met it at SS (4.8 ps at worst) and missed
it at FF by 7.9 ps; release 1.0.2 missed it at both corners, by up to 11.6 ps at SS and 12.4 ps at
FF.

Cause
-----

The top's final stage hung each partition's clock pin behind a chain of whole BUFx4 stages,
rounded to the stage, and a stage measured 33 to 37 ps on the routed tree. A chain stage stood at
the pin and drove it, so the slew at the pin was slower than the slice's timing view assumes. On
the first top laid out with the slices of commit ebf047d (the flow's script of commit 95125f0):

.. code-block:: text

   FAIL clock spread func SS: outside 5.0 ps of the top's own mean: u_hub -6.96 ps, u_slice0 -27.44 ps, u_slice1 +34.03 ps, u_slice2 -32.05 ps, u_slice3 -30.24 ps
   FAIL clock spread func FF: outside 5.0 ps of the top's own mean: u_slice0 -15.95 ps, u_slice1 +11.56 ps, u_slice2 -21.84 ps, u_slice3 -20.16 ps

``u_slice1`` is the one behind a chain stage at its pin: its registers sat 18.5 ps later in flat
timing than the flow's timing with the views said, against 7.8 ps for the slices driven by the
tree's BUFx12 leaf.

Fix
---

Commit e587235:

- Each partition's chain stands ahead of the tree's leaf buffer that drives the partition's pin
  alone, so that the pin keeps its strong driver.
- On the routed tree the final stage gives each such leaf the size, from BUFx8 to BUFx16f, that
  brings the partition's registers nearest its aim.
- After the final extraction, each partition's leaf and chain buffers take the threshold
  voltage, L, R or SL, that brings its registers nearest the aim, timed on that extraction. The
  three flavours share a footprint and pins, so the routed wires and the extraction still hold.
- The aims, in the top's settings, carry what flat timing reads beyond the views. They come from
  the first trial below: flat timing put the slices' registers 6.3 ps later than the flow's
  timing and the hub's 3.0 ps, and against the top the slices land up to 3.9 ps earlier at FF
  than at SS and the hub 7.0 ps later.

Each trial was timed by the sign-off command's timing group alone on the top (``--only timing``),
with the slice's run of the same group and the hub's run of record S8, whose layout is the same,
and ``make clock-spread`` on those runs.

.. list-table:: Partition mean less the top's own mean in flat timing (ps)
   :header-rows: 1

   * - Top
     - Corner
     - ``u_hub``
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - whole BUFx4 stages, chain at the pin
     - SS
     - -6.96
     - -27.44
     - +34.03
     - -32.05
     - -30.24
   * - 
     - FF
     - +0.47
     - -15.95
     - +11.56
     - -21.84
     - -20.16
   * - trial 1: chain ahead of the leaf, threshold-voltage trim, aims -7.4 and -7.9 ps
     - SS
     - -7.62
     - -0.69
     - -3.25
     - -2.30
     - -0.46
   * - 
     - FF
     - -0.60
     - -0.97
     - -3.44
     - -6.09
     - -4.32
   * - trial 2 (commit e587235): leaf sizes as well, aims -6.5 and -5.3 ps
     - SS
     - -2.95
     - -2.26
     - +0.34
     - +0.37
     - -3.67
   * - 
     - FF
     - +1.81
     - -0.30
     - -1.17
     - -4.50
     - -4.91

In trial 1 the hub had no chain, and its leaf's R flavour was 12.5 ps slower than its L, so the
trim could come no nearer than 3.2 ps to its aim. Trial 2 passes at both corners, with 0.09 ps to
spare at ``u_slice3`` at FF. The final stage's trim reported every partition within 2.1 ps of its
aim:

.. code-block:: text

   trim_blocks: u_hub registers +2.0 ps from the aim of -6.5 ps, with BUFx8_ASAP7_75t_L
   trim_blocks: u_slice0 registers -1.5 ps from the aim of -5.3 ps, with BUFx4_ASAP7_75t_SL BUFx10_ASAP7_75t_L
   trim_blocks: u_slice1 registers +1.5 ps from the aim of -5.3 ps, with BUFx4_ASAP7_75t_L BUFx10_ASAP7_75t_L
   trim_blocks: u_slice2 registers +2.1 ps from the aim of -5.3 ps, with BUFx4_ASAP7_75t_L BUFx10_ASAP7_75t_L
   trim_blocks: u_slice3 registers -2.1 ps from the aim of -5.3 ps, with BUFx4_ASAP7_75t_SL BUFx10_ASAP7_75t_L

The top of trial 2 timed +21.6 ps of setup and +5.1 ps of hold in the same timing run (the flow's
figures +8.8 and +3.4), and its layout is the same at six and eight threads.

The trim aims at SS only. The corners' difference at each partition enters through the aims, so
a layout whose tree differs from this one may land a few ps otherwise at FF.
