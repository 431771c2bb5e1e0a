Celle-D2D design review
=======================

The plan was reviewed by reading, against the requirements, before design
work started, and a second set of cases was raised later from the plan and
the requirements. Each finding below was worked through with its failing
case and fixed in the specification. The last column names the testbench run
or flow run that covers it, and its state.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Credits returned only in header flits: 15 reads to one link, then
       silence, leave the far end without credits and the last responses
       never come.
     - serious
     - A credit flit is sent when no header waits and at least two credits
       are owed.
     - bench run ``credits`` (passes)
   * - R2
     - An idle cannot close a group: a single write then a fence never
       completes, and counting idles in the CRC breaks the chain.
     - serious
     - The next written flit after a group is a header or credit flit, and
       the CRC chain runs between written control flits only.
     - bench runs ``credits`` and ``fences`` (pass)
   * - R3
     - A reserved 17th block into a 16-entry buffer overwrites an unread
       entry when ``rsp_ready`` is held low.
     - serious
     - Lane buffers have ``LANE_BUFFER_DEPTH`` + 1 entries and the sender
       keeps ``LANE_BUFFER_DEPTH`` credits.
     - bench run ``credits`` (passes; one credit may stay held, which the rule allows)
   * - R4
     - Refilling the transmit FIFO below two entries starves the transmit
       clock side, and eight lane FIFOs can shift a lane by a block.
     - serious
     - One transmit FIFO per link with one pointer pair; idles and markers
       are inserted on the transmit clock side.
     - bench run ``workload`` (``tx_cycles_per_flit``, passes)
   * - R5
     - A write and a completion on one link in one cycle both need a
       read-modify-write, and a lost increment releases a fence early.
     - serious
     - Completions first, a four-entry increment queue, same-word merge,
       forwarding, fences after earlier increments.
     - counter model (``make model``), bench run ``counters`` (passes)
   * - R6
     - Two-entry write staging overflows under a write every cycle while
       lines are read for data flits.
     - serious
     - Staging entries have their own credits at the top.
     - bench run ``counters`` (64-line burst; passes)
   * - R7
     - A link going down strands counted writes, hangs fences, and after a
       core reset alone old completions wrap cleared counters.
     - serious
     - Init exchange with epoch, counters cleared on link down,
       ``fence_error``, error responses, old-epoch responses dropped.
     - bench runs ``errors``, ``reset_core``, ``reset_lane``, ``reset_tx``, ``reset_all`` (pass)
   * - R8
     - Top flops on the core trunk sit 300 ps before partition flops, so
       ``sts_*`` miss setup and ``ctl_*`` miss hold.
     - serious
     - Top sinks balanced to the partitions' internal arrival.
     - flat timing and own clock check of layouts link-16 and top-44 (record rel-5): modes func and shift met flat at SS and FF (func SS setup +5.8 ps, func FF hold +1.6 ps), core_clk skew 91.1 ps over every core sink of all levels; met
   * - R9
     - 250 ps from the corner pin to a partition pin is not reachable over
       845 um.
     - moderate
     - 360 ps to the pins and at most 200 ps inside, later derived from the
       floorplan in the specification as 390 ps to the pins and 260 ps
       inside, with no root buffer between each level's clock pin and its
       test mux.
     - own clock check at SS, layouts link-16 and top-44 (records rel-5 and top-35): 345.3 to 381.4 ps to the pins and 258.5 to 259.9 ps inside in place; 639.9 ps in all against 650 ps (661.0 ps on top-40 before the root buffers were taken out, after three changes to the top's trunk and the memories' clocks); met in place. The partition alone reads 272.7 ps to its line store memory's clock pin, over the 260 ps share, and fails its own clock check there (open)
   * - R10
     - Gray pointers of a depth that is not a power of two change several
       bits at the wrap.
     - moderate
     - Gray code cyclic for the even modulus 2(D + 1).
     - RTL assertion in the lane buffer, run in every bench run
   * - R11
     - One flit every 3.7 core cycles is below the link's own 3.712.
     - moderate
     - 3.72 or less required; met with consecutive lines only.
     - open: bench figures ``tx_cycles_per_flit`` 3.8114 and
       ``rx_cycles_per_flit`` 3.7967, the slowest link over the workload
       run's windows of consecutive and uniformly random lines (runs rel-4 and rel-5);
       the consecutive windows alone give 3.7120 and 3.7193. The in-order
       request port holds every link behind one that has no header, line or
       staging credit. Listed in ``signoff/pending``. With the per-flit
       credit rules the same bench run gives 3.7329 and 3.8045 (run rate-6,
       not signed off at the top). Bounds for loops inside the buffer are in
       the specification's Request port section (run rate-6)
   * - R12
     - Only the head fence was evaluated, so a drained fence waited behind
       another.
     - moderate
     - Every pending fence is evaluated each cycle.
     - bench run ``fences`` (passes)
   * - R13
     - A ``req_ready`` that depends on the request cannot meet the 110 ps
       left between the port budgets.
     - moderate
     - Registered ready, with an input register at the pins and one skid
       entry behind it; the address hash reads the input register.
     - sign-off slack of the top in rel-5 (layout top-44): every slack item passes, setup +16.5 ps; the repair stage aims at 20 ps, since the own flat timing read fabric inputs 13.8 ps worse than its probes on top-43; the repair stage's
       probes extract as sign-off does since top-26, and read the fabric
       input ``req_data[340]`` within 1.2 ps of sign-off (record top-26);
       met
   * - R14
     - An M8 and M9 mesh breaks the top's M7 limit.
     - moderate
     - The top grid ends at M7.
     - sign-off ``ir`` of the top's whole run in rel-5 (layout top-44) with the partitions at their 35.58 mW: 1.56% on VDD and 1.71% on VSS (1.55% and 1.69% on top-41 in rel-3, 1.70% on top-34, run ir-1), with the grid ending at M7; the 3.80% of top-22 came from the partition's abstract, whose whole-length supply pins the solver ties at their centres, and from the counter memories standing between the feed columns; met
   * - R15
     - The transmit share of the credit loop left out the wait for a
       control slot and the FIFO latency.
     - moderate
     - Credits ride on the quiet direction; budget 40.7 ns.
     - bench run ``loop``, which takes each link's loop at the pins (the far
       end's share and the block's) and judges every link whose loop fits
       the buffer, at far-end read delays of 4, 6, 8 and 10 ns in both
       directions: passes in three starts, at most 3.7165 core cycles a
       flit with judged loops up to 39.8 ns, and 7.69 to 7.83 with the loop
       beyond the buffer; fails on the RTL of commit e569cdf in three of
       three, 3.7779 to 3.8067 on writes at 8 ns with every loop inside the
       buffer (run rate-8). With a header flit spending its data flits'
       credits, a link near the buffer kept either its flit rate or its
       write rate (runs rate-3 to rate-5); fixed by per-flit credits, credit
       flits inside a group, single credits in idle slots and six response
       beats (run rate-6). Judged by the sender's own loop figure, which
       leaves out the far end's wait to return credits, consecutive reads at
       a 12 ns read delay had looked inside the buffer (39.9 to 40.4 ns) and
       missed (runs rate-6 and rate-7); at the pins their loops are 42.2 to
       44.8 ns, the far end's share 28.8 to 31.2 ns against its 18.7 ns (run
       rate-8); met
   * - R16
     - Counter SRAMs block M1 to M4 and would cut the strip's horizontal
       tracks.
     - moderate
     - Counter SRAMs against the strip's south edge.
     - global route and router of layout top-22 (record top-22): 972 gcell edges over their adjusted capacity, all with free tracks, and 0 router violations with the memories on the south edge and the wider grid; sign-off ``routing`` and ``drc`` pass on layout top-41 (runs rel-2 and rel-3); not run on layout top-42 (rel-4 stopped before them); met on top-41

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Both ends out of credits in mid-group cannot close their groups, so
       neither returns what it owes.
     - serious
     - A header flit needs credits for its data and one closing flit; the
       extra entry only for a credit flit returning two or more.
     - link model, bench run ``credits``
   * - S2
     - Over alternating idles every sync header looks valid at a wrong
       offset, and lock settles there.
     - serious
     - Lock is declared only on an exact idle or marker at the offset.
     - bench run ``lock`` (passes)
   * - S3
     - An old completion after a restart, or after a core reset, matches the
       new epoch and releases a fence early.
     - serious
     - Epoch per slot, and the larger proposal after a core reset.
     - link model, bench run ``errors`` (passes)
   * - S4
     - A fence after a lost write reports success, or releases before the
       other links drain.
     - serious
     - Lost-write flag per domain, release only with all four links
       drained.
     - link model, bench run ``errors``
   * - S5
     - Reads outstanding at link down are never answered.
     - serious
     - Read table per link, each entry answered once with an error.
     - link model, bench run ``errors``
   * - S6
     - One end drops the link while the other stays up, and the link never
       restarts.
     - serious
     - An init flit received while up takes the link down.
     - link model, bench run ``errors``

