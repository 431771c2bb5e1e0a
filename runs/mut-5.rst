mut-5: partition survivors 25, 95 and 98 traced to their cycles
================================================================

The partition's whole run rel-1 met both mutant bars (26 of 30, 18 of 20)
and left survivors 9, 13, 19 and 25 over all modules and 95 and 98 in
control logic. Survivors 9, 13 and 19 have assertions since run mut-3. This
run traced 25, 95 and 98 from the RTL as the sign-off's synthesis reads it,
looked for a legal stimulus that shows each at the ports, and added an
assertion of the intended behaviour for each. No legal stimulus was found
for any of the three, so no testbench case was added and the twelve runs
are unchanged. All three stay survivors at sign-off, which strips
assertions.

Where each mutant acts
----------------------

The place of each mutant was read from a Yosys run of ``read_slang
--ignore-assertions`` and ``proc`` on the scheduler and the link control.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Cell in the RTL as read
     - Behaviour
   * - 25
     - ``issue_init = init_ready && flit_free`` with ``flit_free`` at 1
     - an init flit is issued whenever one is due, also over a flit that the
       flit register still holds
   * - 95
     - the ``go_up`` mux of ``sent_guard``, pin B (the value after the
       decrement), bit 1 at 1
     - on coming up the guard is loaded with 2 or 3 instead of 0
   * - 98
     - output of the ``if (issue)`` mux of ``flit_ack`` inverted
     - ``flit_ack`` takes the inverted acknowledge on an issue and toggles in
       every cycle without one

Why none shows at the ports
---------------------------

**95.** The guard is read in two places: ``proposal_ack``, which only an
init flit carries, and ``sent_match_next``, which only counts while
``link_init`` is high. Neither is read while the link is up. A link that goes
down spends one cycle neither up nor initialising, in which no init flit is
due, and ``enter_init`` then loads the guard with 32. The value loaded on
coming up therefore never reaches an output. Trace of link 0 in the
``fences`` run, one line per core cycle, from a copy of the RTL with the
mutant:

.. code-block:: text

   1026 ns  link_init 1 go_up 1 link_up 0 sent_guard 0 proposal_ack 1
   1027 ns  link_init 0 go_up 0 link_up 1 sent_guard 2 proposal_ack 0    (RTL: 0, 1)
   1027 ns  link_init 0 go_up 0 link_up 1 sent_guard 1 proposal_ack 0    (RTL: 0, 1)
   1028 ns  link_init 0 go_up 0 link_up 1 sent_guard 0 proposal_ack 1

The mutant is equivalent at the outputs. The sign-off's proof did not
decide it within its time, so it stays a survivor.

**98.** ``flit_ack`` is read only into ``init_sent_ack`` when an init flit
enters the transmit FIFO. With the mutant it is inverted one edge after the
issue and inverted back on the next, which is the CRC insertion cycle, when
an init flit with room is written. The reported acknowledge is then the
right one:

.. code-block:: text

   fences run, link 0           issue_init  proposal_ack  flit_ack  crc_insert  fifo_write
   284 ns                        1           0             1 (RTL 0)  0           0
   285 ns                        0           0             1 (RTL 0)  0           0
   286 ns                        0           0             0 (RTL 0)  1           1

The report is wrong only for an init flit that waits an odd number of
cycles for room, and it matters only if the guard is zero when the flit is
written. While a link initialises it issues one init flit every 119 cycles
(32 slots) and the FIFO drains one flit every 3.71 cycles, so an init flit
waits only behind flits sent just before. Those are the flits of the up
state (at most three, gone within about 15 cycles) or the init flits of
restarts in quick succession, and every new attempt loads the guard with 32.
A waiting init flit is therefore always written while the guard hides its
acknowledge. A longer wait needs a transmit clock that stops while its
reset is released, which the integration guide rules out, or runs well
below its 390.625 MHz.

**25.** An init flit is due on the first cycle of an attempt or 119 cycles
after the previous one. In the cycle before an attempt starts the link is
neither up nor initialising and issues nothing, and a flit issued in the
last cycle up has its CRC in the first cycle of the attempt, when it is
written or dropped. The flit register is therefore held only by a flit that
waits for room, as for 98. Without a stopped clock that needs restarts in
quick succession, for example a far end whose control flits fail their CRC
in consecutive slots while this end's markers are closer together than the
far end's. The mutant would then send the newest attempt's init flit in
place of an older one that waits. Both carry a proposal that this end
held, the far end takes the larger, and the specification does not say
which of them must go out, so no check can judge the difference. That
stimulus was not written.

