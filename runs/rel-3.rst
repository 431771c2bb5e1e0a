rel-3: make signoff in one piece from a clean clone of commit 58b0ed9
=====================================================================

``make signoff SIGNOFF_CORES=12`` ran in a fresh clone of commit 58b0ed9,
with its build folder a new, empty link and the lock folder beside the
clone, so the sign-off's lock check compared the locked limits this time. It
built both levels to GDS (layouts link-14 and top-41), ran the partition's
and then the top's whole sign-off, and then the own checks and simulations,
in 162 minutes with no step failing. Both levels have SIGNOFF PASS in this
one run.

::

   make signoff at commit 58b0ed9
   started 2026-12-26 09:06:43 UTC, took 162 min

   step                 verdict  seconds
   layout-d2d_link      PASS         323
   layout-celle_d2d     PASS         289
   signoff-d2d_link     PASS        3968
   signoff-celle_d2d    PASS        4914
   own-checks           PASS         263
   sim-scan             PASS          12
   sim-reset            PASS           5
   d2d_link: SIGNOFF PASS d2d_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   celle_d2d: SIGNOFF PASS celle_d2d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run used at most 21.4 GB (resident size of its largest process) and the
machine's 15 cores at 7 on average. The excerpts are in
``runs/signoff/rel-3-d2d_link.txt`` and ``runs/signoff/rel-3-celle_d2d.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - checks passed
     - 28 (lock among them)
     - 29 (lock and levels among them)
   * - setup / hold slack, worst over modes and corners
     - +21.8 ps / +3.5 ps
     - +22.2 ps / +7.9 ps
   * - static IR drop
     - 0.215% (1.51 mV)
     - 1.69% (11.85 mV) on VSS, 1.55% on VDD
   * - power
     - 35.0 mW
     - 202 mW
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - mutants, all modules / control
     - 26 of 30 / 18 of 20
     - 28 of 30 / 20 of 20
   * - coverage, lines / branches
     - 99.1% / 98.1%
     - 99.2% / 98.2%
   * - DRC
     - 0
     - 0
   * - bench: cycles per flit (transmit / receive), fence release
     - 3.7120 / 3.7193, 5 cycles
     - the same

The own checks pass: flat timing of the top with the partitions in modes
func and shift at SS and FF, the clock trees (core_clk 617.3 ps of insertion
and 60.0 ps of skew flat at SS, up to 363.8 ps to a partition pin and
247.5 ps inside it), the Gray pointers (72 buses, worst bit 181.9 ps and
worst skew 53.1 ps at SS, 84.3 ps and 25.0 ps at FF), the Vt share (SLVT
8.4% in the partition, 16.0% at the top) and utilization. The scan shift
and the four-state reset simulations pass.

Against rel-2
-------------

Every figure equals that of rel-2 and rel-2b. Both levels' synthesised and
final netlists equal those of the working build byte for byte, and the final
GDS files differ from them only in the date fields of the library and cell
header records (compared record by record). The top's control draw catches
survivor 106 through the counters case added after rel-2 (record mut-4), so
the top reads 20 of 20 there, as run fn-1 found, and that case ran at gate
level here for the first time (24 of 24). The lock check, not applicable in
rel-1 and rel-2, passed at both levels. The partition's survivors (9, 13,
19, 25; 95 and 98) and the top's (7 and 28) are those of rel-2.

Hand-off views
--------------

``make handoff gray-report HANDOFF_THREADS=2`` then ran in the same clone,
during the top's sign-off, in 3 min 6 s. Every view was built and read back
with no failure, and each view's checksum equals that of run handoff-4 but
for the two GDS files, whose dates differ, and the Gray report, which lists
their checksums. The Gray report reads the figures above.

Size by part
------------

``scripts/size_by_part.py`` counts each final DEF of this run by the part of
the flow that added each instance, and writes the tables of the
specification's size section. Without taps and macros its totals equal the
placed cells that sign-off counts (91,273 in the partition, 55,387 at the
top). Given a DEF cut off inside its components, it stops with an error
(read 56,608 components of 281,825) and prints no table.

Bench run times
---------------

Sign-off notes that the partition's twelve runs took 59 s together and the
top's 65 s, over the 40 s it suggests, since gate-level runs and mutants
repeat them. Each run was repeated alone with the partition's bench binary
of this run, one thread each and twelve side by side on an otherwise idle
machine:

::

   errors 10.0 s   workload 8.6   reset_tx 8.6   credits 7.0   counters 6.5
   reset_lane 5.2  loop 5.1       lock 4.9       reset_all 3.9 reset_core 3.8
   fences 2.9      random 2.9     (69 s together)

No run stands out: reaching 40 s would need about 40% less simulated time
across the runs, which would change what the runs measure and catch, and
was not tried.

Not run
-------

The release bars (``signoff run --release``) were not run. DRC ran on the
windows that sign-off draws (49 of 242 in the partition, 346 of 1,729 at the
top), as in every earlier run; record drc-1 adds further draws.
