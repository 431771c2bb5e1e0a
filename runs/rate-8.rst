rate-8: the credit loop at the pins, and the loop run from 4 to 10 ns
=====================================================================

Records rate-6 and rate-7 judged requirement 6 by the sender's own loop
figure: its mean outstanding credits times its flit interval, which by
Little's law is the mean time from spending a credit to counting its
return. By that figure the consecutive receive windows at a 12 ns far-end
read delay (39.9 to 40.4 ns) were inside the buffer and missed 3.72. The
specification's loop budget is split differently, by end: 9 + 13 ns for
the block from a lane pin to its transmit pin, 7.7 + 11 ns for the skew,
the channel and the far end. This record measures the loop that way and
judges the rate against it.

Measure
-------

Commit bc797f3 adds the measure to the far-end model. For each link it
takes two mean shares over a window:

* the far end's share, from the arrival of a block flit at the far end to
  the lane-buffer write, in the block, of the far-end flit that returns its
  credit (the edge on which the last of the eight lanes writes its block);
* the block's share, from that write for a far-end flit to the arrival at
  the far end of the block flit that returns its credit.

The loop of a link is the sum of the two. It counts each end's wait to
return a credit, which the sender's own figure leaves out when the far end
returns credits only in the header flits of a stream of groups. At a 12 ns
read delay the receive windows' loops at the pins are 42.2 to 44.8 ns, and
the sender's figures of the same windows 38.9 to 40.4 ns.

Workload windows
----------------

RTL of commit ae49bf9 (the RTL of layouts link-17 and top-48) with the
testbench of commit bc797f3, the read-delay plus argument of record rate-3
and the rate probe bound in, built without optimisation. Workload run,
``+window=10000``, starts 1 to 4 at each read delay, 20 runs. A link is
judged where its own loop fits the buffer (40.96 ns at depth 16). Core
cycles a flit, highest of the judged links, with the range of their loops
in ns, and the range of every loop measured:

.. list-table::
   :header-rows: 1

   * - Read delay
     - Transmit, consecutive
     - Receive, consecutive
     - Transmit, random
     - Receive, random
   * - 4 ns
     - 3.7148 (16 of 16, 36.6 to 39.7)
     - 3.7151 (16 of 16, 34.6 to 37.1)
     - 3.7398 (16 of 16, 37.7 to 39.2)
     - 3.7890 (16 of 16, 34.6 to 37.1)
   * - 6 ns
     - 3.7148 (12 of 16, 39.7); 41.2 on the others
     - 3.7151 (16 of 16, 37.1 to 39.5)
     - 3.7286 (16 of 16, 39.3 to 39.9)
     - 3.8038 (16 of 16, 36.8 to 38.7)
   * - 8 ns
     - 3.7148 (7 of 16, 40.0 to 40.5); 41.1 to 44.8 on the others
     - 3.7151 (15 of 16, 39.6 to 40.8); 41.1 on the other
     - none judged, 42.8 to 44.3
     - 3.7933 (16 of 16, 39.3 to 39.7)
   * - 10 ns
     - none judged, 42.8 to 44.9
     - none judged, 41.7 to 42.4
     - none judged, 43.4 to 44.5
     - none judged, 42.1 to 42.4
   * - 12 ns
     - none judged, 43.5 to 46.2
     - none judged, 42.2 to 44.8
     - none judged, 43.8 to 44.6
     - none judged, 42.0 to 44.8

On consecutive lines every judged link meets 3.72 in both directions.
Past the buffer the rate holds up to a 10 ns read delay (at most 3.7175)
and falls at 12 ns, to 3.8988 in transmit and 3.9031 in receive. The
shares at 12 ns, receive: far end 28.8 to 31.2 ns against its 18.7 ns of
the budget, block 13.4 to 14.2 ns against its 22 ns. On random lines the
judged links take up to 3.7398 in transmit and 3.8038 in receive, the miss
of the in-order request port that ``signoff/pending`` lists.

The block's share is 16.6 to 20.5 ns in transmit windows and 12.8 to 14.5
ns in receive windows. In transmit the block sends data flits in almost
every slot and returns the far end's credits mostly in its header flits,
once a group of four.

Requests taken a cycle, lowest to highest over the four starts
(consecutive / random lines): writes 0.807 to 0.808 /
0.744 to 0.771 and reads 0.811 / 0.764 to 0.790 at 4 ns; writes 0.756 to
0.787 / 0.721 to 0.734 and reads 0.810 to 0.811 / 0.775 to 0.778 at 10 ns;
writes 0.724 to 0.752 / 0.692 to 0.731 and reads 0.752 to 0.753 / 0.715 to
0.736 at 12 ns. The four runs at 12 ns end BENCH FAIL on the workload run's
own check of consecutive transmit, which the project's bench makes only at
its 4 ns read delay.

Loop run
--------

The ``loop`` run of commit bc797f3 sweeps writes and reads at read delays of
4, 6, 8 and 10 ns (windows of 10,000 cycles), judges every link whose loop
fits the buffer against 3.72, and fails unless each direction has a judged
loop within 3 ns of the buffer. Starts 1 to 3, built without optimisation:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Slowest judged link
   * - commit ae49bf9
     - BENCH PASS, 3 of 3
     - 3.7165 (reads at 4 and 6 ns); judged loops up to 39.8 ns in
       transmit, 39.7 ns in receive
   * - commit e569cdf
     - BENCH FAIL, 3 of 3
     - writes at 8 ns, every loop inside the buffer (38.9 to 40.0 ns): 3.7779
       to 3.8067

Before, the run judged one window of each direction at 10 ns and failed on
any loop past the buffer. It took 430 to 454 s a start instead of about
155 s.

What was not run
----------------

Read delays between the whole nanoseconds listed, more starts than four,
and a far end that returns single credits in idle slots. The figures come
from one far-end model; they are not a proof that another far end at the
same loop gets the same rate.
