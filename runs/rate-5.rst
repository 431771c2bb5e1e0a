rate-5: single-credit flits in idle slots, tried and not adopted
===============================================================

Requirement 6 asks for the full flit rate while the credit loop fits the
buffer. In the workload run with the far end reading 6 ns or more after a
flit's arrival, consecutive lines miss 3.72 core cycles a flit inside the
buffer (record rate-3). The rate probe shows that the slots lost are idle
slots: on the links that the in-order request port is not waiting for, the
header queue runs empty or its header does not fit the credits, and the
link owes only one credit, which the Credits section holds back for the
next header. This record tries returning that one credit in a credit flit
instead, at the block alone and at both ends.

Setup
-----

The RTL of commit e569cdf with the variants below, and the testbench of
record rate-3 (read delay from a plus argument, rate probe bound in), built
without optimisation (``-O0``), which gives the same figures as the
optimised build of record rate-3 for the same start (3.7217 on the slowest
transmit link at 8 ns, start 1). Workload run with ``+window=10000``,
starts 1 and 3, far ends at +100, -100, +50 and 0 ppm answering reads after
20 ns, lanes skewed 0 to 3 blocks, markers every 1,024 slots.

* base: commit e569cdf.
* block: the scheduler also sends a credit flit when one credit is owed and
  no header or data flit can go (``owed_one`` beside ``owed_two`` in
  ``credit_ready``); the far end keeps the rules of the Credits section, and
  its check accepts a credit flit that returns one credit.
* both: the block as above, and the far end too.
* empty queue: a single owed credit is returned only while the sender's
  header queue is empty, at both ends.
* timer: the block variant, with single-credit flits allowed only for 128
  core cycles after the block's last header or data flit, so that two ends
  following the rule stop trading credit flits when quiet. The far end
  checks that every single-credit flit arrives within 48 slots of the last
  header or data flit.

The change of the timer variant to ``tx_scheduler.sv``, in short::

   +  logic         owed_one;
   +  logic [6:0]   active_timer;
   ...
   +      owed_one <= !(issue_header || issue_credit) && (slots_read != credit_sent) && (active_timer != '0);
   ...
   +    end else if (issue_header || issue_data) begin
   +      active_timer <= 7'(ACTIVE_CYCLES - 1);
   +    end else if (active_timer != '0) begin
   +      active_timer <= active_timer - 7'd1;
   ...
   -  ... (needs_close || owed_two) && credit_allowed;
   +  ... (needs_close || owed_two || owed_one) && credit_allowed;

Results
-------

Core cycles a flit on the slowest link and the highest loop of the four
links (ns), consecutive and random lines, and writes a cycle on
consecutive / random lines. Start 1 unless named.

.. list-table::
   :header-rows: 1

   * - Variant, read delay
     - Transmit, consecutive
     - Receive, consecutive
     - Transmit / receive, random
     - Writes a cycle
   * - base, 7 ns
     - 3.7148 / 38.7
     - 3.7310 / 36.1
     - 3.8806 / 3.7779
     - 0.575 / 0.553
   * - block, 7 ns
     - 3.7148 / 38.7
     - 3.7161 / 35.2
     - 3.8053 / 3.8121
     - 0.569 / 0.554
   * - both, 7 ns
     - 3.7148 / 38.3
     - 3.7151 / 35.2
     - 3.7203 / 3.7328
     - 0.686 / 0.633
   * - empty queue, 7 ns
     - 3.7148 / 38.7
     - 3.7338 / 36.1
     - 3.7980 / 3.8082
     - 0.595 / 0.542
   * - base, 8 ns
     - 3.7217 / 39.0
     - 3.7655 / 37.7
     - 4.0179 / 3.8637
     - 0.504 / 0.473
   * - block, 8 ns
     - 3.7189 / 39.1
     - 3.7380 / 37.2
     - 3.9434 / 3.8109
     - 0.511 / 0.459
   * - both, 8 ns
     - 3.7148 / 38.0
     - 3.7262 / 37.1
     - 3.7524 / 3.7534
     - 0.540 / 0.508
   * - timer, 8 ns
     - 3.7203 / 39.0
     - 3.7394 / 37.1
     - 3.8403 / 3.8348
     - 0.504 / 0.482
   * - base, 10 ns
     - 3.7751 / 40.8
     - 3.9418 / 39.8
     - 4.2055 / 4.1070
     - 0.429 / 0.420
   * - block, 10 ns
     - 3.7356 / 40.7
     - 3.8881 / 37.8
     - 3.8716 / 4.1806
     - 0.470 / 0.438
   * - both, 10 ns
     - 3.9684 / 39.1
     - 3.8699 / 38.2
     - 4.5982 / 3.9918
     - 0.020 / 0.020
   * - timer, 4 ns
     - 3.7148 / 37.1
     - 3.7160 / 34.4
     - 3.7272 / 3.7808
     - 0.780 / 0.748

Returning the single credit at the block alone mends the receive windows at
7 ns (both starts) and lowers the random-line figures, but the receive
windows at 8 ns still miss, and so does transmit at 10 ns with the loop at
40.7 ns. At both ends it keeps every transmit slot written at 8 ns, but at
10 ns the links carry 0.020 writes a cycle against 0.429: with every slot
written about L credits stay outstanding, a header with one write needs at
most D - 2 = 14, and the credit flits that the two ends trade take the room
that the writes need. Returning it only while the header queue is empty
misses at 7 ns on receive and at 8 ns on transmit. The both-ends variant
also failed the workload run's drain check at 7 ns (13 and 14 flits
outstanding at the block with the far end owing none), which was not
followed further.

The timer variant passed every run of the bench list and of the reset runs
but ``loop``, whose windows were changed for this trial. A ``loop`` run with transmit and receive windows of
10,000 cycles at a 7 ns read delay failed on receive in five of seven
starts (3.7207 to 3.7227) and on commit e569cdf in four of four (3.7213 to
3.7262), so it does not tell the two apart.

Conclusion
----------

No variant meets 3.72 on consecutive lines in both directions up to the
buffer, and the one that comes nearest does so by trading writes for credit
flits. With a header spending its data flits' credits, near the buffer a
link can keep either its flit rate or its write rate, so requirement 6 (and
requirement 3 read as a useful rate) needs a change of the credit rules
rather than of the flit choice: for example data flits that spend their own
credits as they go, with a credit flit allowed inside a group so that the
deadlock argument of the Credits section still holds. That change touches
the scheduler, the decoder, the far-end model, the link model and the
specification, and needs a new layout of both levels. It is not made, and
no variant of this record is in the RTL.
