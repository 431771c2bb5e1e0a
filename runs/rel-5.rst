rel-5: layouts link-16 and top-44, and the whole sign-off of both levels
========================================================================

Run rel-4 left the top's electrical check failing at each partition's
``scan_out[19]`` pin (0.3355 ns against 0.32 ns), and neither level with a
SIGNOFF PASS from the mended RTL of commit 865cc78. This run builds new
layouts of both levels from the same RTL with a changed flow, and runs the
steps of ``make signoff`` one after the other in the working tree, with the
lock folder beside it.

Flow changes
------------

Commit 50d6011 (placement of the partition):

* The partition's 32 scan output buffers (``BUFx6f``, kept) are moved after
  the timing-driven placement to the free site nearest their pins. The scan
  ports lie at the east end of the south edge, under the line store memory
  ``u_line_high``, so the buffers now stand about 26 um west of the pins,
  beside that memory. In link-15, placed by wire length alone,
  ``scan_port_buffer_19`` stood beside its chain's last flip-flop, 275 um of
  wire from ``scan_out[19]``; repair now buffers the wire from the
  flip-flop to the port buffer instead.
* The scan stitch moves the chain's last flip-flop that is not a
  synchroniser's first stage to the chain's end. The old rule swapped only
  the last two, and where two first stages stood last in location order the
  chain still ended on one: chain 23 of link-15 ended on
  ``u_rx_path.g_lane[3].u_lane.u_interval_sync.stage1[8]``, and the
  floorplan check of the last CI run failed on such a chain. The floorplan
  check is not among the own checks of ``make signoff``, so record checks-8
  did not show it. In link-16 that chain ends on ``stage2[7]`` of the same
  synchroniser; every other chain is as in link-15.

Commit ce4d059 (repair of the top): the top's setup target is 20 ps
(5 ps before), and the repair targets have a content stamp.

Layouts
-------

``make eco-d2d_link gds-d2d_link views-d2d_link probe-final-d2d_link``, then
``make place-celle_d2d`` and ``make eco-celle_d2d gds-celle_d2d
probe-final-celle_d2d``, all with ``FLOW_THREADS=8``, took 24 minutes for
both levels (link-16 and top-43). Repair's own probes and summary:

