rate-7: the receive miss near the buffer, flit by flit
=====================================================

Record rate-6 left one miss of requirement 6 inside the buffer: with the far
end reading each flit 12 ns after its last block arrives, consecutive reads
took 3.8879 to 3.9031 core cycles a flit on the slowest link, at loops of
39.9 to 40.4 ns as the bench measures them (the far end's mean outstanding
count times the flit interval). This record follows each of the far end's
flits round its credit loop to find where the time goes.

Method
------

The RTL of commit ae49bf9 with the testbench of that commit, the read-delay
plus argument of record rate-3 and the probe in ``runs/rate-7-probe.patch``
(apply with ``patch -p1`` in the tree). The probe stamps each credited flit
of the far end as it is sent, at the block's lane pins, where the block's
decoder reads its slot, where the block's scheduler captures the credit
count, where that flit enters the transmit FIFO and leaves the transmit
pins, and where the far end can first spend the returned credit (its next
transmit slot at or after the flit's arrival plus the read delay). Workload
run, ``+window=10000``, Verilator without optimisation; figures are those of
the consecutive-read window.

Round trip at a 12 ns read delay
--------------------------------

Mean / 99th percentile / maximum in ns, start 1; start 2 gave the same to
within 0.2 ns.

.. list-table::
   :header-rows: 1

   * - Link
     - Channel and skew
     - Block, lane pin to transmit pin
     - Far end, transmit pin to credit spent
     - Whole
     - Far end at D
     - Core cycles a flit
   * - 0
     - 13.34
     - 12.57 / 14.87 / 14.92
     - 15.20 / 15.83 / 15.84
     - 41.12 / 43.52 / 43.52
     - 6.5%
     - 3.8697
   * - 1
     - 13.42
     - 12.96 / 15.91 / 18.43
     - 14.32 / 14.66 / 14.67
     - 40.70 / 43.52 / 46.09
     - 4.4%
     - 3.8056
   * - 2
     - 13.21
     - 12.43 / 14.86 / 14.89
     - 15.59 / 15.76 / 15.77
     - 41.23 / 43.52 / 43.52
     - 7.1%
     - 3.8986
   * - 3
     - 13.20
     - 12.14 / 14.19 / 16.75
     - 13.57 / 13.57 / 13.57
     - 38.91 / 40.96 / 43.52
     - 0.1%
     - 3.7161

The far end and channel together take 26.8 to 29.0 ns, against the 18.7 ns
(7.7 ns of skew and 11 ns for the far end and channel) that the credit-loop
budget of the specification gives them. The block's own part is at most
18.43 ns, against its 22 ns. The bench's loop figure leaves out the far
end's wait for its own transmit slot (about half a slot, 1.3 ns), so the
mean round trip to the slot where the credit is spent is 40.7 to 41.2 ns on
the three slow links. In slots, link 2's flits came back in 15 slots (32
flits), 16 (2,227) and 17 (306). A 17-slot loop costs the far end a slot.

Of link 2's 306 late flits, 285 left while the block itself stood at
outstanding D: its transmit side sends about one flit a slot (read headers
and credit flits that mostly return one credit), the far end returns the
block's credits only in its header flits, once a group of four, and 12 ns
after they arrive, so the block's own loop also runs past D. A credit owed
while the block stands at D waits 4 to 7 core cycles for a second one or for
a return, and leaves one transmit slot late. Only 2 late flits had waited
for staging room.

The block's own part, all links, start 1:

.. list-table::
   :header-rows: 1

   * - Step
     - Mean
     - 99th percentile
     - Maximum
   * - Lane pin to the decoder's head (lane buffer, deskew)
     - 2.41
     - 2.75
     - 2.76
   * - Wait at the decoder's head (staging room among it)
     - 0.34 to 0.40
     - 1.38
     - 1.38
   * - Slot read to count captured by the scheduler
     - 1.52 to 1.87
     - 4.14 to 4.83
     - 5.52
   * - Count captured to FIFO write (two-cycle CRC, FIFO room)
     - 1.73 to 1.92
     - 2.76 to 4.83
     - 6.21
   * - FIFO write to transmit pin
     - 5.99 to 6.39
     - 7.48 to 8.71
     - 10.84

The receive rate holds 3.72 on every link up to a 10 ns read delay; at 11 ns
(start 1) it is 3.7332 at a loop of 40.4 ns as the bench measures it.

A candidate, not adopted
------------------------

``runs/rate-7-candidate.patch`` changes ``tx_scheduler.sv`` alone: a header
or credit flit takes its credit count again as it enters the transmit FIFO,
and its CRC is corrected for the changed bits, so that slots read while it
waited for its CRC or for FIFO room go back with it. No credit rule of the
specification changes. At a 12 ns read delay the slot-read-to-count time
fell from 3.3 to 3.8 ns mean (6.2 to 7.6 ns at the 99th percentile) to 2.15
(2.76), 17-slot loops from 237 to 306 a link to 1 to 4, and consecutive
reads held 3.7179 and 3.7172 (starts 1 and 2, loops 39.3 and 39.1 ns) and
3.7173 (start 3). It is not adopted, because:

* the project's loop run fails in two of three starts, on consecutive writes
  at 10 ns (3.7203 core cycles a flit, loops 39.7 and 39.9 ns);
* random-line rates fall at 4 to 8 ns: receive at 4 ns 3.7627 to 3.8227
  over starts 1 to 4 (3.7496 to 3.7890 before), 3.8167 at 6 ns (3.7593
  before), transmit 0.3 to 0.6% slower;
* no synthesis, timing, link-model check or equivalence check was run on it,
  and it adds a path from FIFO room through the CRC correction and the
  scrambler into the FIFO.

Narrower refreshes
------------------

Eleven variants refreshed the count under narrower conditions (same bench,
seeds as given). The closest, in ``runs/rate-7-refresh-near-d.patch``,
refreshes only credit flits issued while ``outstanding_next`` is at least
D - 2, and builds the correction from a flag set at issue, so that FIFO room
no longer reaches the flit's data. It passes the loop run at seeds 1 to 3
(3.7161, 3.7189, 3.7175 on writes at 10 ns) and holds random-line rates
within 0.2% at 4 to 8 ns, but consecutive reads at 12 ns took 3.7179 at seed
1 and 3.7241 at seed 2, so it misses too. Refreshing header flits as well
holds 3.72 at 12 ns in both seeds and fails the loop run at seed 3
(3.7203), while it carries 3 to 4% more writes (0.779 to 0.787 a cycle
against 0.747 to 0.760): the rate counts credit flits, and a change that
returns credits in fewer flits shows as idle slots. Taking the count one
cycle ahead of the FIFO write lost most of the gain (3.8022 at 12 ns).

What was not run
----------------

Read delays between whole nanoseconds, more than three starts at 12 ns, and
any run of the candidate on the project's own rate goals or sign-off.
