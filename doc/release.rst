Release 1.0
===========

Release 1.0 of Celle-D2D is the design at commit 58b0ed9: the RTL, the
constraints and the flow that build layouts link-14 (``d2d_link``) and
top-41 (``celle_d2d``). One ``make signoff`` from a clean clone of that
commit (run rel-3) gives SIGNOFF PASS of the machine's ``signoff`` command at
both levels, and the own checks and simulations pass. Two earlier
declarations are replaced: at commit b2a9589 (run rel-1), which was not
signed off at either level, and at commit 6665c70, whose levels passed in
separate runs (rel-2 and rel-2b).

What is in it
-------------

* RTL of both levels with ``LANE_BUFFER_DEPTH`` = 16, with the assertions of
  records mut-3 and mut-5, and the testbench with its twelve sign-off runs
  (the counters run with the case of record mut-4), six reset runs and the
  ``recovery_held`` run.
* Constraints of modes ``func`` and ``shift`` for both levels.
* The layout flow from synthesis to GDS, with the partition's views (LEF,
  Liberty at SS, TT and FF, each written in a session of its own, and its
  shift clock lead) for the top.
* ``make handoff``: GDS, LEF, Liberty, netlists, SPEF and stand-alone SDC of
  both levels, each read back, and the Gray report (runs handoff-4 and
  rel-3).
* The specification, the integration notes (``doc/integration.rst``), the
  interface cases and the constraints notes.

What was run
------------

``make signoff SIGNOFF_CORES=12`` in a fresh clone of commit 58b0ed9 with an
empty build folder (run rel-3) built both levels to GDS, ran both whole
sign-off runs, the own checks and the simulations, in 162 minutes. The
partition passed 28 checks and the top 29, the lock check among them at
both. The layouts repeat exactly: both levels' netlists equal those of the
working build, and the GDS files differ only in their date fields.
``make handoff gray-report`` then built every hand-off view in the same
clone and read each back with no failure. Sign-off's DRC checks a fifth of
each die's windows; further draws at that commit (record drc-1) passed too
and bring the windows checked to 201 of 242 in the partition and 564 of
1,729 at the top.

.. list-table::
   :header-rows: 1

   * - Exit criterion
     - Result
     - Run
   * - sign-off at every level
     - met: SIGNOFF PASS at the partition (28 checks) and at the top
       (29 checks) in one run
     - rel-3
   * - Gray report within 480 ps a bit and 200 ps a bus at SS and FF
     - met: worst bit 181.9 ps, worst skew 53.1 ps at SS (84.3 ps and
       25.0 ps at FF), all 72 buses
     - rel-3 own checks and hand-off
   * - workload with three blocks of lane skew and 100 ppm per link, every
       flit in order at 3.72 cycles per flit or better, fences within 6
       cycles
     - met: 3.7120 transmit and 3.7193 receive cycles per flit, fences
       released in 5 cycles. The bench skews each link's lanes by 0 to 3
       blocks and runs the links' far ends at +100, -100, +50 and 0 ppm
     - rel-3 bench

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup / hold slack
     - +21.8 ps / +3.5 ps
     - +22.2 ps / +7.9 ps
   * - static IR drop (limit 1.0% / 2.0%)
     - 0.215%
     - 1.55% VDD, 1.69% VSS
   * - power
     - 35.0 mW
     - 202 mW
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 28 of 30 / 20 of 20
   * - gate-level runs
     - 24 of 24
     - 24 of 24

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure and cause
     - Run
   * - Request port rate under random addresses
     - 0.728 writes a cycle against 0.808 with full groups, from
       head-of-line blocking; two RTL changes proposed, not made
     - rate-1
   * - Mutant survivors
     - partition 9, 13, 19 and 25 (all modules) and 95 and 98 (control),
       top 7 and 28: none shows at the ports under stimulus that the
       specification allows, by reasoning and cycle traces, which are not
       proofs. RTL assertions catch them in RTL runs only, since sign-off
       strips assertions. The line store holds at most about 19 of its 64
       lines since 16 header credits bound it
     - rel-3, top-35, mut-5
   * - Testbench run time
     - 59 s in the partition's bench check and 65 s in the top's, over the
       40 s that sign-off suggests
     - rel-3
   * - Testbench weaknesses
     - the reference model accepts either ``fence_error`` value for writes
       to a link around its failure; nothing checks that ``init_sent`` comes
       within the 32-cycle sent guard, nor that an end comes up only after
       sending an init flit with the acknowledge set
     - mut-4, mut-5
   * - CI duration
     - 63 minutes against an aim of 30
     - ci-5
