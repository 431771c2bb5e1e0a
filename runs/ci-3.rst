ci-3: the test command with its steps side by side, from a clean clone
=====================================================================

``.ci/run`` in a fresh clone of commit aff59f0 (on main as f26bc63, the same tree with a reworded message) with an empty build folder,
an empty HOME and ``CI=true``: all 30 steps passed (``30 passed, 0 failed``,
exit 0) in 3191 s (53 min), against 71 min for run ci-2. The run had a
budget of 8 cores (``CI_CORES=8``) and was held to 8 of the machine's 15
CPUs with ``taskset``, while other work kept the machine's load average near
20, so it shared those CPUs too. CI itself runs with all 15 cores.

The function runs now add coverage, and both levels pass it (lines 99.3%
and branches 98.3% in the partition, 99.3% and 98.5% at the top). The
partition's mutants stay open at 25 of 30, as ``signoff/pending`` lists;
the top's pass. The clone had no lock folder beside it, so the lock check
read N/A. The route checks read the same figures as ci-2 (0 router
violations, setup +21.7 and +8.6 ps, hold +0.5 and +0.4 ps).

Where the time went
-------------------

In ci-2 every step ran after the one before. The two function runs took
1445 s of the 4261 s, the layout chain (synthesis, placement, routing,
repair, GDS and views of both levels) 1442 s, and the four early sign-off
runs 1074 s. Of the top's placement step (692 s), about 10 minutes is the
floorplan, which runs on one thread. The equivalence proofs, self-tests,
scan and reset runs took the remaining 300 s.

What changed
------------

* Steps run side by side within a core budget, each with its thread count
  fixed at launch, and each once its prerequisites have ended.
* The layout chain runs as before, one stage after the other. A check of a
  built stage starts as soon as that stage is done, while the chain goes
  on: the partition's checks run during the top's placement.
* A check names the database of the stage it reads with ``make -o``, so it
  never rewrites the content stamps of a stage that the chain is running.
* Both function runs go side by side.
* ``build/ci/record.txt`` holds the commit, the budget, each step's verdict,
  start, seconds and threads, the duration and the machine's peak memory in
  use.

Steps
-----

Start and seconds of ci-3 are counted from the start of ``make ci``.

.. list-table::
   :header-rows: 1

   * - Step
     - ci-2 (s)
     - ci-3 start (s)
     - ci-3 (s)
     - ci-3 threads
   * - synth-d2d_link
     - 16
     - 0
     - 13
     - 3
   * - synth-celle_d2d
     - 6
     - 0
     - 6
     - 3
   * - place-d2d_link
     - 33
     - 13
     - 69
     - 3
   * - route-d2d_link
     - 390
     - 82
     - 575
     - 3
   * - place-celle_d2d
     - 692
     - 657
     - 723
     - 3
   * - route-celle_d2d
     - 305
     - 1380
     - 358
     - 3
   * - function-celle_d2d (now with coverage)
     - 971
     - 0
     - 3190
     - 2
   * - function-d2d_link (now with coverage)
     - 474
     - 6
     - 1390
     - 3
   * - early-placed-celle_d2d
     - 522
     - 1396
     - 615
     - 3
   * - sim-cells (kit cell list, new)
     - 
     - 1738
     - 2
     - 1
   * - sim-reset-rtl
     - 2
     - 1740
     - 4
     - 1
   * - equiv-d2d_link
     - 26
     - 1738
     - 52
     - 2
   * - early-synth-d2d_link
     - 127
     - 1790
     - 272
     - 2
   * - equiv-celle_d2d
     - 8
     - 2011
     - 10
     - 4
   * - early-synth-celle_d2d
     - 170
     - 2021
     - 238
     - 3
   * - floorplan-check-d2d_link
     - 4
     - 1744
     - 5
     - 1
   * - floorplan-check-rejects
     - 7
     - 1749
     - 9
     - 1
   * - early-placed-d2d_link
     - 255
     - 2062
     - 375
     - 3
   * - route-check-d2d_link
     - 0
     - 1758
     - 0
     - 1
   * - equiv-final-d2d_link
     - 29
     - 2259
     - 32
     - 3
   * - equiv-final-rejects
     - 122
     - 2291
     - 126
     - 3
   * - own-checks-rejects
     - 34
     - 1758
     - 29
     - 1
   * - sim-scan-d2d_link
     - 5
     - 1787
     - 8
     - 1
   * - sim-scan-rejects
     - 15
     - 1795
     - 25
     - 1
   * - floorplan-check-celle_d2d
     - 5
     - 1820
     - 6
     - 1
   * - route-check-celle_d2d
     - 0
     - 1826
     - 0
     - 1
   * - equiv-final-celle_d2d
     - 13
     - 2417
     - 12
     - 3
   * - sim-scan-celle_d2d
     - 12
     - 1826
     - 21
     - 1
   * - sim-reset
     - 6
     - 1847
     - 9
     - 1
   * - sim-reset-rejects
     - 12
     - 1856
     - 20
     - 1
   * - whole run
     - 4261
     - 
     - 3191
     - 8 cores

