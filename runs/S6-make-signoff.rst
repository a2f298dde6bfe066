S6 Release 1.0, sign-off as one command
=======================================

Release 1.0 was built and signed off again from a clean checkout of commit b2234cd, whose layout
inputs are those of the release (commit e0fbce5), by one command:

.. code-block:: text

   make -j2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6

The checkout stood beside the locked files, so the lock check ran and passed at every level. The
command exited 0 after 10,421 s (174 minutes), with two sign-off runs side by side at six cores
each and layout trials at four cores on the same machine. Its final DEFs have the md5 of the
release layouts (``6_final.def`` of the slice ``ca592d92``, the hub ``b7103ae3``, the top and the
ECO top ``afd29f20``, the ECO slice ``8ef24b56``).

.. code-block:: text

   SIGNOFF PASS mts_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mts_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mts_hub: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mts_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   ...
   eco-own-checks               pass  1123 s
   ci: 14 passed, 0 failed

Every figure equals record S5: setup and hold of the slice +23.3 / +11.4 ps, the hub +20.0 /
+10.6 ps, the top +4.6 / +1.9 ps, the ECO slice +12.1 / +11.4 ps; power 28.4, 99.0 and
220.2 mW (the ECO top 220.4 mW); flat timing func SS +4.5 / +23.1 ps, func FF hold +1.2 ps,
shift SS +420.9 ps, shift FF hold +8.9 ps.

An earlier ``make -j2 signoff`` of the same release, on commit e0fbce5, ran the own checks beside
the sign-off runs, and seven of them failed on reports that were not yet written, although every
run passed. The own
checks now depend on the verdict files, which a run writes on PASS and on FAIL, so they start
once every run has ended, and none of them starts a run. The clock-spread check was added after
this run and did not take part in it (its figures on these runs are in
runs/L6-01-clock-balance.rst).
