mut-2: mutant draw of the top and the partition after the lost-write and disabled-link checks
==============================================================================================

Run mut-1 left the top at 25 of 30 mutants caught over all modules and 17 of
20 in control logic, and the partition at 25 of 30 and 18 of 20, against bars
of 26 and 14. The mutant check alone (``--only mutants``, four threads) was
run once on each level after the testbench changes below, at commit 09bb705.
The draw is fixed for the RTL, which did not change, so both runs judge the
same mutants as mut-1.

Cause and fix
-------------

Three of the top's survivors broke rules that no run judged exactly. The
lost-write flags were checked only for the few domains that a test had made
lost, so a flag set for a domain with nothing outstanding (8, bit 54 of link
0's lost set) or missing in a bitmap word that no test used (27, word 21 of
link 3) passed. Requests met a down link only during a recovery, which a
request that waits for the link outlasts, and the model accepted either
answer there, so a request issue that waits instead of answering (21)
passed.

The testbench now checks:

* with completions held, one write in every domain, domain d on link
  d mod 4, which sets every bitmap word of every link; after all four links
  fail on a CRC error, ``STRANDED_WRITES`` of each link has grown by 64 and
  the fence of every domain reports ``fence_error`` (``counters``);
* after ``LINK_RESET`` of all four links with no write outstanding, the
  fence of every domain reports none (``counters``);
* while ``LINK_ENABLE`` holds a link down, 8 reads and 8 writes to it are
  answered with status 1 within 1,000 cycles, ``OUTSTANDING_WRITES`` stays
  at zero, the far end receives no flit, no refused line reaches it after
  the link is back, and a fence of their domain finds no write lost
  (``errors``).

The model marks the requests of a disabled link as refused: they must be
answered with status 1, and their writes leave the expected line unchanged.

Each check was seen to fail on a copy of the RTL in the build folder with
one mutant applied by hand (not committed), in the run that holds it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change in the copy
     - Run
     - First failure
   * - 8
     - bit 54 of link 0's bitmap inverted in the lost set
     - ``counters``
     - fence of domain 54 released with fence_error and no write lost
   * - 27
     - bitmap word 21 of link 3 loaded only in reset
     - ``counters``
     - fence of domain 87 released without fence_error after a lost write
   * - 21
     - ``down`` held at 0 in the request issue
     - ``errors``
     - 0 of 16 requests to disabled link 0 were answered within 1000 cycles

The sign-off runs report the same three failures for these mutants. On the
unmodified RTL ``make bench`` passes all twelve runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level, draw
     - mut-1 (commit 777d032)
     - mut-2 (commit 09bb705)
     - Bar
   * - top, all modules
     - 25 of 30
     - 28 of 30
     - 26
   * - top, control logic
     - 17 of 20
     - 16 of 20
     - 14
   * - partition, all modules
     - 25 of 30
     - 25 of 30
     - 26
   * - partition, control logic
     - 18 of 20
     - 18 of 20
     - 14

The top's check now passes both bars. Its verdict was FAIL only because the
pending row ``*:mutants`` then had nothing failing under it at the top, and
the row is narrowed to the partition.

The top's control draw lost mutant 91 (``confirming`` of lane 1 on link 2
stuck at 1). In mut-1 the lock hold-off check of ``reset_lane`` caught it
(``link 2 reports lanes 00000010 locked 46.9 ns after the lane reset
ended``), on a testbench in which every run first spent about 5 us on the
invalid sync header check. Commit d72d58b moved that check into
``reset_tx`` alone, which moved every later lane reset, and the draw was not
run again then. With the present testbench ``reset_lane`` passes with
mutant 91 (run by hand from the sign-off's build). That run takes the same
path from d72d58b to 09bb705, so the loss dates from d72d58b by reading;
d72d58b itself was not run on mutant 91.

The twelve runs simulate about 64.6 us together against 62.8 us before, 3%
more (Verilator's reported speed times wall time of each run): the two new
cases of ``counters`` add 1.5 us and the disabled link 0.6 us to
``errors``.

Survivors
---------

Top, all modules:

* 7, the line store macros of link 3 enabled in every cycle, is the
  partition's 19 on both halves: an idle cycle writes the staging head into
  the next free entry, which the next staged line overwrites, and the store
  never fills (see mut-1).
* 28, stage 1 of lane 3's reset synchroniser on link 0 never reset: the lane
  leaves reset one lane edge early. The specification gives no latency for
  the lane reset synchroniser, so no check can tell one edge, and the lock
  hold-off check allows it.

Top, control logic:

* 91, block lock that skips the 64 valid sync headers: with the far ends'
  block offsets of 2 to 4 and a lane restarting at offset 0, the mutant
  still waits ``2 * MARKER_INTERVAL + 64`` blocks at each wrong offset, so it
  is seen only when a lane leaves reset at its own offset. A lane whose far
  end sends at offset 0 would lock on its first idle with the mutant and
  fail the hold-off check. That case was not written in this run.
* 95, a credit flit issued in link 2 while a group's data is due: it needs
  two owed credits and no header waiting in the cycles between a header
  flit with writes and its first line leaving the line store. No run
  reaches that timing, and the far end would count it as a protocol error.
  Not settled.
* 105, lane 2 of link 2 releasing its head entry before it is read: the
  entry is already held in the head register, so the lane takes one block
  more before it overflows. Only an exact count of the blocks that overflow
  that one lane would show it, and the bench does not know how many entries
  a full buffer holds (one owed credit may be read but not returned). Not
  written.
* 106, link 2's counters stranded with an update still in the update stage:
  the lost flags then miss an increment in flight or flag a domain that a
  completion has just drained. It needs a completion or an accepted write
  within about two cycles of the top seeing the link down, which no run
  times. Not settled.

The partition's draw is unchanged, since the new cases test the top's
counters, fence unit and request issue. Its check stays open:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 652 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Partition, all modules:

* 9, 19 and 27 show no effect by the reasoning of mut-1: the extra row
  write of lane 7 lands in a free row or in the row that the head register
  already holds, the idle write of the line store lands in a free entry,
  and header and answer pops are never non-zero together.
* 13, stage 2 of lane 0's reset synchroniser never reset: the lane reset
  asserts at the next lane edge instead of at once. The specification
  gives the lane reset's length in lane cycles (8 of the slowest lane
  clock) and every flip-flop but the synchronisers resets synchronously,
  so a lane reset with its lane clock stopped has no specified outcome to
  check. With the clock running every lane flip-flop sees one reset edge
  fewer, of at least eight.
* 25, an init flit issued over a flit that still waits for its CRC: the
  init flit would then go out with the CRC formed for the flit it
  replaced, which is wrong unless the two flits are equal, and the far end
  would count it. It needs an init flit to become
  due within about two cycles of an earlier issue, that is a restart of
  the exchange right after an init flit, and the bench cannot time the
  far end's flits to the block's core cycles. Not settled.

Partition, control logic: 95 (the init guard) and 98 (the acknowledge of a
sent init flit inverted) as in mut-1, not settled.

With these five unreached, the partition's bar of 26 stays open at 25.

What was not run
----------------

No other sign-off check was run, and the gate-level runs of the new cases
were not run. The hand-applied copies ran only the run that holds the new
check.
