Release 1.1 candidate
=====================

The design at commit 1480945 was the candidate for release 1.1: the RTL,
the constraints and the flow that build layouts link-16 (``d2d_link``) and
top-44 (``celle_d2d``). It was not declared a release. In run rel-5 the
partition has SIGNOFF PASS; the top's whole run ends SIGNOFF OPEN, every
check passing but the rate goals, which fail with uniformly random line
addresses and stand in ``signoff/pending``, so exit criterion 3 is missed.

Commits 4c2e546, 510a9ae and ae49bf9 change the link's credit rules and the
top's response buffer (record rate-6), so that candidate's layouts no
longer match the RTL. The new RTL's partition (layout link-17) has SIGNOFF
PASS in run rel-8. The top's layout top-48 fails sign-off's DRC on two M6
pads of its grid (rule M6.W.3, run rel-8), so no candidate stands until both levels of
the current RTL are signed off. The sections below describe the candidate
of commit 1480945 and run rel-5, except the open items, which give the
current figures.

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
  shift clock lead) for the top. The partition's scan output buffers stand
  at the free site nearest their pins, each chain ends on a flip-flop that
  is no synchroniser's first stage, and the top's repair aims at 20 ps of
  setup slack (record rel-5). The layouts are new runs of the flow from the
  RTL of commit 865cc78; no ECO or metal patch of an earlier layout is kept.
* ``make handoff``: GDS, LEF, Liberty, netlists, SPEF and stand-alone SDC of
  both levels, each read back, and the Gray report.
* The specification, the integration notes (``doc/integration.rst``), the
  interface cases and the constraints notes.

What was run
------------

Run rel-5 ran the steps of ``make signoff`` one after the other in the
working tree with the lock folder beside it: both layouts (24 minutes, and
4 more for the top's second repair), the partition's whole run at commit
50d6011 (180 minutes, SIGNOFF PASS), the top's whole run at commit
1480945 (149 minutes, SIGNOFF OPEN on the rate goals alone), the own checks (every check passes but the
partition's own clock check alone, which fails on its 260 ps share at
272.7 ps), the scan and reset simulations (pass), and ``make handoff
gray-report HANDOFF_THREADS=2``, which built every hand-off view of link-16
and top-44 and read each back with no failure. It was not a run from a
clean clone; the layouts of a clean clone are built by the same commands.

.. list-table::
   :header-rows: 1

   * - Exit criterion
     - Result
     - Run
   * - sign-off at every level
     - partition met (SIGNOFF PASS); top not met: SIGNOFF OPEN, every check passing but goals, which fails on the two rate rows of ``signoff/pending``
     - rel-5
   * - Gray report within 480 ps a bit and 200 ps a bus at SS and FF
     - met: worst bit 199.7 ps, worst skew 65.6 ps at SS (93.2 ps and
       31.8 ps at FF), all 72 buses
     - rel-5
   * - workload with three blocks of lane skew and 100 ppm per link, every
       flit in order at 3.72 cycles per flit or better, fences within 6
       cycles
     - not met: on consecutive line addresses 3.7120 transmit and 3.7193
       receive cycles per flit, but on uniformly random ones 3.8114 and
       3.7967 on the slowest link (bounds under Open items); fences
       released in 5 cycles. The bench
       skews each link's lanes by 0 to 3 blocks and runs the links' far ends
       at +100, -100, +50 and 0 ppm
     - rel-5 bench

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (rel-5)
     - Top (rel-5)
   * - setup / hold slack
     - +32.5 ps / +2.8 ps
     - +16.5 ps / +1.4 ps
   * - static IR drop (limit 1.0% / 2.0%)
     - 0.19%
     - 1.56% on VDD and 1.71% on VSS at 207 mW
   * - power
     - 35.58 mW
     - 207 mW
   * - mutants, all / control
     - 26 of 30 and 18 of 20
     - 28 of 30 and 20 of 20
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
   * - Rate with uniformly random line addresses (``signoff/pending``)
     - On uniformly random lines the slowest link whose credit loop fits
       the buffer (40.96 ns, taken at the pins) takes up to 3.7398 core
       cycles a flit in transmit and 3.8038 in receive, against 3.72; the
       bench's own figures for commit 4c2e546 are 3.7329 and 3.8045. The
       in-order request port holds every link behind one that has no
       header, line or staging credit. On consecutive lines the rate holds
       in both directions wherever the loop fits (record rate-8). Two RTL
       changes are proposed (record rate-1), none made
     - rate-1, rate-8
   * - Top DRC (``signoff/pending``)
     - Rule M6.W.3 on four marker edges of layout top-48: two M6 pads of
       0.544 x 0.576 um where the top grid joins its west-edge M5 strap to
       the M7 strap over partition ``u_link0``'s west edge, found in 401 of
       the die's 2,002 windows; not mended
     - rel-8
   * - Top die area (``signoff/pending``)
     - 194,110 um2 (906.6 x 214.1 um, layout top-48) against the goal of
       167,000: the strip below the partitions is 100 um since commit
       f2c25da, since the 70 um strip overflowed at global route (record
       strip-1)
     - rel-8, strip-1
   * - Partition clock share (own check)
     - 272.7 ps from the partition's ``core_clk`` pin to the line store
       memory's clock pin at SS with the partition alone, against the 260 ps
       share; 259.9 ps at most in place, and the block's latest sink 639.9 ps
       against 650 ps
     - rel-5
   * - Mutant survivors
     - partition 9, 13, 19 and 25 (all modules) and 94 and 97 (control): none
       shows at the ports under stimulus that the specification allows, by
       reasoning and cycle traces, which are not proofs. RTL assertions catch
       them in RTL runs only, since sign-off strips assertions. At the top: 7 and 28 of the all-modules draw survive, the places of 7 and 28 in rel-3
     - rel-5, top-35, mut-5
   * - Testbench run time
     - 151 s in the partition's bench check, over the 40 s that sign-off
       suggests
     - rel-5
   * - Testbench weaknesses
     - the reference model accepts either ``fence_error`` value for writes
       to a link around its failure; nothing checks that ``init_sent`` comes
       within the 32-cycle sent guard, nor that an end comes up only after
       sending an init flit with the acknowledge set; the ``overrun`` run
       finds lanes out of step mainly at ``MARKER_INTERVAL`` 1024 and is
       outside the sign-off list
     - mut-4, mut-5, fn-2
   * - CI
     - failed at commit 7791cf4 on the partition's mutant check alone (25 of
       30: sign-off's proof of mutant 27, which no input reaches, did not
       end within its CPU limit there; it did here, 26 of 30). CI now leaves
       that check to the whole sign-off; whether it passes in CI's
       environment is open. The test command passed all 32 steps here in
       82 minutes (commit 1bdbb3b), against an aim of 30
     - ci-6
