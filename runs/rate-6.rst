rate-6: per-flit credits, response beats and single credits
==========================================================

Record rate-5 found that while a header flit spends the credits of its data
flits, a link near the buffer keeps either its flit rate or its write rate,
so requirement 6 needs a change of the credit rules. This record builds that
change up in steps and measures each step, then measures the result at the
far-end read delays of records rate-3 and rate-4.

Steps
-----

Each step adds to the one before. The testbench is that of the step's
commit with the read delay from a plus argument and the rate probe bound in
(as in record rate-3), built without optimisation (``-O0``).

1. Per-flit credits. A header flit spends one credit for itself, and each
   data flit one as it goes (``outstanding < D`` for both). The far-end
   model sends the same way and checks it.
2. Credit flits inside a group. A data flit without a credit waits, and a
   credit flit that returns two or more may go meanwhile, into the extra
   entry if need be. The decoder takes such a credit flit without closing
   the group. This keeps the deadlock argument of the Credits section.
3. Six response beats. The top's buffer for each partition's responses
   holds two lines, and ``RSP_CREDITS`` goes from 4 to 6.
4. Single credits. The block returns one owed credit in a slot that would
   stay idle, for 128 core cycles after its last header or data flit.
5. Credit flits beside a header in assembly. A credit flit no longer waits
   while a header flit is still collecting its slots, and is always sent
   as a credit flit (in step 4 a credit flit chosen in such a cycle went out
   as a header flit with the unsealed slots, which the far end caught as a
   header flit where a data flit was due).

Results of the steps
--------------------

Workload run, ``+window=10000``, start 1. Core cycles a flit on the slowest
link, with the highest loop of the four links (ns), and requests taken a
cycle on consecutive / random lines.

.. list-table::
   :header-rows: 1

   * - Step, read delay
     - Transmit, consecutive
     - Receive, consecutive
     - Transmit / receive, random
     - Writes / reads a cycle, consecutive
   * - base (e569cdf), 8 ns
     - 3.7217 / 39.0
     - 3.7655 / 37.7
     - 4.0179 / 3.8637
     - 0.504 / 0.623
   * - 1, 8 ns
     - 3.7148 / 38.1
     - 4.0002 / 43.0
     - 3.7384 / 4.0146
     - 0.807 / 0.753
   * - 2, 4 ns
     - 3.7148 / 33.9
     - 3.9001 / 41.5
     - 3.7356 / 3.9308
     - 0.808 / 0.753
   * - 2, 10 ns
     - 3.7175 / 40.0
     - 3.9031 / 41.3
     - 3.7609 / 4.0034
     - 0.806 / 0.751
   * - 3, 4 ns
     - 3.7148 / 33.9
     - 3.7151 / 36.4
     - 3.7356 / 3.7593
     - 0.808 / 0.812
   * - 3, 8 ns
     - 3.7148 / 38.1
     - 4.0150 / 40.4
     - 3.7384 / 3.8651
     - 0.807 / 0.751
   * - 4, 8 ns
     - 3.7148 / 38.1
     - 3.8042 / 38.8
     - 3.7244 / 3.8198
     - 0.807 / 0.777
   * - 5, 8 ns
     - 3.7148 / 38.0
     - 3.7151 / 37.2
     - 3.7217 / 3.7678
     - 0.807 / 0.811
   * - 5, 10 ns
     - 3.7161 / 40.1
     - 3.7151 / 37.9
     - 3.7426 / 3.7635
     - 0.769 / 0.811

Per-flit credits alone bring the transmit direction to full rate with full
groups up to a loop of 40.1 ns, and the writes from 0.504 to 0.807 a cycle
at 8 ns, the 0.808 of full groups. The receive direction then fell to
about four cycles a flit, though the reads taken stayed near 0.75 a cycle,
as at 4 ns before the change: the far ends now sent full groups, three responses in four
slots, and so needed fewer flits for the same reads. A probe of link 0's
decoder in the receive window of step 2 at 4 ns found its flit register
full in every cycle, and data flits waiting for staging room in 6,743 of
10,000 cycles: the staging drains only as fast as the top's response
credits come back, and four beats held a partition to one response in 5.3
cycles, under the 4.95 cycles of full groups at the full flit rate. With
six beats (step 3) the data flits waited in 865 cycles and the receive
window at 4 ns held 3.7151 with 0.812 reads a cycle. At 8 ns the link whose
header queue was full returned its credits with 624 header flits of three
reads each and 170 credit flits, one flit in 3.4 slots, so its far end waited for
credits (loop 40.4 ns) and held every link behind it through the in-order
port. Steps 4 and 5 let that link return its credits in the slots between.

