rate-1: what holds the request port under random line addresses
================================================================

With uniformly random line addresses the workload run's random window
accepted 0.70 to 0.74 writes a cycle against the 0.81 that four links can
send with full groups, while the specification put the loss down to 1 to 6%
of idle slots. ``make bench-rate`` builds the testbench with a probe
(``tb/rate_probe.sv``) that reads the request port's issue decision and each
link's scheduler, and runs the workload with ``+window=20000``, so the
random window is 10,000 cycles and the streaming windows 20,000. The probe
reads signals inside the design, which the sign-off bench may not, so it is
not part of ``make bench``. The binary was built from the testbench one
change before this record's commit; that change touches only the reset
sweep, not the workload run.

Port stalls
-----------

A cycle is stalled when the port's head holds a request that cannot issue.
Each stalled cycle is counted under the first reason that holds, in the
order of the table; staging and header credit were short together in 17
cycles.

::

   RATE transmit window of random lines window: 10000 cycles, 7282 accepted (0.728 a cycle), head empty 0, head stalled 2718
   RATE transmit window of random lines stall header credit        first   2495  any   2495
   RATE transmit window of random lines stall staging credit       first    223  any    240
   RATE transmit window of random lines stalls by the head's link: 607 588 419 1104

.. list-table::
   :header-rows: 1

   * - Stall
     - Streaming writes (20,000 cycles)
     - Random writes (10,000 cycles)
     - Streaming reads (20,000 cycles)
   * - accepted a cycle
     - 0.782
     - 0.728
     - 0.747
   * - header credit
     - 4,356
     - 2,495
     - 5,059
   * - line store credit
     - 0
     - 0
     - 0
   * - staging credit
     - 0
     - 223
     - 0
   * - increment queue
     - 0
     - 0
     - 0
   * - fence (domain or queue), clearing, link down
     - 0
     - 0
     - 0
   * - head empty
     - 0
     - 0
     - 0

The head was never empty, so the port's own pipeline loses nothing. The
increment queue and the line store never held the port. Staging credits
held it in 2.2% of the random window's cycles, when three or more writes in
a row went to one link, and never with streaming addresses.

Links
-----

Each link has 2,694 flit slots in the random window. The probe counts the
flits that each scheduler issued and the headers waiting in its queue:

.. list-table::
   :header-rows: 1

   * - Link (random window)
     - 0
     - 1
     - 2
     - 3
   * - header flits with 1 / 2 / 3 writes
     - 160 / 237 / 403
     - 170 / 276 / 361
     - 275 / 152 / 395
     - 92 / 218 / 453
   * - writes per header flit
     - 2.30
     - 2.24
     - 2.15
     - 2.47
   * - credit flits
     - 28
     - 47
     - 64
     - 23
   * - idle slots
     - 24 (0.9%)
     - 32 (1.2%)
     - 44 (1.6%)
     - 21 (0.8%)
   * - writes a cycle
     - 0.184
     - 0.180
     - 0.176
     - 0.189
   * - cycles with fewer than four headers queued
     - 25.2%
     - 30.8%
     - 41.0%
     - 17.9%

With streaming writes every link had headers queued in every cycle and sent
no idle slot and no credit flit, yet a third of its header flits carried two
writes (473 of 1,464 on link 0) and it sent 0.196 writes a cycle, 0.782 for
the four links.

Cause
-----

A link sends g writes in g + 1 slots, so its write rate is
g / (g + 1) of its slots less the idle slots and credit flits, where g is the
mean number of writes in a header flit. With g = 3 four links carry
4 x 3/4 / 3.712 = 0.808 writes a cycle. In the random window g is 2.15 to
2.47, so g / (g + 1) is 0.68 to 0.71 against 0.75, a loss of about 7%. Idle
slots (about 1.1%, which is what the specification's queueing estimate
gives) and credit flits (about 1.5%) add 2.5%. Together they give
0.808 x 0.904 = 0.73, the rate measured.

Groups are short because the scheduler lets a write join a header flit past
its first slot only while another header stays queued behind it
(``entry_spare`` in ``tx_scheduler``), so three writes go together only when
four are queued. Under head-of-line blocking the queues of the links that
the port is not waiting for run down, to fewer than four headers in 18 to
41% of cycles. The specification's estimate counted a link as losing only
when its queue is empty, so it saw the idle slots and missed the short
groups. The same rule costs a third of the groups one write on streaming
traffic, where every queue holds headers but the port's in-order issue keeps
each at three or four when its group is built.

Proposed RTL changes
--------------------

The RTL is frozen and was not changed. The counts point at two changes,
neither of which was simulated:

- In ``tx_scheduler``, let a write take the third slot whenever it is
  queued, keeping the rule that another header must stay queued only for
  the second slot: ``entry_spare = (slot_count != 2'd1) || !entry_write ||
  (queue_count >= 5'd3)``. A group of three then needs three queued headers
  in place of four. If every two-write group of the streaming window had
  carried three, the four links would have sent up to 0.807 writes a cycle
  there. The rule's stated aim, a smaller group in place of an idle slot
  when a link runs short, still holds for the second slot.
- ``STAGE_CREDITS`` of 4 is shorter than the staging credit's round trip
  through the egress bus, the partition's port registers and the top's
  stage register (about eight cycles by the RTL's stages), so three or more
  writes in a row to one link stall the port. Eight credits, or a credit
  returned when the line is registered at the partition's port, would
  remove the 2.2% of stalled cycles. Eight credits cost four 512-bit
  staging entries in each partition.

Neither changes the in-order port, which the specification keeps: with
random addresses some head-of-line loss remains whatever the queue depth.

Not done
--------

The proposed changes were not simulated, so their gains are bounds from the
counts, not measurements. The random window ran with one seed (seed 1), and
the probe reads the RTL only, not a netlist.
