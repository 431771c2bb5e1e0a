top-35 to top-40: core clock insertion, two repair rounds and the shift clock
===========================================================================

Layouts link-13 and link-14 of the partition and top-35 to top-40 of the top.
Every figure below is from the project's own checks and the repair stage's
probes on these layouts. The sign-off runs of the last pair are in the
``make signoff`` record (run rel-1).

Core clock insertion
--------------------

The flat clock check of top-34 read ``core_clk`` at 661.0 ps at SS against
650 ps, at the line store clock pin of ``u_link3`` (run checks-7). The clock
path to that pin, read stage by stage in a flat timing session, showed a
root buffer on each level's ``core_clk`` pin net whose one load was the test
mux beside it: 19.8 ps at the partition's pin and 17.4 ps at the top's. The
tree builder puts a root buffer on every clock net that it builds, and the
mux, which is the net's only load, needs no drive. The tree step now takes
the buffer out and connects the mux's functional input to the pin net, at
both levels (link-13, top-35).

.. list-table::
   :header-rows: 1

   * - Layout
     - Partition alone, latest sink
     - Farthest partition pin
     - Latest sink of the block
   * - link-11, top-34 (run checks-7)
     - 267.0 ps
     - 398.2 ps
     - 661.0 ps
   * - link-13, top-35
     - 254.5 ps
     - 381.5 ps
     - 624.1 ps
   * - link-14, top-40 (run checks-10)
     - 259.5 ps
     - 364.2 ps
     - 617.3 ps

The split in the specification is derived as before, from the partition's own
figure rounded up: 260 ps inside, and the top has 390 ps to each pin.

Two repair rounds
-----------------

The final probes of top-35 read hold -4.46 ps at FF from ``rsp_ready`` to
``u_error_queue.read_pointer``, and 18 fabric inputs of ``u_request_port``
under zero. The repair stage had taken 279 hold buffers out for setup, each
while the hold slack through it stayed over its own delay and 5 ps, but two
buffers taken out for two different setup endpoints can lie on one hold
path, and that path then loses both. The repair stage now runs twice: the
second round reads the first round's own probes and only adds delay cells
for hold and mends slew. On top-36 it added 31 delay cells, and the final
probes read setup +2.82 ps and hold +3.11 ps.

The flat check of top-36 then read hold -4.3 ps at SS in mode shift, from
``u_response_merge.u_output.q[239]`` to the port ``rsp_data[239]``. The probes
reported hold at FF only. Reporting every endpoint short of hold at SS as
well (top-38, stopped) gave the partition 4,516 delay cells: the slow shift
session read the clock gating checks on the test muxes down to -4.8 ns and
the reset synchronisers' removal checks at -52.6 ps, where neither the last
sign-off run (link-11) nor the flat check found a miss. The slow sessions now
report data pins and ports alone.

Held answers at link recovery
-----------------------------

Testbench run ``recovery_held`` traced the probe finding of run mut-3 to the
egress queue. When a link came up again while the error answers of its
queued requests were still held by a stalled response port, the queue gave
the scheduler a count of the new entries, while the scheduler reads headers
from the head, where the old entries waited for their answers. It sent
queued writes in the new epoch, and an answer pop under its claimed slots
left a write slot marked as a read, so a header flit announced two data
flits and carried one. The far end counted a protocol error, as the
specification requires of it. The queue now gives the scheduler no entry
until every entry from before the link went down has been answered (link-14,
top-37). The run fails on the old RTL (three seeds) and passes on the new, and
the errors run ends with the same case, so sign-off's bench and mutants run
it. All twelve sign-off runs, the six reset runs and the bench's bad inputs
pass on the new RTL.

The shift clock
---------------

With the root buffer gone, ``core_clk`` reaches the partition's core test
mux output 41.5 ps after its pin, while ``scan_clk`` takes 132.6 ps through
its own tree to the ten test muxes. The top's delay cells before each
partition's ``scan_clk`` pin brought it level with the ``core_clk`` pin, so
in mode shift the partitions shifted later than the top's registers than
before, and the flat check of top-37 read hold -13.1 ps at SS at
``rsp_data[54]``. The partition's views now carry the lead (91.1 ps), and
the top's tree step aims each ``scan_clk`` pin that much ahead of its
``core_clk`` pin (top-39):

::

   cts: u_link0 scan_clk 32.0 ps ahead of its core_clk arrival less the lead, 1 delay cells, -60.7 ps left
   cts: u_link1 scan_clk 221.2 ps ahead of its core_clk arrival less the lead, 4 delay cells, -10.0 ps left
   cts: u_link2 scan_clk 402.0 ps ahead of its core_clk arrival less the lead, 6 delay cells, -4.5 ps left
   cts: u_link3 scan_clk 516.4 ps ahead of its core_clk arrival less the lead, 7 delay cells, -3.5 ps left

The small delay cell before ``u_link0``'s pin added 92.7 ps against the 30 ps
assumed, since it drives the pin's whole net; that partition shifts 60.7 ps
late. The flat check of top-39 passed shift at SS and read -18.4 ps at FF
from ``scan_in[142]`` to a top chain head: with the partitions now earlier,
the mean arrival that the scan ports count from moved earlier too. A fourth
delay cell before each scan input's chain head closed it (top-40).

Own checks, layouts link-14 and top-40 (run checks-10)
------------------------------------------------------

::

   timing d2d_link func SS: 0 failed      timing celle_d2d func SS: 0 failed
   timing d2d_link func FF: 0 failed      timing celle_d2d func FF: 0 failed
   timing d2d_link shift SS: 0 failed     timing celle_d2d shift SS: 0 failed
   timing d2d_link shift FF: 0 failed     timing celle_d2d shift FF: 0 failed
   clocks d2d_link SS: 0 failed           clocks celle_d2d SS: 0 failed
   core_clk 70336 sinks 557.3 to 617.3 ps, skew 60.0 ps (SS)
   core_clk to the pins 351.5 to 364.2 ps, inside 246.6 to 247.5 ps (SS)
   own checks: all passed

Route check of top-40 (final probes, one corner and mode a session): 0
router violations, setup +23.38 ps, hold +8.58 ps. Link-14: setup +20.50 ps,
hold +5.09 ps. Top-40 places 55,386 cells, link-14 91,273.

Mutant 19
---------

A case in the credits run holds 64 writes behind a far end that reads
nothing and checks, through the fence behind them, that each lands
unchanged once the far end reads again. It was written to fill the line
store, where survivor 19 (the upper macro enabled in every idle cycle)
overwrites the oldest line. A copy of the RTL with that mutant, built
without assertions as the mutant check builds it, passed the credits,
workload and errors runs. The request port stops once the partition's 16
header entries are full, and the store then holds about 19 lines of its 64,
so the mutant writes only free slots. The case stays in the credits run as a
test of held writes, and 19 stays a survivor.

Not run
-------

The whole sign-off of these layouts is the ``make signoff`` run recorded
separately. Gate-level runs of the new testbench cases were not run outside
it. The lead's measurement and the delay cells' steps were read at SS only.