Found during the work
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - After a reset of this end's core or lanes alone the far end stays up
       and writes nothing, so no marker reaches deskew and neither end sends
       an init flit again.
     - serious
     - A link sends init flits as soon as it is enabled, and comes up only
       once deskewed.
     - bench runs ``reset_core``, ``reset_lane``, ``reset_all`` (pass)
   * - W2
     - A header flit of reads alone was read by one side as a group that
       needs a closing flit and by the other as complete.
     - moderate
     - A group without data needs no closing flit and reserves no credit
       for one.
     - bench run ``credits``, far-end self-test
   * - W3
     - With the closing-flit reservation a three-write header flit waits for
       outstanding <= 11 at depth 16, so full rate needs a loop under about
       28 ns, not the 41 ns of the budget.
     - serious
     - The closing-flit reservation is dropped (deadlock argument in the
       specification, Credits), and header flits take the writes that fit;
       the figures moved from 5.01 and 4.08 to 3.89 and 3.75, still over 3.72
     - bench runs ``workload`` and ``loop`` (pass on streaming addresses)
   * - W4
     - Two staging entries a link, whose credit comes back seven cycles after
       the write is sent, stop the in-order request port on one link's
       writes while the other links run dry: 0.553 writes accepted per cycle
       in the transmit window, and links 0 and 1 idle 25 and 17 slots with an
       empty header queue. In the receive window the far ends had responses
       ready but waited for credits in 327 to 553 of 2000 cycles.
     - moderate
     - ``STAGE_CREDITS`` is 4, and the lane buffer is written from the pins
       and the registered word, one lane cycle earlier. Under make bench
       receive moved from 3.75 to 3.7189 and transmit from 3.89 to 3.81; the
       signoff bench run, from another random start, gives 3.7327 and
       3.7259. The transmit remainder
       is the request port stalling on the header credits of a link whose
       queue is full (557 of 2000 cycles), which still starves another link.
     - bench runs ``workload`` and ``loop`` (pass on streaming addresses;
       the window of random addresses is printed, not judged)
   * - W5
     - A far end restarts after acknowledging a proposal, the near end comes
       up on that acknowledge, and its first header flit is dropped by the
       initialising far end, which then comes up too: a read and a credit
       are lost for good (link model, one lane reset).
     - serious
     - An initialising end restarts on a header or credit flit of its own
       proposal, and a restart counts the proposal as used. Both are in the
       RTL, with the CRC check while initialising given under Link state.
     - link model (passes with one fault), link unit bench restarts while
       initialising (passes); bench run ``errors``, with the far end
       restarting right after its acknowledge (passes; the block never
       restarts after acknowledging there, so its own use of the rules is
       left to the unit bench)
   * - W6
     - A completion read on the edge that writes the increment of its
       counter gets the old word from the macro, and the increment is lost
       (counter model, with only the bypass the specification stated).
     - serious
     - The read-edge bypass, which the RTL has, is stated in the
       specification.
     - counter model, top unit bench ``counter_fence_tb`` gap sweep
   * - W7
     - Two fences of one domain ready on one edge: the second is released
       seven cycles after the last completion, over the stated six.
     - minor
     - The bound is five cycles plus one per fence released ahead of it.
     - counter model, top unit bench ``counter_fence_tb``
   * - W8
     - At D = 2 one owed credit waits for a header while the other end needs
       two credits for a ``READ_RSP``, and both ends can stand at D + 1 at
       once, which the deadlock argument ruled out.
     - minor
     - D of at least 3 is stated (the range is 4 to 16), and the argument
       is corrected; the link does not stop. Since each flit spends its own
       credit (run rate-6) a header flit needs one credit, and the argument
       holds from D = 2.
     - link model at D = 3
