mut-3: mutant draw after the credit balance, exact overflow and lock hold-off checks
===================================================================================

Run mut-2 left the partition at 25 of 30 mutants caught over all modules
(survivors 9, 13, 19, 25 and 27) and the top at 28 of 30 (survivors 7 and
28) and 16 of 20 in control logic (survivors 91, 95, 105 and 106). The
mutant check alone (``--only mutants``, four threads) was run again on both
levels at commit 37b6790 before any change, and gave the same counts and
survivors. After the changes below, bench, coverage and mutants were run on
both levels at commit 0ff974e. The RTL logic did not change, and the
partition's draw and verdicts compare equal line for line with the first
run.

Cause and fix
-------------

Three of the top's survivors show at the ports, but in cases that no check
judged: a lane that starts at its own offset, the credit count once the
links are quiet, and the exact capacity of a lane buffer. The testbench now
checks:

* lane 1 of every link is sent at block offset 1 outside the ``lock`` run.
  A lane slips from offset 0 on its first block after reset, because its
  input register holds zero, so at offset 1 the lock hold-off check judges
  a lane that meets no wrong offset and must still wait for 64 valid sync
  headers (mutant 91, lock on the first idle);
* at the end of every run, each link's outstanding flits
  (``LANE_BUFFER_DEPTH`` less the credits in ``LINK_STATUS``) equal the
  credits that its far end owes, and every far end holds at least
  ``LANE_BUFFER_DEPTH`` - 1 credits (mutant 95, which counts a credit flit
  chosen together with a data flit, so the block keeps one credit fewer
  until the link next goes down);
* the overflow case reports every slot read before it sends stray blocks
  (one more read makes the block send a header flit with its credit
  count), takes the entries held from the far end's outstanding count, and
  checks that the lane takes exactly ``LANE_BUFFER_DEPTH`` + 1 entries and
  overflows on the next block. It runs on lane 2 of link 3 as before and
  now also on lane 2 of link 2 (mutant 105, a head entry released when it
  is loaded rather than read).

Both overflow cases found 16 entries held in each lane buffer, so one stray
block fills the lane and the second overflows:

.. code-block:: text

   link 3: 16 entries held in each lane buffer before the blocks on lane 2
   link 2: 16 entries held in each lane buffer before the blocks on lane 2

The other survivors change nothing at the ports in any run, so each got an
assertion of the intended behaviour in the RTL's verification-only code,
armed as the existing assertion blocks are:

* ``reset_sync``: the output is low at every edge that samples the input
  low, and rises only two edges after the input was seen high (13, stage 2
  not reset, and 28, stage 1 not reset);
* ``lane_buffer``: a row is enabled only for an accepted write (9);
* ``egress_queue``: the line store macros are enabled only for a line read
  or a staged line moving in, and both halves together (19 and 7).

Each partition mutant and top mutants 7 and 28 were applied by hand to a
copy of the RTL in the build folder (not committed) and the twelve runs
repeated. The copy without a mutant passes all twelve. Mutants 91, 95 and
105 were run on the netlist of the top's first mutant check, rebuilt with
the new testbench. That testbench also had a credits case that sends groups
of three writes while read answers stream back, written to reach 95. It did
not catch 95 and was left out.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Catches
     - First failure
   * - 91 (top)
     - block lock without the 64 valid sync headers, link 2 lane 1
     - sign-off netlist, 11 of 12 runs (not ``lock``)
     - link 2 reports lanes 00000010 locked 37.0 ns after the lane reset ended
   * - 95 (top)
     - credit flit allowed while a group's data is due, link 2
     - sign-off netlist, ``loop``
     - link 2: 2 flits outstanding at the block, while far end 2 owes 1 credits
   * - 105 (top)
     - head entry released on load, link 2 lane 2
     - sign-off netlist, ``errors``
     - far end 2 stayed up for 1000 ns after the failure (the extra block did not overflow)
   * - 9 (partition)
     - lane buffer row enabled in every lane cycle, lane 7
     - RTL copy, 12 of 12 runs
     - ``row_written_on_write``
   * - 13 (partition)
     - lane 0 reset synchroniser stage 2 not reset
     - RTL copy, ``reset_core``, ``reset_lane``, ``reset_all``
     - ``asserted_with_input``
   * - 28 (top)
     - link 0 lane 3 reset synchroniser stage 1 not reset
     - RTL copy, 12 of 12 runs
     - ``released_on_second_edge``
   * - 19 (partition)
     - ``ce_in`` of the upper line store macro held high
     - RTL copy, 12 of 12 runs
     - ``store_enabled_for_access``
   * - 7 (top)
     - line store of link 3 enabled in every cycle
     - RTL copy, 12 of 12 runs
     - ``store_enabled_for_access``

