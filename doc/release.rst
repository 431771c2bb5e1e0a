Release 1.0
===========

Release 1.0 of Celle-D2D is the design at commit b2a9589: the RTL, the
constraints and the flow that build layouts link-14 (``d2d_link``) and
top-40 (``celle_d2d``). It is **not signed off**. Only a SIGNOFF PASS of the
machine's ``signoff`` command at both levels signs the block off, and
neither level has one in this release (see Open items).

What is in it
-------------

* RTL of both levels with ``LANE_BUFFER_DEPTH`` = 16, and the testbench with
  its twelve sign-off runs, six reset runs and the ``recovery_held`` run.
* Constraints of modes ``func`` and ``shift`` for both levels.
* The layout flow from synthesis to GDS, with the partition's views (LEF,
  Liberty at SS, TT and FF, and its shift clock lead) for the top.
* ``make handoff``: GDS, LEF, Liberty, netlists, SPEF and stand-alone SDC of
  both levels, each read back, and the Gray report (run handoff-3).
* The specification, the integration notes (``doc/integration.rst``), the
  interface cases and the constraints notes.

What was run
------------

``make signoff`` from a clean clone of commit b2a9589 (run rel-1) built both
levels to GDS and ran the partition's whole sign-off. The top's whole run in
it stopped when the disk filled and was run again by hand in the same clone;
the own checks and simulations ran on the same layouts in the working build
(run checks-10). The layouts repeat exactly: both levels' final netlists from
the clean clone equal those of the working build.

.. list-table::
   :header-rows: 1

   * - Exit criterion
     - Result
     - Run
   * - sign-off at every level
     - not met: the partition fails only on a stale pending row (26 checks
       pass, mutants 26 of 30); the top fails electrical at one pin (fixed in the flow since, commit a651766, and checked there by the electrical check alone), and its levels check is open (26 checks pass, DRC and mutants among them)
     - rel-1
   * - Gray report within 480 ps a bit and 200 ps a bus at SS and FF
     - met: worst bit 181.9 ps, worst skew 53.1 ps at SS, all 72 buses
     - handoff-3
   * - workload with three blocks of lane skew and 100 ppm per link, every
       flit in order at 3.72 cycles per flit or better, fences within 6
       cycles
     - met: 3.7120 transmit and 3.7193 receive cycles per flit, fences
       released in 5 cycles. The bench skews each link's lanes by 0 to 3
       blocks and runs the links' far ends at +100, -100, +50 and 0 ppm
     - rel-1 bench

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure and cause
     - Run
   * - Partition sign-off
     - fails only on the stale pending row for mutants (26 of 30 caught);
       the row is removed at commit c5e30c2, and a whole run without it is
       due
     - rel-1
   * - Top electrical
     - one wire at 334.2 ps against 320 ps, from a partition output pin that
       the repair stage did not buffer; fixed in the flow at commit a651766
       (top-41: electrical alone 13 of 13, flat timing passes), no whole run
     - rel-1
   * - Top levels
     - reads the partition's run, which failed on its stale row
     - rel-1
   * - Request port rate under random addresses
     - 0.728 writes a cycle against 0.808 with full groups, from
       head-of-line blocking; two RTL changes proposed, not made
     - rate-1
   * - Mutant survivors
     - partition 9, 13, 19 and 25 show no effect at the ports by reasoning,
       which is not a proof; the line store holds at most about 19 of its 64
       lines since 16 header credits bound it
     - rel-1, top-35
