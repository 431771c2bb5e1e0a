rel-8: sign-off of layouts link-17 and top-48 with the loop run of record rate-8
================================================================================

Layouts link-17 (partition, RTL of commit 4c2e546) and top-48 (top, RTL of
commit ae49bf9, flow of commit c3fe763) are those of record rel-7. The
testbench is that of commit bc797f3, whose ``loop`` run sweeps both
directions at far-end read delays of 4 to 10 ns and judges each link's
credit loop at the pins (record rate-8). All runs were made in the working
tree of that commit, three side by side.

Partition
---------

``signoff run signoff/d2d_link.toml --record -j 6 --out build/so-link17-r8``
from 22:18 UTC, beside both runs of the top below.

SIGNOFF PASS in 14,036 s: all 28 checks that apply pass. Mutants caught 26
of 30 of the all-modules draw (86.7% against 85%; two others proved
equivalent, among them mutant 27, whose proof did not end within sign-off's
CPU limit in runs rel-6, rel-7 and CI's ci-6) and 18 of 20 of the control
draw; the survivors are 9, 13, 19 and 25, those of rel-5. Bench 25 of 25
(the runs took 206 s in all, against 164 s in rel-7, for the longer loop
run), coverage 99.1% of lines and 98.1% of branches, gatesim 24 of 24, slack
45 of 45 (setup +46.5 ps, hold +3.2 ps), IR 0.18% on VDD and 0.17% on VSS at
35.49 mW, DRC on 49 of the die's 242 windows, LVS, routing and the timing
audit pass. The figures equal those of rel-7, so ``runs/signoff.csv`` is
unchanged.

Top
---

The top's checks ran in two parts, not as one whole run.

``signoff run signoff/celle_d2d.toml --only logic,layout,decks,timing -j 6
--out build/so-top48-lt`` from 21:44 UTC: SIGNOFF FAIL on DRC alone, 20 checks passing. Slack 39 of
39 (setup +21.4 ps, hold +4.2 ps), electrical 13 of 13, LVS, routing,
power (209.6 mW), IR (1.48% on VDD and 1.59% on VSS against 2.0%), the
timing audit (clocks, sdc, constrained, exceptions), crossings, equiv and
rtl pass. DRC ran on 401 of the die's 2,002 windows and found rule M6.W.3
(M6 width an even multiple of the minimum) on four marker edges, two M6
pads of 0.544 x 0.576 um at x = 1.216 to 1.760 um, y = 204.3 and 208.6 um.
There the top grid joins its west-edge M5 strap to the M7 strap that runs
over partition ``u_link0``'s west edge (the partition starts at x = 1.296
um); the partition's outline keeps the top's M6 strap out, so only the
pads of the M5 to M7 via stack are left. Whether the other partitions'
edges carry such pads was not looked at, and the deck's other windows were
not drawn. Not mended; the row stands in
``signoff/pending``.

With the partition's run of this record in ``build/signoff/d2d_link``,
``--only levels`` passes (``runs/signoff/rel-8-celle_d2d-levels.txt``).

``signoff run signoff/celle_d2d.toml --only
design,bench,coverage,mutants,gatesim,goals -j 4 --out build/so-top48-fn``
from 23:28 UTC: design 14 of 14, bench 52 of 52 (the runs took 166 s),
coverage (99.2% of lines, 98.4% of branches), gatesim 24 of 24 and mutants
(28 of 30 of the all-modules draw, 20 of 20 of the control draw) pass. Goals
fail: the two rate rows that ``signoff/pending`` lists (the bench's figures
3.7259 and 3.7678 against 3.72, on random lines), and the die area, which
this run could not read since it had no layout checks; the layout run gives
194,110 um2 (906.6 x 214.1 um) against the goal of 167,000. The die grew
with the 100 um strip of commit f2c25da (record strip-1); the 70 um strip
met the goal but did not route. The row stands in ``signoff/pending``.
Fence release 5 cycles against 6.

Excerpts: ``runs/signoff/rel-8-d2d_link.txt``,
``runs/signoff/rel-8-celle_d2d-layout.txt`` and
``runs/signoff/rel-8-celle_d2d-function.txt``.

What was not run
----------------

The top's whole run in one piece, and with it the checks levels, record,
rebuilt and faults at the top; the own flat timing and clock checks of both
levels and the Gray report on these layouts (their self-test runs in CI).
