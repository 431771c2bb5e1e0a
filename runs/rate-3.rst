rate-3: flit rates as the far end reads later, inside the credit loop
======================================================================

The workload run's far ends read each received flit 4 ns after it enters
their receive buffer, and return its credit from then on. Budgets give the
far end and the channel 11 ns of the 40.7 ns credit loop, and requirement 6
asks for the full rate while the loop fits the buffer (40.96 ns at depth 16).
This record measures the slowest link's rate with the far end's read delay
at 4 ns and at 5, 6, 7 and 8 ns.

Setup
-----

The testbench was that of commit c547c70 with one change, not committed,
which sets every far end's read delay from a plus argument once the links
are up::

       step("bring-up", 12000.0);
       bring_up(4'hF);
   +    begin
   +      int turnaround_ns = 4;
   +      void'($value$plusargs("turnaround=%d", turnaround_ns));
   +      for (int n = 0; n < 4; n++) far_turnaround(n, turnaround_ns);
   +    end

It was built with the Verilator flags, RTL and models of ``make bench``,
with the request port probe of record rate-1 bound in, which only reads. Each read delay was started twelve
times (``+seed=1`` to ``+seed=12``, ``+verilator+seed`` equal) with
``+test=workload +window=10000``. Every other condition is the workload
run's own: far ends at +100, -100, +50 and 0 ppm answering reads after 20 ns,
lanes skewed 0 to 3 blocks, markers every 1,024 slots, one request offered a
cycle, the 0.689655 ns core clock.

Results
-------

Core cycles a flit on the slowest link, and requests taken a cycle, as the
lowest and highest over the twelve starts. The credit loop is the bench's
own figure (credits outstanding times the flit interval), highest over the
four links and both directions.

.. list-table::
   :header-rows: 1

   * - Read delay
     - Transmit, consecutive / random lines
     - Receive, consecutive / random lines
     - Writes a cycle, consecutive / random
     - Reads a cycle, consecutive / random
     - Credit loop, highest
     - Bench result
   * - 4 ns (the workload run's)
     - 3.7148 / 3.7384 to 3.7908
     - 3.7151 to 3.7161 / 3.7398 to 3.8418
     - 0.760 to 0.783 / 0.722 to 0.749
     - 0.754 to 0.761 / 0.702 to 0.738
     - 37.6 ns
     - 12 pass
   * - 5 ns
     - 3.7148 / 3.8522 to 4.0639
     - 3.7151 to 3.7179 / 3.7486 to 3.8138
     - 0.601 to 0.632 / 0.544 to 0.597
     - 0.740 to 0.743 / 0.709 to 0.726
     - 37.4 ns
     - 12 pass
   * - 6 ns
     - 3.7148 / 3.8315 to 4.0373
     - 3.7151 to 3.7276 / 3.7692 to 3.8492
     - 0.565 to 0.609 / 0.548 to 0.576
     - 0.719 to 0.735 / 0.680 to 0.709
     - 38.2 ns
     - 6 pass, 6 fail
   * - 7 ns
     - 3.7148 / 3.8566 to 4.1171
     - 3.7241 to 3.7380 / 3.7765 to 3.9202
     - 0.574 to 0.610 / 0.517 to 0.561
     - 0.624 to 0.678 / 0.655 to 0.682
     - 39.0 ns
     - 12 fail
   * - 8 ns
     - 3.7175 to 3.7398 / 3.8731 to 4.1275
     - 3.7286 to 3.7927 / 3.7599 to 4.1000
     - 0.495 to 0.527 / 0.466 to 0.496
     - 0.574 to 0.649 / 0.556 to 0.664
     - 39.5 ns
     - 12 fail

Every failure is the workload run's own check on consecutive lines, for
example::

   BENCH FAIL at 33464.474 ns, cycle 48523, test workload, receive window of random lines: receive on consecutive lines takes 3.7310 core cycles per flit, over 3.72

Findings
--------

Over the sixty starts the slowest link took at most 4.1275 core cycles a
flit to transmit and 4.1000 to receive on uniformly random lines, and at
most 3.7398 and 3.7927 on consecutive lines. The loop stayed inside the
buffer in every start (39.5 ns at most against 40.96 ns).

With the far end's read delay at the workload run's 4 ns, random lines
reach 3.7908 transmit and 3.8418 receive here, over the 3.7937 and 3.8132 of
record rate-2. Consecutive lines meet 3.72 in both directions up to 5 ns.
From 6 ns, receive on consecutive lines misses in some starts, and at 8 ns
transmit does too, although the loop fits the buffer, which requirement 6
does not allow.

One nanosecond more at the far end takes the writes on consecutive lines
from about 0.78 to 0.61 a cycle, since a header flit carries D - L writes
(at 5 ns, start 1, link 0 sent 845 of its 1,174 header flits with one write,
against 2 of 734 at 4 ns). The request port probe counts every stalled
cycle of every window as waiting for a header credit. In the receive
windows the head's link holds the others: at 7 ns, start 1, link 0 kept
14.6 reads queued on average while links 1 and 3 had none in 46% of the
cycles, so their far ends ran short of reads to answer. The cause is the
in-order request port of records rate-1 and rate-2, which a longer far-end
read delay makes bind on consecutive lines too.

Not run
-------

Read delays between whole nanoseconds, and more than twelve starts at any
delay. The bench's ``loop`` run checks the rate only at the 4 ns default
and beyond the buffer (60 ns), so no sign-off run covers the delays here.
