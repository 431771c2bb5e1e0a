fn-1: sign-off's function checks after the new tests
====================================================

Commit a2f541b adds a counters case for writes counted as link 2 goes down
(record mut-4) and RTL assertions for the partition's survivors 25, 95 and
98 (record mut-5). Sign-off's function checks (``--only
lock,design,bench,coverage,mutants``, as CI runs them) ran in a fresh clone
of that commit, the partition with 3 threads and the top with 4, while the
top's whole run of rel-2 went on. Synthesis of both levels in that clone
gave netlists equal byte for byte to those of commit f7a28bf (run rel-2).

::

   d2d_link   PASS  bench        25 of 25 items passed   the runs took 54 s in all
   d2d_link   PASS  coverage     3 of 3 items passed
   d2d_link   PASS  mutants      2 of 2 items passed     26 of 30 (1 proved equivalent), 18 of 20 in control
   celle_d2d  PASS  bench        52 of 52 items passed   the runs took 56 s in all
   celle_d2d  PASS  coverage     3 of 3 items passed
   celle_d2d  PASS  mutants      2 of 2 items passed     28 of 30, 20 of 20 in control
   celle_d2d  note: survivor 7 (all): u_link3.u_tx_path.u_egress_queue.stage_move stuck at 1
   celle_d2d  note: survivor 28 (all): u_link0.g_lane_reset[3].u_lane_reset_sync.stage1 is never reset

Both levels drew the same mutants as in rel-2. The top's control draw now
catches survivor 106, so it rose from 19 to 20 of 20. The partition's
survivors are unchanged (9, 13, 19, 25; 95 and 98), as record mut-5 expects,
since sign-off strips the assertions that catch them in RTL runs.

Not run
-------

Gate-level simulation (``gatesim``) of the new counters case, and every
check of the layout. The lock check was not applicable, since the clone has
no lock folder beside it.