The equivalence steps of ci-2 had the tool's name, and are the ``equiv-``
steps here.

The top's function run was the last step to end. It started beside both
syntheses, got the 2 cores they left free and kept them for 53 minutes.
The layout chain ended at 1738 s on 3 threads. With the budget held by the
chain and both function runs, the partition's checks did not start until
the top was routed. Commit 875894c therefore starts both function runs
first, with their threads fixed at a third and a fifth of the budget (5 and
3 of 15 cores). On 8 cores that gives the same 2 and 3 threads as here. The
commit after it runs the equivalence proofs at their own thread counts, 8
and 6, in place of the 2 to 4 that the test command set here, so that the
test command sets none of the prover's own settings.

The duration on 15 cores was not measured. Each part was, on its own: the
layout chain took 1442 s on 8 threads in ci-2, the top's early run after
placement 522 s, and the top's function run with coverage took 1141 s on 8
threads (see below). The 30-minute aim therefore rests on the top's
function run finishing within the layout chain on 5 threads, which no run
has shown.

The process tree of the rehearsal used at most 8.8 GB (sampled every 15 s).
The record's figure, 46 GB, is the whole machine's memory in use and counts
the other work on it.

The sign-off target
-------------------

``make signoff`` was not run to completion in this work. It was checked
three ways:

* ``make -n signoff`` prints the script's command line alone.
* ``make signoff SIGNOFF_DRY=1`` lists the seven steps and runs none.
* In the clone, after the rehearsal, ``make signoff`` with the sign-off
  command replaced by a stub that printed ``SIGNOFF OPEN`` (exit 0) for the
  partition and ``SIGNOFF FAIL`` (exit 1) for the top. Both layout steps
  found everything up to date, both stubbed runs were counted as failed,
  the own checks ran for real and failed (295 s), the scan and reset runs
  passed, the target exited 2 and the summary was written.

An earlier draft of the target named ``$(MAKE)`` in its recipe, and
``make -n signoff`` then ran that recipe, since make runs such lines under
``-n``. Both whole sign-off runs went ahead, one after the other, on an
empty build folder in a work tree and failed on the missing layout after
the function checks alone (614 and 1141 s on 8 cores, with coverage). Their
``--record`` rewrote ``runs/signoff.csv`` there, and that change was
discarded. The recipe now names no ``$(MAKE)``.

The own checks in that stubbed run read the layouts that the rehearsal
built (the committed flow, layout top-25):

::

   FAIL core_clk insertion: 267.0 ps at u_tx_path.u_egress_queue.u_line_low.u_macro/clk, limit 200 ps
   FAIL hold core_clk: -8.2 ps
   FAIL hold: worst -8.2 ps from req_data[340] to u_request_port.input_data[340]$_DFFE_PP_/D
   FAIL hold scan_clk: -611.0 ps
   FAIL core_clk insertion: 684.0 ps at u_counter_bank.g_link[0].u_sram.u_macro/rclk, limit 650 ps
   FAIL u_link0 core_clk to pin: 405.7 ps, limit 360 ps

The line store clock (267.0 ps), the shift-mode hold and the plan's budgets
to the partition pins are pending rows of run checks-5, which read them on
layout top-22 (shift hold -571.7 ps, up to 378.0 ps to a pin). The flat
top's hold of -8.2 ps at FF is on ``req_data[340]``, the fabric input of the
top-25 pending row, where sign-off's run of slack read -2.6 ps. The core
clock insertion of 684.0 ps against 650 ps is new, since run checks-5 read
649.6 ps on layout top-22. None of these were looked into here.

Not checked
-----------

* The test command on 15 cores, and the two commits after aff59f0 (the
  launch order of the function runs and the proofs' thread counts), which
  were checked only with make and the sign-off command replaced by stubs
  that sleep.
* The lock check in CI, since the clone had no lock folder beside it.
* The install branch of ``.ci/run``, since every package was present.
* A whole run of ``make signoff`` with the real sign-off command on a built
  layout.
