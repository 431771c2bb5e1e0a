rel-6: layouts link-17 and top-46 of the per-flit credit rules
==============================================================

Commit 4c2e546 changed the link's credit rules and the top's response
buffer (record rate-6), and commit 510a9ae took the response buffer's load
enables off the merge's pop. This record builds new layouts of both levels
from that RTL and runs the partition's whole sign-off and checks of the top.

Layouts
-------

``make synth-d2d_link synth-celle_d2d``, ``make place-d2d_link``, ``make
eco-d2d_link gds-d2d_link views-d2d_link probe-final-d2d_link``, then the
top's ``place-celle_d2d`` and ``eco-celle_d2d gds-celle_d2d
probe-final-celle_d2d``, all with ``FLOW_THREADS=8`` at commit 4c2e546. The
partition took 14 minutes to its views. The top of commit 4c2e546 (layout
top-45) missed setup by 42.0 ps after repair, on the path from ``rsp_ready``
through the merge's pop to the head register of ``g_response[2].u_buffer``,
so commit 510a9ae changed the buffer, and the top was synthesised and laid
out again (top-46) with ``make -o build/d2d_link/eco.odb``.

.. list-table::
   :header-rows: 1

   * - Figure
     - link-17
     - top-45 (4c2e546)
     - top-46 (510a9ae)
     - top-47 (ae49bf9)
   * - core_clk setup / hold after repair (flow's summary)
     - +35.3 / +6.8 ps
     - -42.0 / -1.4 ps (TNS -547.7)
     - -11.3 / +3.4 ps (TNS -30.1)
     - no repaired database
   * - worst path after repair
     - none short
     - ``rsp_ready`` to ``g_response[2].u_buffer.u_line``
     - ``rsp_ready`` to ``g_response[3].u_buffer.owed``
     - after placement +29.1 ps, after the clock tree +6.5 ps, after
       global route and its 3,436 hold buffers -238.4 ps
   * - placed cells
     - 88,533
     - 66,961
     - 63,645
     - 54,916 before the clock tree
   * - synthesised cells
     - 71,431
     - 36,689
     - 36,665
     - 36,665

Layout top-47's first repair round worked through the egress buses into
the partitions (``u_link0/egress_hdr[92]`` at -137.3 ps, with 179.9 ps in
hold buffers on it), and its detailed route was still at 598 violations
after 21 minutes; it ended with 83 shorts, and extraction refused the
layout (``RCX-0577``). The cause of the many hold buffers is not found;
the partition views of link-17 are the only input that changed at the top
besides the response buffer.

A flow defect showed here: every ``make`` call that reaches the partition's
views redid the partition's second repair round and its views, though none
of their inputs had changed, and rewrote ``final.def``, ``final.v`` and
``final.spef`` with the same content (the DEF's checksum was the same each
time). Two such calls ran while the partition's sign-off was running, and
its LVS check passed on the GDS streamed before them. The later top layout
named the partition's repaired database with ``-o``. The cause in
``flow/flow.mk`` is not found.

Partition sign-off
------------------

``signoff run signoff/d2d_link.toml --record -j 8`` in the working tree,
started at 06:22 UTC at commit 4c2e546, beside the top's layouts, the rate
starts of record rate-6 and, from 07:45, the top's function checks. The
testbench, gate-level and mutant builds read the RTL before 06:35, before
commit 510a9ae changed the top's response buffer in the working tree.

It was stopped at about 10,500 s, before the session's end, with the four
timing-audit checks (clocks, sdc, constrained, exceptions) unfinished, so
it has no verdict. Of the checks that ended, every one passes but mutants:
lock, placement, size (71,228 of 152,000 cells planned), grid, structure,
design, crossings, LVS, macros, electrical, parasitics, slack (45 of 45),
corners, equiv, power, coverage, bench (25 of 25, runs 176 s), rtl, IR,
routing, DRC (49 of 242 windows) and gatesim (24 of 24). Mutants caught 25
of 30 of the all-modules draw (83.3% against 85%) and passed the control
draw. The survivors are 9, 13, 19, 25 and 97 as in rel-5, 94, and 27, the
egress queue's pop count bit that no input reaches: sign-off's proof of it
did not end within its CPU limit under this load, as in CI's run of record
ci-6, where rel-5 proved it. The excerpt is
``runs/signoff/rel-6-d2d_link.txt``.

Top
---

The top's function checks of commit ae49bf9 (``signoff run
signoff/celle_d2d.toml --only lock,design,bench,coverage,mutants -j 4``,
the command of CI's step ``function-celle_d2d``) ran beside the partition's
whole run: lock, design and bench (52 of 52 items) pass; coverage and mutants had not ended when the run was stopped with the partition's, so they have no result. Nothing else of the top was run.

What was not run
----------------

The top's whole sign-off, the own checks (flat timing, clock trees, Gray
pointers), the scan and reset simulations and the hand-off views were not
run on these layouts in this record, so the README's figures for them
still come from run rel-5 on layouts link-16 and top-44.
