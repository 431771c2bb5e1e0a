ci-4: the test command at the last landing, one step failed
===========================================================

CI ran the test command on commit b233737 with all 15 cores. 31 steps
passed and one failed, in 3682 s (61 min 22 s), against an aim of 30
minutes; the machine had at most 17 GB in use.

::

   FAIL own-checks-rejects (15 s, 1 threads)
       FAIL input: /check/work/main/build/checks/bad/missing.v is missing or empty
       FAIL core_clk insertion: 259.5 ps at u_tx_path.u_egress_queue.u_line_high.u_macro/clk, limit 200 ps
       self-test: check_clocks failed without "FAIL u_link2 core_clk total"
   duration 3682 s (61 min 22 s)
   31 passed, 1 failed

Cause and fix
-------------

The own checks' self-test feeds the top's clock check a bad source latency
and expects the total of ``u_link2`` to fail. The step depended on the
partition's layout alone, so CI started it at 354 s, when the top had only
begun placement (its routing ended at 860 s). The clock check then failed
on the missing top database, not on the bad latency, and the self-test
rightly counted that as a miss. In the working build the top is always
there, which is why the self-test passed there. The step now waits for the
top's layout too (commit f7a28bf), and the bad latency is 700 ps, over the
650 ps limit by itself on any layout. ``make own-checks-selftest`` passes in
the working build (58 s).

Duration
--------

The last step to end was the top's function run (lock, design, bench,
coverage, mutants), whose mutant check is the longest step. It now takes 6
threads of 15 rather than 5 (commit 919092d); the layout keeps its 6, so
its results repeat. No CI run has been made since, so the new duration is
not known.
