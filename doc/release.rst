Release 1.0
===========

Release 1.0 of Celle-D2D is the design at commit 6665c70: the RTL, the
constraints and the flow that build layouts link-14 (``d2d_link``) and
top-41 (``celle_d2d``). Both levels have SIGNOFF PASS of the machine's
``signoff`` command at it, the partition in run rel-2 and the top in run
rel-2b. An earlier declaration of release 1.0
at commit b2a9589 (run rel-1) was not signed off at either level and is
replaced by this one.

What is in it
-------------

* RTL of both levels with ``LANE_BUFFER_DEPTH`` = 16, and the testbench with
  its twelve sign-off runs, six reset runs and the ``recovery_held`` run.
* Constraints of modes ``func`` and ``shift`` for both levels.
* The layout flow from synthesis to GDS, with the partition's views (LEF,
  Liberty at SS, TT and FF, each written in a session of its own, and its
  shift clock lead) for the top.
* ``make handoff``: GDS, LEF, Liberty, netlists, SPEF and stand-alone SDC of
  both levels, each read back, and the Gray report (run handoff-4).
* The specification, the integration notes (``doc/integration.rst``), the
  interface cases and the constraints notes.

What was run
------------

``make signoff`` from a clean clone of commit f7a28bf (run rel-2) built both
levels to GDS, ran both whole sign-off runs, the own checks and the
simulations. The partition passed (SIGNOFF PASS). The top passed 27 checks
and failed only on its pending row for levels, which the run found stale.
Commit 6665c70 removes that row and changes nothing else, and the top's whole
run was made again at it, in the same clone on the same layouts (run
rel-2b). The layouts repeat exactly: both levels' final netlists from the
clean clone equal those of the working build.

.. list-table::
   :header-rows: 1

   * - Exit criterion
     - Result
     - Run
   * - sign-off at every level
     - met: the partition SIGNOFF PASS with 27 checks (rel-2), the top
       SIGNOFF PASS with 28 checks (rel-2b); in rel-2 the top passed 27 checks
       and failed on its stale pending row alone
     - rel-2, rel-2b
   * - Gray report within 480 ps a bit and 200 ps a bus at SS and FF
     - met: worst bit 181.9 ps, worst skew 53.1 ps at SS, all 72 buses
     - rel-2 own checks, handoff-4
   * - workload with three blocks of lane skew and 100 ppm per link, every
       flit in order at 3.72 cycles per flit or better, fences within 6
       cycles
     - met: 3.7120 transmit and 3.7193 receive cycles per flit, fences
       released in 5 cycles. The bench skews each link's lanes by 0 to 3
       blocks and runs the links' far ends at +100, -100, +50 and 0 ppm
     - rel-2 bench

After the release commit
------------------------

The tests grew after the release commit, with no change to the synthesised
netlists (both compare equal byte for byte): a counters case for writes
counted as link 2 goes down (record mut-4), and RTL assertions for the
partition's survivors 25, 95 and 98 (record mut-5). Sign-off's function
checks (lock, design, bench, coverage, mutants) pass on them at commit
a2f541b (run fn-1): the partition 26 of 30 and 18 of 20, the top 28 of 30
and 20 of 20.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure and cause
     - Run
   * - Sign-off in one piece
     - ``make signoff`` has not given SIGNOFF PASS at both levels in one
       run; the top's pass comes from its second run in the same clone
     - rel-2, rel-2b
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
     - rel-2, top-35, mut-5
   * - Testbench run time
     - 55 s in the partition's bench check, over the 40 s that it suggests
     - rel-2
