mut-1: mutant draw of the partition and the top after new testbench checks
==========================================================================

The partition's whole sign-off run link-8 caught 20 of the 30 mutants drawn
over all modules and 11 of the 20 drawn in control logic, against bars of 26
and 14. The mutant check alone (``--only mutants``, four threads) was run on
both levels before and after the testbench changes below. The draw is fixed
for the RTL, which did not change, so both runs judge the same mutants.

Cause and fix
-------------

The survivors were faults that only a misbehaving far end, a fault on the
lanes or an exact count can show: the decoder's checks for an unannounced
data flit, a control flit where data is due and type bytes that differ; the
block lock search; the link-down count; the read table's claim of a read
identifier; and the order of the init exchange. The far end can now break
each flit rule, overflow one lane's buffer, send invalid sync headers and
acknowledge late. The testbench now checks:

* ``LINK_DOWNS`` and ``CRC_ERRORS`` read zero after reset, in every run;
* no lane reports lock within 64 lane cycles of its reset, after the first
  reset of every run and after each lane reset of ``reset_lane``;
* 15 invalid sync headers right after lock do not lose it (``reset_tx``);
* each far-end protocol error takes the link down and counts in
  ``CRC_ERRORS``, and a single-lane overflow with the response port stalled
  takes the link down (``errors``);
* the answers to 32 reads in flight across a far-end restart are dropped in
  the new epoch, each alone in slot 0, and every read identifier is used
  again (``credits``);
* with a far end that acknowledges late, the block is up within 20 slots of
  it (``fences``, ``counters``, ``random``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Before (commit d285127)
     - After (commit 777d032)
     - Bar
   * - partition, all modules
     - 21 of 30
     - 25 of 30
     - 26
   * - partition, control logic
     - 11 of 20
     - 18 of 20
     - 14
   * - top, all modules
     - 24 of 30
     - 25 of 30
     - 26
   * - top, control logic
     - 15 of 20
     - 17 of 20
     - 14

Before is 21 and not 20 because the marker spacing check merged after link-8
already catches mutant 18. The partition's newly caught mutants are 11, 17,
20, 29, 91, 93, 97, 101, 104, 108 and 111. The next commit runs the invalid
sync header check in ``reset_tx`` alone, since in every run it cost about
5 us of simulated time; mutant 29 still fails ``reset_tx`` in a run of that
mutant alone, and the draw was not run again on that commit.

The twelve runs simulate 62 us together against 50 us before. ``make bench``
passes all of them; its wall times were taken with two sign-off runs loaded
on the machine and are not comparable with the earlier 56 s.

Survivors
---------

Five partition mutants of the all-modules draw and two of the control draw
survive. No test was found for them, for these reasons:

* 9, a lane buffer row enabled in every lane cycle: it rewrites the row at
  the write position, which is either not yet written or, with the buffer
  full, the row whose entry already sits in the head register. The overflow
  run exercises it with no effect.
* 13, a lane reset synchroniser's second stage without asynchronous reset:
  the lane reset asserts one lane edge later, and every lane flip-flop resets
  synchronously within the specified eight lane cycles either way.
* 19, the line store macro enabled while idle: the idle cycle writes the
  staging head into the next free entry, which the next staged line
  overwrites. The store never holds more lines than the 16 queued headers
  and one group, far below its 64 entries, so the write address never
  reaches an unread line.
* 25, an init flit issued over a waiting flit: this needs the init timer to
  restart within two cycles of an earlier issue, and the flit it replaces is
  then an identical init flit that gets its own CRC.
* 27, bit 2 of the egress queue's pop total: header pops and answer pops
  are never non-zero together, so the total is at most 3.
* 95, bit 1 of the init guard set on coming up: the guard only gates the
  acknowledge while initialising, runs out within three cycles and is
  reloaded by every new attempt.
* 98, the acknowledge of a sent init flit inverted: the links still came
  up with a far end that acknowledges first or last. Not settled.

With five of the thirty unreachable as far as this analysis goes, the
partition's all-modules bar of 26 stays open at 25.

The top's draw newly catches 2 (a lane overflow kept from the deskew fault
of link 3), 91 and 98 (in link 2). Its survivors are 7, 8, 21, 27 and 28 of
the all-modules draw and 95, 105 and 106 in control logic. Of these, 7 is
the line store enable of the partition again (no effect, as 19 above), and
28 releases one lane's reset one lane edge early, which the lock hold-off
check cannot tell within its margin. The fence unit's lost-write bit of
domain 54 on link 0 (8), the request issue's down answer (21), a bitmap
word's clock enable on link 3 (27) and 95, 105 and 106 were not analysed
in this run.
