rel-4: make signoff from a clean clone of commit 71c4d0e
========================================================

Commit 71c4d0e holds the RTL mends of record fn-2 (completions lost at a
link down, lanes out of step after an overflow), the testbench cases for
them, the workload figures over consecutive and random lines, and pending
rows for the top's two rate goals. ``make signoff SIGNOFF_CORES=12`` ran in
a fresh clone of that commit with an empty build folder and the lock folder
beside the clone.

::

   step                 verdict  seconds
   layout-d2d_link      PASS         835
   layout-celle_d2d     PASS         792
   signoff-d2d_link     FAIL        7191   24 passed; failed: clocks, sdc, constrained, exceptions
   signoff-celle_d2d    stopped             started at 06:18 UTC, stopped unfinished
   own-checks, sim-scan, sim-reset          not reached

Layouts link-15 and top-42 are new runs of the unchanged flow. Both levels'
synthesised and final netlists, final DEF and final SPEF equal those of the
working build from the same RTL byte for byte. The repair stage's own probes
read core_clk setup +26.5 ps and hold +4.2 ps in the partition, +20.5 ps and
+6.4 ps at the top, with 91,259 and 54,976 placed cells.

Partition
---------

The partition's whole run passed 24 checks, lock among them. Its four
timing-audit checks (clocks, sdc, constrained and exceptions) failed on one
cause:

::

   ERROR clocks       0 of 1 items passed, 6024 s
           error run: openroad had not finished after 60 minutes (patience = 3
           triples every time-out); see build/signoff/d2d_link/timing/func/SS/audit.log

In rel-3 the same checks ended at 3,955 s of the run. The audit of mode func
at SS runs in one thread, and it shared the machine with the partition's
testbench builds and, in its first part, with other runs. Commit a26245f
gives the partition the top's patience of 3. Run rel-4a ran the four
checks alone in the same clone with that patience (4 threads), beside run
rel-4b. The audit of mode func at SS was still running 68 minutes in, and
the run was stopped for the end of the session, so these four checks have
no verdict on layout link-15.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-4
     - rel-3
   * - setup / hold slack
     - +31.5 / +3.3 ps
     - +21.8 / +3.5 ps
   * - static IR drop
     - 0.20% (VDD 0.1999%, VSS 0.2013%)
     - 0.215%
   * - power
     - 35.94 mW
     - 35.0 mW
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
     - 3.7120 / 3.7193, 5 cycles
   * - bench run time
     - 132 s
     - 59 s

The rate figures now take the slowest link over the workload run's windows
of consecutive and of uniformly random lines; on consecutive lines alone
they are 3.7120 and 3.7193 as before. Sign-off starts each run with
``+verilator+seed+1``; ``make bench``, without it, draws other random lines
and gives 3.7823 and 3.7613. The survivors are 9, 13, 19 and 25 of the
all-modules draw and 94 and 97 of the control draw, the same places as 95
and 98 in rel-3. The excerpt is ``runs/signoff/rel-4-d2d_link.txt``.

Top
---

The top's whole run started once the partition's had ended, at 06:18 UTC.
At the pace of the partition's run it would have taken about two and a half
hours, past the end of the session, so it was stopped.

Run rel-4b then ran the top's layout checks alone in the same clone
(``--only placement,size,structure,grid,crossings,design,parasitics,electrical,slack,corners,equiv,lvs,macros``,
4 threads), beside run rel-4a. 12 checks (LVS and slack among them) pass. Slack passes every item
(setup +17.0 ps at func SS, hold +5.7 ps at func FF, read from the check's
reports). Electrical fails at eight pins:

::

   FAIL  electrical   9 of 13 items passed, 968 s
           fail slew/func/SS: 8 pins over; worst eco_pin_drive147580/A 0.3355 ns (at most 0.32),
           u_link2/scan_out[19] 0.3355 ns (at most 0.32)

The eight pins are ``scan_out[19]`` of each partition and the input of the
buffer that the repair stage puts beside each. The partition's SS view gives
that output a transition of 278 ps at the smallest load of its table
(44.4 fF, the pin's own capacitance) and about 11 ps more for each further
fF, so the short wire and the buffer at the top take it to 335.5 ps. In
rel-3 (layout link-14) the same check passed. The mend is a stronger driver
at that pin inside the partition, which needs new layouts of both levels,
and was not made. The row ``celle_d2d:electrical`` in ``signoff/pending``
lists it.

Not run
-------

The top's whole run, and with it the top's bench, coverage, gate-level
runs, mutants, power, IR, DRC, routing, audit, levels and goals checks on
this RTL. The own checks and simulations of ``make signoff`` were not
reached; they ran on the working build's identical layouts (record
checks-8). The release bars (``signoff run --release``) were not run.
