ci-2: a rehearsal of the test command from a clean clone
=========================================================

``scripts/ci.sh`` in a fresh clone of commit 2ca5fc9 with an empty build
folder and an empty HOME: all 29 steps passed (``29 passed, 0 failed``,
exit 0).

The partition built in the clone is the layout of run link-10 (the same
final DEF checksum), and the top's route check read 0 router violations,
setup +8.6 ps and hold +0.4 ps in the repair stage's own figures, as layout
top-25 did. The function runs (bench and mutants of both levels, 474 and
971 s), synthesis, the early runs, equivalence of the synthesized and final
netlists, the floorplan, route and own-check self-tests and the scan and
reset simulations passed.
