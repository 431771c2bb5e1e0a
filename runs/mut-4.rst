mut-4: a test for survivor 106, the strand of link 2 with an update in flight
=============================================================================

Run mut-3 left survivor 106 at the top: in link 2's counter pipeline the
drained condition is taken without ``!update_valid``, so the link may be
stranded (drain to clear) one cycle early, with the last increment still in
the update stage. No test had been written for it.

Cause
-----

Completions cannot show the mutant at the ports. The partition gates its
completion channel with its own ``link_up`` and empties the completion queue
when the link goes down, and the top registers ``sts_link_up`` once more
than the completions (``u_link_up``). The last completion therefore reaches
the counters two cycles before they see the link down, and its update has
left the pipeline before the drain state starts. Writes can show it. The
request issue reads ``usable``, which follows the top's registered link
state, so writes are still counted in the first three cycles after the
partition's link went down (read from the RTL, and seen at 7163 and 7164
below), and their increments reach the update stage in the drain state. The
early strand then reads the nonzero bitmap one edge before the update writes
it, so the lost-write flag of that write's domain is not set. The
specification requires the increments issued before the top sees the link
down to be applied before the counters are stranded, and the flag of every
domain whose counter is then nonzero to be set.

Lines of a probe that read link 2's counter in the RTL (not committed), at
the first offset of the new case, abridged. ``up`` gives the partition's
link state and the counters' registered copy, and ``drain_early`` marks the
mutant's strand condition (drain state, pipeline empty but for the update
stage):

.. code-block:: text

   cycle 7163 up 0/1 state normal push 1 queue 0 stage 0 update 0
   cycle 7164 up 0/1 state normal push 1 queue 1 stage 0 update 0
   cycle 7165 up 0/1 state normal push 0 queue 1 stage 1 update 0
   cycle 7166 up 0/0 state normal push 0 queue 0 stage 1 update 1 (word 51, lane 0)
   cycle 7167 up 0/0 state drain  push 0 queue 0 stage 0 update 1 (word 51, lane 1) drain_early
   cycle 7168 up 0/0 state drain  push 0 queue 0 stage 0 update 0 strand

Word 51, lane 1 is domain 205. The RTL strands at 7168, after the update
has set the domain's bitmap bit, and its fence reports the lost write. The
mutant strands at 7167, before it.

Fix
---

The ``counters`` run now ends with a case on link 2. With the far end
holding completions, six writes of fresh domains (200 to 205) are offered
back to back while ``LINK_RESET`` of link 2 is written, and the offset
between the two is swept over eight core cycles. Once the link is up again,
``STRANDED_WRITES`` has grown by the number of writes counted, which are the
first ones in issue order. The fence of each of those domains must be
released with ``fence_error`` and the fence of each other domain without
it. ``OUTSTANDING_WRITES`` must be zero before and after each offset, and no
write that was not counted may have reached the far end. The reference
model accepts either ``fence_error`` for writes to a link that is failing,
so the case checks these fences itself.

The probe saw the last counted increment in the update stage on the drain
state's first cycle at offsets 0, 1, 2, 5, 6 and 7, and earlier at 3 and 4.
At offset 0, five of the six counted writes reached the partition after its
link went down and were answered there with status 1.

.. list-table::
   :header-rows: 1

   * - Offset
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Writes counted
     - 6
     - 6
     - 5
     - 4
     - 4
     - 4
     - 4
     - 3

The mutant was applied by hand to a copy of the RTL in the build folder (not
committed), for link 2 alone: ``counter_link`` took a parameter with the
link number from ``counter_bank``, and the drained condition dropped
``!update_valid`` when it is 2. The copy was built with the bench's flags
and ``--no-assert`` against the testbench of commit bcedfd9, and the twelve
runs were repeated on it:

.. list-table::
   :header-rows: 1

   * - Build
     - Runs passed
     - First failure
   * - RTL with survivor 106 on link 2
     - 11 of 12
     - ``counters``: the fence of domain 205 reported no lost write, though
       its write was number 6 of the 6 counted on link 2 before LINK_RESET
       at offset 0
   * - RTL
     - 12 of 12
     -

Results
-------

``make bench`` passes all twelve runs on the RTL, and ``make bench-resets``
and ``make bench-resets-selftest`` pass as before. Run times were taken
from the runs' own reports (Verilator's CPU seconds), before the change on
commit f7a28bf and after it, with sign-off runs of other work loading the
machine in both:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``counters``
     - 5.5 s (5 us simulated)
     - 7.5 s (7 us simulated)
   * - twelve runs in all
     - 76.2 s
     - 75.9 s

The other eleven runs moved by up to 1 s either way, which is the load, not
the change. ``counters`` prints the writes counted at each offset:

.. code-block:: text

   LINK_RESET of link 2 at offset 0: 6 of 6 writes counted before the link went down
   LINK_RESET of link 2 at offset 3: 4 of 6 writes counted before the link went down
   LINK_RESET of link 2 at offset 7: 3 of 6 writes counted before the link went down

Findings
--------

* A write counted by the top and answered with status 1 by the partition
  (five of six at offset 0) is also stranded, and the next fence of its
  domain reports a lost write. The requester is told twice, which follows
  from counters that only completions decrement. The interface document now
  states it.
* The reference model accepts either ``fence_error`` for writes to a link
  around its failure, so a lost-write flag is judged exactly only where a
  case checks it itself (this case, the lost write in every domain of
  ``counters`` and the lost writes of ``errors``).
* The case runs on link 2 alone, where the survivor was drawn. The same
  change on another link is not met by it, and was not run.

What was not run
----------------

Sign-off's mutant check was not run while the case was written. It ran
afterwards at commit a2f541b (run fn-1, sign-off's function checks alone),
where the top's control draw caught 20 of 20, survivor 106 among them, and
the all-modules draw 28 of 30 (survivors 7 and 28). The mutant ran on the RTL copy, not on a
flattened netlist, and not on the other three links. Gate-level runs were
not repeated.
