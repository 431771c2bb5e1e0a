Release 1.1 candidate
=====================

The design at commit 71c4d0e is the candidate for release 1.1: the RTL, the
constraints and the flow that build layouts link-15 (``d2d_link``) and
top-42 (``celle_d2d``). It is not declared a release. One ``make signoff``
from a clean clone of that commit (run rel-4) did not give SIGNOFF PASS at
either level: the partition's whole run passed 24 checks and failed four on
a time-out of its timing audit, and the top's whole run was stopped
unfinished. The top's two rate goals fail with uniformly random line
addresses and stand in ``signoff/pending``, so exit criterion 3 is missed
even once both levels pass their other checks.

Release 1.0, declared at commit 58b0ed9 (run rel-3, both levels SIGNOFF
PASS), stands as it was signed off, with two defects of the partition that
this candidate mends, and with its rate criterion judged on consecutive
line addresses only:

* completions taken from a good header flit were lost when the next flit, or
  any other cause, took the link down before they had left the completion
  queue, so the top stranded performed writes and released their fences
  with ``fence_error``;
* a lane buffer overflow reported while deskew was aligning left the lanes
  out of step, so the link could stay initialising or go down again later.

What is in it
-------------

* RTL of both levels with ``LANE_BUFFER_DEPTH`` = 16 and both mends, with
  the assertions of records mut-3 and mut-5, and the testbench with its
  twelve sign-off runs, six reset runs, the ``overrun`` run and the
  ``recovery_held`` run (record fn-2 for the new cases).
* Constraints of modes ``func`` and ``shift`` for both levels.
* The layout flow from synthesis to GDS, with the partition's views (LEF,
  Liberty at SS, TT and FF, each written in a session of its own, and its
  shift clock lead) for the top. The layouts are new runs of the unchanged
  flow from the new RTL; no ECO or metal patch of an earlier layout is kept.
* ``make handoff``: GDS, LEF, Liberty, netlists, SPEF and stand-alone SDC of
  both levels, each read back, and the Gray report.
* The specification, the integration notes (``doc/integration.rst``), the
  interface cases and the constraints notes.

What was run
------------

``make signoff SIGNOFF_CORES=12`` in a fresh clone of commit 71c4d0e with an
empty build folder (run rel-4) built both levels to GDS in 27 minutes, and
both levels' synthesised and final netlists, final DEF and SPEF equal those
of the working build from the same RTL byte for byte. The partition's whole
run then took 120 minutes: 24 checks passed, and clocks, sdc, constrained
and exceptions failed because the timing audit of mode func at SS had not
ended after the default hour. The top's whole run started and was stopped
unfinished, since it could not end within the session. The own checks and
simulations ran on the working build's identical layouts (record checks-8)
and pass. Two runs of single checks followed in the same clone: the partition's four
audit checks with its patience raised to 3 (commit a26245f, run rel-4a),
which had not ended after 68 minutes when it was stopped for the end of
the session, and the top's layout checks (run rel-4b), in which
12 checks (LVS and slack among them) pass and electrical fails on the slew at each partition's
``scan_out[19]`` pin (0.3355 ns against 0.32 ns). ``make handoff gray-report HANDOFF_THREADS=2`` then built every hand-off view
in the same clone and read each back with no failure.

.. list-table::
   :header-rows: 1

   * - Exit criterion
     - Result
     - Run
   * - sign-off at every level
     - not met: no SIGNOFF PASS at either level from this RTL
     - rel-4, rel-4a, rel-4b
   * - Gray report within 480 ps a bit and 200 ps a bus at SS and FF
     - met: worst bit 187.9 ps, worst skew 48.9 ps at SS (86.3 ps and
       21.7 ps at FF), all 72 buses
     - checks-8
   * - workload with three blocks of lane skew and 100 ppm per link, every
       flit in order at 3.72 cycles per flit or better, fences within 6
       cycles
     - not met: on consecutive line addresses 3.7120 transmit and 3.7193
       receive cycles per flit, but on uniformly random ones 3.8114 and
       3.7967 on the slowest link; fences released in 5 cycles. The bench
       skews each link's lanes by 0 to 3 blocks and runs the links' far ends
       at +100, -100, +50 and 0 ppm
     - rel-4 bench

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (rel-4)
     - Top
   * - setup / hold slack
     - +31.5 ps / +3.3 ps
     - +17.0 ps / +5.7 ps (rel-4b)
   * - static IR drop (limit 1.0% / 2.0%)
     - 0.20%
     - not run on top-42
   * - power
     - 35.94 mW
     - not run on top-42
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - not run on this RTL
   * - gate-level runs
     - 24 of 24
     - not run on this RTL

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure and cause
     - Run
   * - Sign-off of both levels from this RTL
     - the partition's four audit checks need a whole run with the raised
       patience, and the top's whole run has not finished
     - rel-4
   * - Slew at the partitions' ``scan_out[19]`` pins (``signoff/pending``)
     - 0.3355 ns against 0.32 ns at SS and TT, 8 pins of layout top-42: the
       partition's view gives that output 278 ps at its smallest load, so the
       top's wire and buffer take it over; a stronger driver inside the
       partition is needed, not made
     - rel-4b
   * - Rate with uniformly random line addresses (``signoff/pending``)
     - 3.8114 transmit and 3.7967 receive core cycles a flit on the slowest
       link, against 3.72: the in-order request port holds every link behind
       one that has no header, line or staging credit. Two RTL changes are
       proposed (record rate-1), not made
     - rel-4, rate-1
   * - Mutant survivors
     - partition 9, 13, 19 and 25 (all modules) and 94 and 97 (control): none
       shows at the ports under stimulus that the specification allows, by
       reasoning and cycle traces, which are not proofs. RTL assertions catch
       them in RTL runs only, since sign-off strips assertions. The top's
       mutants have not run on this RTL
     - rel-4, top-35, mut-5
   * - Testbench run time
     - 132 s in the partition's bench check, over the 40 s that sign-off
       suggests
     - rel-4
   * - Testbench weaknesses
     - the reference model accepts either ``fence_error`` value for writes
       to a link around its failure; nothing checks that ``init_sent`` comes
       within the 32-cycle sent guard, nor that an end comes up only after
       sending an init flit with the acknowledge set; the ``overrun`` run
       finds lanes out of step mainly at ``MARKER_INTERVAL`` 1024 and is
       outside the sign-off list
     - mut-4, mut-5, fn-2
   * - CI duration
     - 63 minutes against an aim of 30 at commit 305fff5; not run at this
       commit
     - ci-5