A probe in a copy of the RTL (not committed) printed every init flit that
waited for room. None waited in any of the twelve runs. With the FIFO's room
held low from 300 to 700 ns in the copy, in place of a stopped transmit
clock, the held init flit of every link waited 483 to 498 cycles in eleven
runs and was written with the guard at zero (in ``lock`` no init flit was
held in that window):

.. code-block:: text

   PROBE celle_d2d_tb.dut.u_link0 701000: init flit written after 494 waiting cycles with the guard clear

Assertions
----------

Each assertion is armed as the existing blocks are, once reset has been
held for four edges. The link control had no assertion block and gained the
arming count. Synthesis of the link control alone, with registers kept as
in the flow, drops the count and keeps 80 registers, the same as without
it, and warns about the count's start value as it does for the existing
counts.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Module
     - Rule
     - Mutant
   * - ``guard_clear_while_up``
     - ``link_ctrl``
     - the sent guard is zero while the link is up
     - 95
   * - ``flit_fields_held``
     - ``tx_scheduler``
     - ``flit_ack``, ``flit_proposal``, ``flit_init`` and ``flit_control``
       change only on an issue
     - 98
   * - ``issue_into_free_register``
     - ``tx_scheduler``
     - a flit is issued only when the flit register is free
     - 25

Each mutant was applied by hand to a copy of the RTL in the build folder (not
committed), in all four partitions, behind a plusarg, so that one build
serves all three. The bench was built with assertions, and
``+verilator+noassert`` stood in for the sign-off's removal of them. The
copy without a mutant passes all twelve runs, also with the room held low.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Assertions off
     - Assertions on
     - First failure
   * - 95
     - 12 of 12 pass
     - 12 of 12 fail
     - ``guard_clear_while_up`` on link 0 or 1 as it first comes up
       (936 to 6490 ns)
   * - 98
     - 12 of 12 pass
     - 12 of 12 fail
     - ``flit_fields_held`` at 38 ns (4 ns in ``reset_all``)
   * - 25
     - 12 of 12 pass
     - 12 of 12 pass
     - none
   * - 25, room held low
     - not run
     - 11 of 12 fail (``lock`` passes)
     - ``issue_into_free_register`` at 441 ns

With the room held low, 98 with assertions off still passed all twelve runs.
Only in ``reset_tx`` was the wait odd (483 cycles), so that the inverted
acknowledge was reported there, and the run passed: a report lost on a flit
with the acknowledge set only delays coming up by one init spacing, and
which of the two cases it was was not traced.

Results
-------

The testbench did not change, so the runs simulate the same time as before.
``make bench`` passes all twelve runs before (commit f7a28bf) and after
(commit 938a8c3). The wall times were taken with other runs on the machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``make bench``, twelve runs
     - 75.5 s
     - 73.6 s
   * - ``make bench-resets``
     - not run
     - 6 of 6 pass
   * - ``make bench-resets-selftest``
     - not run
     - 5 of 5 fail as they must

Survivors
---------

25, 95 and 98 stay survivors at sign-off, for the reasons above. 95 changes
no output at all. 98 and 25 change the ports only when an init flit waits
for room past the guard or past its spacing, which needs a stopped or slow
transmit clock, and 25 also with restarts in quick succession, where the
specification does not judge the result. The assertions catch 95 and 98 in
every RTL run, and 25 only with the room held low.

What was not run
----------------

The sign-off's mutant check, gate-level runs and the restart case for 25
were not run. The mutants ran in RTL copies, not in the synthesised
netlist. The arming count makes the link control hold a register that only
assertions read, as other modules already do, and it is not known whether
the mutant draw moves with it.

Sign-off's function checks (lock, design, bench, coverage, mutants) were run
afterwards at commit a2f541b, which holds these assertions and the counters
case of record mut-4 (run fn-1, four threads). The draw did not move: the
partition caught 26 of 30 and 18 of 20 with the same survivors (9, 13, 19
and 25; 95 and 98), and mutant 27 was proved equivalent where run rel-2 had
set it aside by rule. The synthesised netlists of both levels equal those of
commit f7a28bf byte for byte, so the arming count leaves no gate.

Weaknesses
----------

* The sent guard of 32 cycles is what keeps 98 and 25 from the ports. The
  RTL's comment requires the scheduler to report ``init_sent`` within that
  time, and nothing checks it.
* No testbench check judges the rule that an end comes up only after it has
  itself sent an init flit with the acknowledge set and the proposal taken.
* The specification does not say what a far end that sends a faulty flit in
  every slot must see, so the quick restarts that reach 25 are not judged.
