rate-4: flit rates against the credit loop, up to the buffer and beyond
=======================================================================

Record rate-3 gave the slowest link's rate for far ends reading 4 to 8 ns
after a flit's arrival. A read delay does not fix the credit loop, since
the loop also holds the time each end takes to return a credit after the
read, so this record gives the rates against the loop itself, with more
starts up to and past the buffer (40.96 ns at depth 16).

Setup
-----

The bench binary of record rate-3 (testbench of commit c547c70 with the read
delay from a plus argument, RTL as at commit e569cdf), ``+test=workload
+window=10000``, starts 1 to 12 (``+seed`` and ``+verilator+seed`` equal)
at read delays of 9, 10, 11 and 12 ns, added to rate-3's sixty starts at 4
to 8 ns: 108 starts in all, every other condition the workload run's own.
The loop of a link and direction is the bench's figure, credits
outstanding at the sender averaged over the window times its flit
interval, which by Little's law is the mean time from spending a credit to
counting its return. A window counts as inside the buffer when all four
links' loops in that direction are at most 40.96 ns. The table and the
bounds were drawn from the logs by a short script that is not kept; it
stops on any window it cannot parse.

Results
-------

Highest loop of the four links, lowest and highest over the twelve starts
(ns), and the slowest link's core cycles a flit, highest over the windows
inside the buffer (their count in parentheses where not all twelve).

.. list-table::
   :header-rows: 1

   * - Read delay
     - Consecutive, transmit
     - Consecutive, receive
     - Random, transmit
     - Random, receive
   * - 4 ns
     - 36.9 to 37.6, 3.7148
     - 34.1 to 34.7, 3.7161
     - 35.6 to 36.8, 3.7908
     - 34.0 to 34.4, 3.8418
   * - 6 ns
     - 37.4 to 38.2, 3.7148
     - 35.0 to 35.9, 3.7276
     - 37.0 to 37.5, 4.0373
     - 35.4 to 36.0, 3.8492
   * - 8 ns
     - 38.9 to 39.3, 3.7398
     - 37.7 to 38.6, 3.7927
     - 39.2 to 39.5, 4.1275
     - 37.8 to 39.1, 4.1000
   * - 9 ns
     - 39.6 to 40.1, 3.8492
     - 38.2 to 39.5, 3.8675
     - 39.0 to 39.5, 4.1087
     - 38.6 to 38.9, 4.1290
   * - 10 ns
     - 40.6 to 40.8, 3.8300
     - 38.8 to 39.9, 3.9496
     - 40.9 to 41.5, 4.2215 (2)
     - 38.6 to 40.1, 4.1346
   * - 11 ns
     - 41.0 to 42.4, none inside
     - 41.0 to 42.2, none inside
     - 41.0 to 41.4, none inside
     - 40.5 to 42.1, 4.0637 (4)
   * - 12 ns
     - 42.6 to 43.7, none inside
     - 41.1 to 42.0, none inside
     - 41.2 to 41.7, none inside
     - 41.2 to 41.9, none inside

Inside the buffer (74 transmit and 88 receive windows of random lines, 84
of consecutive lines in each direction):

* random lines: at most 4.2215 transmit and 4.1346 receive on the slowest
  link, so the documents give 4.23 in each direction;
* consecutive lines: every window met 3.72 while its four loops were at
  most 38.8 ns in transmit and 35.3 ns in receive. The first miss came at
  38.9 ns in transmit and 35.4 ns in receive, and windows with loops up to
  40.8 and 35.7 ns still met it, so the limit between the two is not
  sharp.

Requests taken a cycle, lowest to highest over the twelve starts, consecutive
/ random lines (4 to 8 ns from record rate-3):

.. list-table::
   :header-rows: 1

   * - Read delay
     - Writes
     - Reads
   * - 9 ns
     - 0.437 to 0.491 / 0.461 to 0.490
     - 0.543 to 0.639 / 0.533 to 0.598
   * - 10 ns
     - 0.429 to 0.468 / 0.418 to 0.448
     - 0.514 to 0.577 / 0.513 to 0.586
   * - 11 ns
     - 0.430 to 0.454 / 0.414 to 0.440
     - 0.507 to 0.539 / 0.521 to 0.572
   * - 12 ns
     - 0.418 to 0.464 / 0.411 to 0.438
     - 0.494 to 0.559 / 0.504 to 0.560

What was not done
-----------------

The bounds come from one far-end model, which returns credits under the
rules of the specification's Credits section, and are the highest figures
measured, not a proof; another far end at the same loop can take longer.
The loop is the bench's figure, not a measurement at the pins. No start
was made at read delays between the whole nanoseconds.