The sign-off mutant check reads the RTL without assertions
(``--ignore-assertions`` and ``chformal -remove`` in its Yosys script) and
simulates the flattened netlist, so the new assertions see no mutant there.
They catch 9, 13, 19, 7 and 28 only in RTL runs, and the sign-off counts
these five as survivors still.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Before (commit 37b6790)
     - After (commit 0ff974e)
     - Bar
   * - partition, all modules
     - 25 of 30
     - 25 of 30
     - 26
   * - partition, control logic
     - 18 of 20
     - 18 of 20
     - 14
   * - top, all modules
     - 28 of 30
     - 28 of 30
     - 26
   * - top, control logic
     - 16 of 20
     - 19 of 20
     - 14

The partition's sign-off run:

.. code-block:: text

   PASS  bench        25 of 25 items passed, 327 s
           note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 331 s
   OPEN  mutants      1 of 2 items passed, 991 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The top's sign-off run:

.. code-block:: text

   PASS  bench        52 of 52 items passed, 235 s
           note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 256 s
   PASS  mutants      2 of 2 items passed, 1533 s
           note: survivor 7 (all): ...u_link3.u_tx_path.u_egress_queue.stage_move stuck at 1 ...
           note: survivor 28 (all): ...u_link0.g_lane_reset[3].u_lane_reset_sync.stage1 is never reset
           note: survivor 106 (control): ...u_counter_bank.g_link[2].u_counter.drained

It names the same draw as before, and 91, 95 and 105 are now caught by
``random``, ``loop`` and ``errors``. The 57 s and 61 s were measured with
other runs loading the machine, and no earlier run recorded this figure, so
it was not compared. ``make bench`` passes all twelve runs.

Survivors
---------

Partition, all modules:

* 9, 13 and 19 are caught by the new assertions in RTL runs only (above).
* 25, an init flit issued over a flit still held: an init flit is due one
  cycle after the link goes down at the earliest, and by then a control flit
  issued while the link was up has its CRC and is dropped. It can replace
  only an init flit that has waited 32 flit slots for room in the transmit
  FIFO, which needs a stopped transmit clock. No test was written.
* 27, bit 2 of the egress queue's pop total: it is set only when a header
  pop of three and an answer pop meet, which ``one_pop_source`` rules out,
  and that assertion holds in every run.

Partition, control logic: 95 and 98 as in mut-1, not settled.

Top: 7 and 28 are caught by the new assertions in RTL runs only. 106 (link
2's counters stranded with an update still in the update stage) needs a
completion or an accepted write within about two cycles of the top seeing
the link down, and no test was written for it.

Finding
-------

A probe, not committed, held ``rsp_ready`` low, queued 12 writes and 4 reads
on link 1 behind a far end that read nothing, and issued ``LINK_RESET`` of
link 1. The link came up again while the error answers of the queued
requests were still held by the stalled response port, and 6 writes and 6
reads were then offered to link 1. About 30 ns after the link was up, the
far end counted a protocol error (a control flit where a data flit was
due) and the link went down again. The specification requires that requests
queued when a link goes down are answered with status 1 and never sent, and
that the block sends no sequence that the far end counts as a protocol
error. The cause was not traced, so it is not known whether the block or
the far-end model is at fault. The probe is not in the testbench, because
it fails on the present RTL and would stop every sign-off check that runs
the bench. It is listed in ``signoff/pending``.

What was not run
----------------

Gate-level runs of the new checks were not run, and no other sign-off
check. The hand-applied copies ran the twelve runs only. Mutant 91 does not
fail the ``lock`` run, whose wide offsets keep the hold-off check from
judging lane 1.
