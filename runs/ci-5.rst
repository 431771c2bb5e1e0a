ci-5: the test command from a clean clone of 305fff5
====================================================

``.ci/run`` in a fresh clone of commit 305fff5 with an empty build folder,
an empty HOME and ``CI=true``, with all 15 cores and no other work on the
machine: 32 steps passed and none failed, in 3804 s (63 min 24 s); the
machine had at most 18 GB in use.

::

   PASS own-checks-rejects (57 s, 1 threads)
   function-celle_d2d           PASS         0     2690        6
   function-d2d_link            PASS         0     3804        3
   duration 3804 s (63 min 24 s)
   32 passed, 0 failed

The own checks' self-test, which failed in ci-4, now runs after the top's
layout and passes. With 6 threads the top's function run ended at 2690 s
against 3682 s with 5 in ci-4, and the partition's, with 3 threads, is now
the last step to end: its bench check alone took 3035 s. The aim of 30
minutes is not met. Giving the partition's function run more threads once
the layout chain is done would shorten it; the scheduler fixes each step's
threads at launch, so that is not tried yet.
