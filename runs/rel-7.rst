rel-7: sign-off of layouts link-17 and top-48
=============================================

Partition
---------

``signoff run signoff/d2d_link.toml --record -j 6 --out build/so-link17`` in
the working tree at commit 43e2ad5 (partition RTL of commit 4c2e546, layout
link-17 of record rel-6), from 15:10 to 19:12 UTC, beside the top's layout
trials of record strip-1, layout top-48, the bench runs of record rate-7 and,
from 16:50, the top's checks below. Excerpt: ``runs/signoff/rel-7-d2d_link.txt``.

It ended SIGNOFF FAIL on mutants alone. The other 27 checks pass: slack
(setup +46.5 ps, hold +3.2 ps), electrical, corners, parasitics, equiv, rtl,
crossings, the timing audit (clocks, sdc, constrained, exceptions), routing,
LVS, DRC (on 49 of 242 windows), power (35.49 mW), IR, coverage, bench (25 of
25, runs 164 s) and gatesim (24 of 24). Mutants caught 25 of 30 of the
all-modules draw (83.3% against 85%, one more proved equivalent) and passed
the control draw. The survivors are those of rel-6: 9, 13, 19, 25 and 27 in
the all-modules draw, 94 and 97 in the control draw. Mutant 27 is bit 2 of
the egress queue's pop count (``egress_queue.sv`` line 149) held at 0, a bit
that no input reaches; in rel-5 sign-off's own proof set it aside as
equivalent, and here, as in rel-6 and in CI's record ci-6, that proof did not
end within its CPU limit, so it counts as a survivor. The design and the
draw are not changed for it; no test can catch a mutant that changes
nothing.

A run of the mutant check alone (``--only mutants -j 4``) started at 19:13
with no other sign-off beside it, to see whether the proof of mutant 27
ends without load; it had not ended when this record was written.

Top
---

Layout top-48 (record strip-1) after the second repair at commit c3fe763.

``signoff run signoff/celle_d2d.toml --only slack,electrical -j 6 --out
build/so-top48-se2`` at 19:43 passes both: slack 39 of 39 (setup +21.4 ps,
hold +4.2 ps) and electrical 13 of 13. On the first repair of top-48 the same
checks gave setup +21.0 ps and hold +4.0 ps, and electrical failed on six
pins over the 0.32 ns slew limit (record strip-1). Excerpt:
``runs/signoff/rel-7-celle_d2d.txt``.

A second run of the layout checks (slack, electrical, corners, parasitics,
routing, macros, power and IR) from 19:05 was stopped at 19:42, before any
result, while its bench build for the power check's activity was still
compiling after 28 minutes, so that slack and electrical could run alone.

CI's checks of the top (``check-floorplan-celle_d2d``,
``scripts/check_route.sh celle_d2d``, ``equiv-final-celle_d2d``,
``own-checks-selftest``, ``sim-scan-celle_d2d``, ``sim-reset``,
``sim-reset-selftest``) pass on it, and sign-off's early run on its placement
(``--early build/celle_d2d/place.def``, CI's step ``early-placed-celle_d2d``)
passes lock, placement, exceptions, constrained and sdc.

A first run of the top's layout checks (all but the function group), started
at 16:51 beside the partition's run and the early run, was killed by the
kernel for want of memory at about 17:17 (its DRC process held 21 GB), after
lock, size, structure, equiv, crossings, placement, grid and rtl had passed.

What was not run
----------------

The top's whole sign-off, its DRC, LVS, gate-level runs and timing audit on
top-48, the own flat timing and clock checks of both levels (only their
self-test ran, in CI's step), the Gray report and the hand-off views.