.. list-table::
   :header-rows: 1

   * - Figure
     - link-16
     - link-15
   * - core_clk setup / hold after repair (flow's summary)
     - +26.6 / +4.8 ps
     - +26.5 / +4.2 ps
   * - placed cells
     - 90,145
     - 91,259
   * - SLVT share
     - 6.4%
     - 7.4%
   * - ``scan_out`` transition at the smallest load, partition view SS / TT
     - at most 32.0 / 23.0 ps
     - 278.2 / 263.9 ps (``scan_out[19]``)

Sign-off's ``--only slack,electrical`` on top-43 (4 threads, 9.6 minutes):
slack passes every item (setup +1.3 ps at func SS, hold +1.4 ps at shift
FF); electrical passes every item and fails only on the pending row
``celle_d2d:electrical``, which nothing fails under any more. The own flat
timing of the top with the partitions failed func SS setup by 8.5 ps at
``req_data[299]`` to ``u_request_port.input_data[299]``: that check takes
the port budgets' reference pin over the partitions' registers too, 13.8 ps
later than the repair probes' reference, and the path carried three hold
buffers (191 ps at SS).

Layout top-44 is top-43's routed database repaired again with the setup
target at 20 ps (``make -o build/d2d_link/eco.odb eco-celle_d2d
gds-celle_d2d probe-final-celle_d2d``, 4 minutes): the first round took
319 hold buffers off paths short of the target where the fast corner's hold
slack through them allows, and the second added delay cells at 44 endpoints
short of hold. Two endpoints remain under the 20 ps target at func SS in the
final probes (14.8 and 19.9 ps). Sign-off's ``--only slack,electrical`` on
top-44: slack passes every item, setup +16.5 ps at func SS, hold +1.4 ps at
shift FF (a scan path that the repair did not touch); electrical as on
top-43, so the pending row was removed.

Own checks and simulations
--------------------------

``make own-checks CHECK_THREADS=2``, ``make sim-scan`` and ``make sim-reset``
on link-16 and top-44:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, top with partitions
     - pass: func SS setup +5.8 ps, func FF hold +1.6 ps, shift SS / FF
       +5,506.2 / +4.8 ps
   * - partition timing alone
     - pass: func SS setup +19.7 ps, func FF hold +10.1 ps
   * - top clock trees at SS
     - pass: core_clk 548.8 to 639.9 ps, skew 91.1 ps (650 / 120); to the
       partition pins 345.3 to 381.4 ps (390), inside 258.5 to 259.9 ps
       (260); lane and transmit clocks at most 215.1 ps, skew at most
       9.9 ps (380 / 60)
   * - partition clock trees alone, SS
     - **fail**: core_clk 233.3 to 272.7 ps against the 260 ps share; the
       latest sink is the clock pin of the line store memory
       ``u_line_low``, which the tree step hangs on the nearest leaf net of
       the register tree (8.6 um from its driver). Lane clocks 163.9 to
       213.3 ps, ``tx_clk`` 138.5 to 143.6 ps
   * - Gray pointers (flat, all 72 buses)
     - pass: worst bit 199.7 ps, worst skew 65.6 ps at SS (93.2 / 31.8 ps
       at FF)
   * - Vt shares
     - pass: SLVT 6.4% partition, 14.5% top
   * - utilization
     - pass: partition 77.5% of the core less macros
   * - floorplan check (``make check-floorplan-LEVEL``)
     - pass at both levels: 32 and 16 own chains, none ending on a
       synchroniser's first stage
   * - scan shift
     - pass: 32 of 32 chains in the partition, 144 of 144 at the top,
       longest 963
   * - control outputs after reset
     - pass: 86 of 86 known

The partition's own clock check fails on its share alone: in place, with
the top's tree driving each partition's ``core_clk`` pin, the latest sink
inside every partition is 258.5 to 259.9 ps after the pin at SS, and the
block's latest sink is 639.9 ps, inside the 650 ps of the specification.
The share of 260 ps was fixed from the partition's own figure of earlier
layouts (254.5 to 259.5 ps). Mending it needs the memory's clock pin on an
earlier net of the partition's tree and a new layout or repair of the
partition, and so a new sign-off of both levels; it is not made.

``make handoff gray-report HANDOFF_THREADS=2`` built every hand-off view of
link-16 and top-44 and read each back with no failure, in 8 minutes.

Partition sign-off
------------------

``signoff run signoff/d2d_link.toml --record -j 8`` at commit 50d6011 on
layout link-16, started at 10:27 UTC.

SIGNOFF PASS: all 28 checks pass (frozen, antenna, rebuilt, levels, faults
and record do not apply), in 10,755 s (180 minutes) on the machine beside
the function run described below and, from 10:51 to 11:31 UTC, the top's
repair and own checks. The four timing-audit checks (clocks, sdc,
constrained and exceptions), which ran past their time-out in rel-4, ended
at 8,345 s with the patience of 3. The testbench builds took most of the
run: the bench check ended at 4,381 s, gate-level at 10,378 s and mutants
at 10,755 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-5 (link-16)
     - rel-4 (link-15)
   * - setup / hold slack
     - +32.5 / +2.8 ps
     - +31.5 / +3.3 ps
   * - static IR drop
     - 0.19% (1.32 mV)
     - 0.20%
   * - power
     - 35.58 mW
     - 35.94 mW
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - coverage, lines / branches
     - 99.1% / 98.1%
     - 99.1% / 98.1%
   * - DRC
     - 0 on 49 of 242 windows
     - 0 on 49 of 242 windows
   * - bench: cycles per flit (transmit / receive), fence release
     - 3.8114 / 3.7967, 5 cycles
     - 3.8114 / 3.7967, 5 cycles
   * - bench run time
     - 151 s
     - 132 s
   * - wire length
     - 652,510 um
     - 659,619 um

The survivors are 9, 13, 19 and 25 of the all-modules draw and 94 and 97
of the control draw, as in rel-4. The excerpt is
``runs/signoff/rel-5-d2d_link.txt``.

Top sign-off
------------

``signoff run signoff/celle_d2d.toml --record -j 14`` at commit 1480945 on
layout top-44, started at 13:28 UTC once the partition's run had ended:
SIGNOFF OPEN in 8,922 s (149 minutes). 28 checks pass; goals is open, failing
only on the two rate rows of ``signoff/pending`` (3.8114 and 3.7967 core
cycles a flit against 3.72); frozen, antenna, rebuilt, faults and record do
not apply. The four timing-audit checks ended at 8,701 s, within the
patience of 3 (the audit of mode func at SS ran single-threaded for about
two hours).

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-5 (top-44)
     - rel-3 (top-41)
   * - setup / hold slack
     - +16.5 / +1.4 ps
     - +22.2 / +7.9 ps
   * - static IR drop, VDD / VSS
     - 1.56% / 1.71%
     - 1.55% / 1.69%
   * - power
     - 206.97 mW
     - 202 mW
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - coverage, lines / branches
     - 99.2% / 98.2%
     - not read here
   * - DRC
     - 0 on 346 of 1,729 windows
     - 0
   * - bench: cycles per flit (transmit / receive), fence release
     - 3.8114 / 3.7967, 5 cycles
     - 3.7120 / 3.7193, 5 cycles
   * - wire length
     - 1,434,100 um
     - 1,419,500 um

The survivors are 7 (``u_link3``'s egress queue memory enable) and 28
(a lane reset synchroniser's first stage never reset), the places of 7 and
28 in rel-3. The excerpt is ``runs/signoff/rel-5-celle_d2d.txt``.

CI's function step of the partition
------------------------------------

The last CI run failed its step ``function-d2d_link``
(``--only lock,design,bench,coverage,mutants``, 3 threads), and the
shortened copy of its output left out that step's lines. The same command at
commit 50d6011, with 3 threads, on this machine beside the runs above,
passed all five checks in 8,595 s: bench 3.8114 and 3.7967 core cycles a
flit, fences in 5 cycles, runs 156 s; coverage 99.1% of lines and 98.1% of
branches; mutants 26 of 30 and 18 of 20, with the survivors of rel-4. The
cause of the CI failure is not known. Commit e01ff63 makes CI repeat each
failed step's own lines at the end of its output.
