rel-2: make signoff from a clean clone of commit f7a28bf
========================================================

``make signoff SIGNOFF_CORES=8`` ran in a fresh clone of commit f7a28bf with
an empty build folder and no lock folder beside it, so the sign-off's lock
check was not applicable. It built both levels to GDS (layouts link-14 and
top-41), ran the partition's and then the top's whole sign-off, and then the
own checks and simulations, in 201 minutes. Both levels' synthesised and
final netlists and the partition's shift lead compare equal byte for byte
with those of the working build, so the flow repeats exactly.

::

   step                 verdict  seconds
   layout-d2d_link      PASS         328
   layout-celle_d2d     PASS         284
   signoff-d2d_link     PASS        4803
   signoff-celle_d2d    FAIL        6419
   own-checks           PASS         254
   sim-scan             PASS          11
   sim-reset            PASS           5

The partition
-------------

::

   SIGNOFF PASS d2d_link: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        45 of 45 items passed      setup +21.8 ps, hold +3.5 ps
   PASS  ir           2 of 2 items passed        0.215% on VDD and VSS
   PASS  power        12 of 12 items passed      35.0 mW
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed        26 of 30 (85 needed), 18 of 20 in control (70 needed)

The partition is signed off. Its figures equal those of rel-1, as its
layout does. The excerpt is in ``runs/signoff/rel-2-d2d_link.txt``.

The top
-------

The top passed 27 checks, among them electrical (13 of 13), which failed in
rel-1 at one pin and is fixed by the buffer beside the partition pin that
layout top-41 has. It failed on levels alone:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed      setup +22.2 ps, hold +7.9 ps
   PASS  ir           2 of 2 items passed        1.55% on VDD, 1.69% on VSS at u_counter_bank.g_link[2].u_sram
   PASS  power        39 of 39 items passed      202 mW
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed        survivors 7, 28 and 106
   PASS  drc          3 of 3 items passed
   FAIL  levels       1 of 2 items passed
         fail pending/*: nothing fails under the pending row celle_d2d:levels: remove the row
   SIGNOFF FAIL celle_d2d (not signed off): 27 passed; failed: levels

The levels check found the partition's run passing, and failed only because
``signoff/pending`` still listed the top's levels as open, which sign-off
counts as a stale row. The row should have been removed before the run,
once the partition's pass was expected. It is removed at commit 6665c70,
whose tree differs from f7a28bf in ``signoff/pending`` alone. The excerpt is
in ``runs/signoff/rel-2-celle_d2d.txt``.

Own checks and simulations
--------------------------

All pass on layouts link-14 and top-41:

::

   own checks: all passed
   core_clk 70336 sinks 557.3 to 617.3 ps, skew 60.0 ps (SS)
   core_clk to the pins 351.5 to 363.8 ps, inside 246.6 to 247.5 ps (SS)
   gray celle_d2d SS: 72 buses, worst bit 181.9 ps (limit 480), worst skew 53.1 ps (limit 200)
   SLVT 8.4% partition, 16.0% top (limit 35%)
   scan shift: 32 of 32 chains shift by their listed length through their listed flip-flops, 0 fail
   scan shift: 144 of 144 chains shift by their listed length through their listed flip-flops, 0 fail
   reset check: 86 control outputs, 200 core samples after release, 0 with X or Z
   RESET CHECK PASS

The top's second run (rel-2b)
-----------------------------

``signoff run signoff/celle_d2d.toml --record -j 12`` in the same clone,
checked out at commit 6665c70, with the build folder of rel-2 as it stood.
The layouts were not rebuilt, and no input of theirs differs between the
two commits. The run took 71 minutes and signed the top off:

::

   PASS  electrical   13 of 13 items passed      worst slew 292.5 ps at scan_exit120687/A (at most 320)
   PASS  slack        39 of 39 items passed      setup +22.2 ps, hold +7.9 ps
   PASS  ir           2 of 2 items passed        1.55% on VDD, 1.69% on VSS
   PASS  mutants      2 of 2 items passed        28 of 30, 19 of 20 in control
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed        build/signoff/d2d_link/report.json says PASS
   SIGNOFF PASS celle_d2d: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every figure equals that of the first run. The excerpt is in
``runs/signoff/rel-2b-celle_d2d.txt``, and ``runs/signoff.csv`` holds the
figures of both levels' passing runs.

Not run
-------

``make signoff`` did not give SIGNOFF PASS at both levels in one piece: the
top's pass comes from its second run, on the same layouts in the same clone.
The own checks and simulations were not repeated after it, since nothing
that they read changed. The lock check was not applicable, since the clone
has no lock folder beside it.