The rate probe's counts of the request port stalls and the group sizes are
in the logs of the steps, which are not kept.

Result at every read delay
--------------------------

The testbench of commit 4c2e546 with the read delay from a plus argument
and the rate probe bound in, built without optimisation, started four times
(``+seed=1`` to ``4``) at each read delay of 4, 6, 8, 10 and 12 ns,
``+test=workload +window=10000``. Highest loop of the four links, lowest to
highest over the starts (ns), and the slowest link's core cycles a flit,
highest over the starts.

.. list-table::
   :header-rows: 1

   * - Read delay
     - Consecutive, transmit
     - Consecutive, receive
     - Random, transmit
     - Random, receive
   * - 4 ns
     - 33.8 to 34.1, 3.7148
     - 32.8 to 33.0, 3.7151
     - 33.0 to 33.2, 3.7398
     - 32.5, 3.7847
   * - 6 ns
     - 36.4 to 36.5, 3.7148
     - 35.2 to 35.5, 3.7151
     - 35.6 to 35.8, 3.7286
     - 34.6 to 34.7, 3.8038
   * - 8 ns
     - 38.0 to 38.2, 3.7148
     - 36.8 to 37.2, 3.7151
     - 38.1 to 38.3, 3.7398
     - 36.0 to 36.2, 3.7933
   * - 10 ns
     - 39.9 to 40.1, 3.7175
     - 37.5 to 37.9, 3.7151
     - 40.0, 3.7538
     - 37.8 to 37.9, 3.7876
   * - 12 ns
     - 41.4 to 42.2, 3.8988 (beyond the buffer)
     - 39.9 to 40.4, 3.9031
     - 40.3 to 40.4, 3.7737
     - 40.3 to 40.4, 3.9283

Against records rate-3 and rate-4 (RTL of commit e569cdf, twelve starts),
consecutive transmit now meets 3.72 at every loop inside the buffer, where
it missed from 38.9 ns, and consecutive receive up to 37.9 ns, where it
missed from 35.4 ns. The four receive windows at 12 ns miss it, with every
loop inside the buffer (39.9 to 40.4 ns, 3.8879 to 3.9031), so requirement
6 is still missed in receive near the buffer. Random lines fall from up to
3.7908 / 3.8418 at 4 ns to 3.7398 / 3.7847, and from up to 4.2215 / 4.1346
inside the buffer to 3.7737 / 3.9283.

Requests taken a cycle, lowest to highest over the four starts,
consecutive / random lines:

.. list-table::
   :header-rows: 1

   * - Read delay
     - Writes
     - Reads
   * - 4 ns
     - 0.807 to 0.808 / 0.744 to 0.771
     - 0.811 / 0.763 to 0.790
   * - 8 ns
     - 0.807 to 0.808 / 0.750 to 0.771
     - 0.811 / 0.763 to 0.778
   * - 10 ns
     - 0.756 to 0.787 / 0.721 to 0.734
     - 0.810 to 0.811 / 0.775 to 0.778
   * - 12 ns
     - 0.724 to 0.752 / 0.692 to 0.731
     - 0.752 to 0.753 / 0.715 to 0.738

Every rate is at or above that of commit e569cdf at the same read delay
(0.760 to 0.783 and 0.722 to 0.749 writes, 0.754 to 0.761 and 0.702 to
0.738 reads at 4 ns; 0.429 to 0.468 writes at 10 ns).

The bench's own workload run (windows of 2,000 cycles, read delay 4 ns)
gives ``tx_cycles_per_flit`` 3.7329 and ``rx_cycles_per_flit`` 3.8045,
against 3.8114 and 3.7967 on commit e569cdf: the receive figure of that one
start is higher, inside the range of record rate-3's starts at 4 ns
(3.7398 to 3.8418).

The loop run of commit 4c2e546 passes in three starts (at 10 ns at most
3.7189 on writes with loops of 38.6 to 40.1 ns, and 3.7185 on reads), and
fails on the RTL of commit e569cdf in three of three (3.7384 to 3.7595 on
writes at 10 ns, loops 39.7 to 40.6 ns), with either far-end model.

What was not done
-----------------

The steps ran one start each, and the result four starts at each read
delay, on commit 4c2e546. On commits 510a9ae and ae49bf9 start 1 at 4, 8,
10 and 12 ns gave the same figures but for the random receive window at
12 ns on ae49bf9 (3.9184 against 3.9252). The bounds come from one far-end model and are the highest figures
measured, not a proof. The far end of the testbench keeps its owed credit
for its next header as before (it does not return single credits), which
the specification allows.
