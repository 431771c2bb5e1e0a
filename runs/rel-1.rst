rel-1: make signoff from a clean clone of commit b2a9589
========================================================

``make signoff SIGNOFF_CORES=6`` ran in a fresh clone of commit b2a9589 with
an empty build folder and no lock folder beside it, so the sign-off's lock
check was not applicable. It synthesised and laid out both levels, ran the
partition's whole sign-off and started the top's. Both levels' final
netlists and the partition's shift lead compare equal byte for byte with
those built step by step in the working build (layouts link-14 and top-40),
so the flow repeats exactly.

Layout and the partition
------------------------

::

   PASS layout-d2d_link (330 s)
   PASS layout-celle_d2d (290 s)
   SIGNOFF FAIL d2d_link (not signed off): 26 passed; failed: mutants
   FAIL  mutants      2 of 3 items passed
         fail pending/*: nothing fails under the pending row d2d_link:mutants: remove the row
   PASS  gatesim      24 of 24 items passed
   PASS  slack        45 of 45 items passed      setup +21.8 ps, hold +3.5 ps
   PASS  ir           2 of 2 items passed        0.215% on VDD and VSS
   PASS  power        12 of 12 items passed      35.0 mW

The partition's mutant check met its bar: sign-off set mutant 27 aside by
rule (it changes only an unused count bit) and drew another, which the bench
caught, so 26 of 30 are caught (survivors 9, 13, 19 and 25) and 18 of 20 in
control logic. The run failed only because ``signoff/pending`` still listed
the mutants, and sign-off fails a pending row under which nothing fails. The
row is removed at commit c5e30c2. The excerpt is in
``runs/signoff/rel-1-d2d_link.txt``.

The top
-------

The top's run in ``make signoff`` stopped after 22 minutes when the machine's
disk filled (the DRC windows could not be written, and the testbench builds
that followed failed). The own checks and simulations that ``make signoff``
runs next failed at once for the same reason. Nothing of the design was
judged by these failures. Old build folders of earlier runs were deleted,
and the top's whole run was started again by hand in the same clone
(``signoff run signoff/celle_d2d.toml --record -j 8``), reading the same
partition run for its levels check.

The second run of the top passed 26 checks, failed electrical and was open on
levels:

::

   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed        1.55% on VDD, 1.69% on VSS
   PASS  lvs, routing, power, rtl, equiv, coverage, macros, clocks, exceptions, constrained, sdc
   PASS  bench        52 of 52 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed        survivors 7, 28 and 106
   PASS  drc          3 of 3 items passed
   OPEN  levels       0 of 1 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst load_slew121710/A 0.3342 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst load_slew121710/A 0.3342 ns (at most 0.32)

::

   SIGNOFF FAIL celle_d2d (not signed off): 26 passed; failed: electrical; open: levels

Setup +22.4 ps, hold +7.9 ps, power 202 mW. The excerpt is in
``runs/signoff/rel-1-celle_d2d.txt``.

The slew miss is the wire from ``u_link3``'s output ``rsp_data[152]`` to the
top's buffer ``load_slew121710``. The repair stage reported it (372.9 ps in
the probes) and left it, since it resizes only the top's own drivers. It now
puts a buffer beside such a partition pin (commit a651766, layout top-41).
On top-41 the final probes report no slew over 300 ps with setup and hold
unchanged (+23.38 and +8.58 ps), sign-off's electrical check alone
(``--only electrical``) passes 13 of 13, and the flat timing check passes
both modes at SS and FF. No whole run of top-41 was made.

Own checks and simulations
--------------------------

The own checks ran on the working build's layouts, which are the same
layouts (run checks-10, record top-35): all pass. The scan shift and reset
simulations ran there as well:

::

   scan shift: 32 of 32 chains shift by their listed length through their listed flip-flops, 0 fail   (d2d_link)
   scan shift: 144 of 144 chains shift by their listed length through their listed flip-flops, 0 fail (celle_d2d)
   reset check: 86 control outputs, 200 core samples after release, 0 with X or Z
   RESET CHECK PASS

Not run
-------

``make signoff`` did not complete in one piece: the top's sign-off, the own
checks and the simulations were run after it, as described above. The
partition needs a whole run without its stale pending row.
