fn-2: completions lost at a link down, and lanes out of step after an overflow
==============================================================================

Two defects of the partition's receive side were found at the top's ports on
release 1.0 (commit 58b0ed9). This record gives the testbench cases that show
them on the RTL of commit b65f1e8 and pass with the mend of commit 865cc78.

Causes and mends
----------------

**Completions.** The decoder's completion queue (four entries) drained one
a cycle, but ``cpl_valid`` was gated with ``link_up`` and the queue was
cleared as soon as ``link_up`` fell. A control flit waits until at most one
completion is queued, but a data flit does not, so a header flit with two or
three ``WRITE_CPL`` slots followed at once by a data flit that no slot
announced (a protocol error) took the link down with completions still
queued. The top then stranded a write that the far end had performed and
completed in a flit whose CRC passed, and released its fence with
``fence_error``. Any other cause of a link down in those cycles lost them the
same way. The queue now keeps its entries and drains after the link goes
down, up to four cycles behind ``sts_link_up``. The top's drain already
waited while ``cpl_valid`` was high before it stranded the writes.

**Deskew.** A lane fault (overflow, lost lock or marker mismatch) only
cleared ``deskewed``. An overflow reported while deskew was already aligning
changed nothing, and alignment used marker flags written before the
overflow dropped entries on the fullest lanes, so those lanes were short by
the dropped entries. Nothing showed it until a later marker flag, which does
not come while the far end is up and idle. After any fault, also during
alignment, deskew now drops every head for 40 cycles (a full 17-entry
buffer empties in 24 while writes go on) and aligns only on markers written
after the fault.

Cases
-----

The ``errors`` run, one of the twelve sign-off runs, gives every link a
header flit of three ``WRITE_CPL`` slots for three writes of fresh domains,
with and without three ``READ_RSP`` answers and their data ahead of it,
followed in the next flit slot by an unannounced data flit. ``STRANDED_WRITES``
must not change, and the three fences must be released without
``fence_error``. In a survey, the data flit in the next slot lost a
completion in 4 of 8 cases, and one slot later in none.

The ``overrun`` run, outside the sign-off list and in ``make bench-resets``,
stalls a link's response port until its far end is out of credits, then lets
the far end send header flits and read data past its credits from zero to
seven slots after a marker, so the least skewed lanes overflow first. Once
the far end has restarted on the design's init flits, the link must come up
within 2 us with all lanes locked and deskewed, and carry 1,500 cycles of
reads, writes and fences with no further ``LINK_DOWNS`` and no far-end
restart. Every link overflows at a ``MARKER_INTERVAL`` from 64 to 127 and
twice at 1024, each time with new lane skews. At 64 to 127 alone the cases
passed on both RTLs for seeds 1 and 2: the next marker shows the wrong
alignment before the link comes up. At 1024 no marker comes in time.

Each new check also has a wrong expectation or stimulus in the self-test list
of ``tb/bench.mk``, which must end in its own failure line.

Results
-------

Testbench builds at -O0 of the tree at commit f7eb9b9, with the two mended
files taken from b65f1e8 for the "before" column.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of b65f1e8
     - Mended RTL
   * - ``errors``, seed 1
     - BENCH FAIL at 7965.860 ns: the fence of domain 162 was released with
       ``fence_error``, its completion on link 0 having come in a good header
       flit ahead of the protocol error (``STRANDED_WRITES`` grew by 1)
     - BENCH PASS
   * - ``errors``, seeds 2 and 3
     - BENCH FAIL (domain 174 on link 0, domain 180 on link 2, both after
       read data), with the testbench before the cases were cut to one round
     - BENCH PASS
   * - ``overrun``, seed 1
     - BENCH FAIL at 17450.844 ns: link 0 went down again after it came up
       from the overflow at 1024 (``LINK_DOWNS`` grew by 18, far end down 5
       times)
     - BENCH PASS, 12 cases
   * - ``overrun``, seed 2
     - BENCH FAIL at 47717.733 ns: link 1 went down again, at 1024
     - BENCH PASS
   * - ``overrun``, seed 3
     - BENCH FAIL at 6476.364 ns: link 1 went down again, at 111
     - BENCH PASS

With one round at 1024 (commit 4e965f7) the ``overrun`` run failed on the old
RTL for seeds 1 and 3 and passed for seed 2; seed 1 then failed as the issue
describes it: link 0 not up 2004 ns after its far end came up, with
``LINK_STATUS`` 0087fcba (initialising, deskewed, every lane locked, 16
credits).

All twelve sign-off runs pass with the mended RTL. The ``errors`` run takes
17 us of simulated time against 12 us before, and ``overrun`` 61 to 62 us.

Not run
-------

The ``errors`` case with seeds 2 and 3 on the old RTL was run before the
case was cut from two rounds to one; those failures lay in the first round,
which is the one kept, but the cut testbench was run on the old RTL with
seed 1 only. No seed beyond 3 was tried.
