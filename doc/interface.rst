Celle-D2D interface
===================

All fabric and register ports are on ``core_clk``, sampled and driven on its
rising edge, and every output but ``req_ready`` is driven from a flip-flop.
``req_ready`` is a registered ready gated by the request port's reset
synchroniser, so it is low from the moment ``core_rst_n`` falls. Header layout,
opcodes, the register map and reset lengths are in the specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock; asynchronous active-low reset
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1
     - request handshake; a transfer happens when both are high, and
       ``req_ready`` is low while ``core_rst_n`` is low
   * - ``req_hdr``
     - in
     - 96
     - request header
   * - ``req_data``
     - in
     - 512
     - write line, byte j in bits [8j+7:8j]; ignored for other opcodes
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1
     - response handshake
   * - ``rsp_hdr``, ``rsp_data``
     - out
     - 96, 512
     - response header and line
   * - ``fence_valid``
     - out
     - 1
     - one cycle for each released fence; no back-pressure
   * - ``fence_domain``, ``fence_error``
     - out
     - 8, 1
     - the fence's domain; set when a write of the domain was lost
   * - ``cfg_req``, ``cfg_ack``
     - in, out
     - 1
     - four-phase register handshake (asynchronous to ``core_clk``)
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 12, 32
     - held stable while ``cfg_req`` is high
   * - ``cfg_rdata``
     - out
     - 32
     - read data, stable while ``cfg_ack`` is high
   * - ``phy<n>_rx_clk<k>``
     - in
     - 1
     - recovered clock of lane k of link n
   * - ``phy<n>_rx_data<k>``
     - in
     - 66
     - received word on that clock, any block offset
   * - ``phy<n>_rx_rst_n``
     - in
     - 1
     - asynchronous reset of link n's eight lane domains
   * - ``phy<n>_tx_clk``, ``phy<n>_tx_rst_n``
     - in
     - 1
     - transmit clock of link n and its asynchronous reset
   * - ``phy<n>_tx_data<k>``
     - out
     - 66
     - transmitted block of lane k of link n on ``phy<n>_tx_clk``
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     - test clock, shift enable, test clock select
   * - ``scan_in``, ``scan_out``
     - in, out
     - 144
     - scan chains; chain 32n + c is chain c of link n

Partition ports
---------------

``d2d_link`` has the PHY ports of one link without the ``phy<n>_`` prefix
(``rx_clk0`` to ``rx_clk7``, ``rx_data0`` to ``rx_data7``, ``rx_rst_n``,
``tx_clk``, ``tx_data0`` to ``tx_data7``, ``tx_rst_n``), the test ports with 32
chains, and the core ports below. ``core_rst_n`` of the partition is already
synchronous to ``core_clk``. Every core input and output is registered inside
the partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``egress_valid``
     - in
     - 1
     - one request from the top's egress bus
   * - ``egress_hdr``, ``egress_data``
     - in
     - 96, 512
     - its header and, for a write, its line
   * - ``egress_credit_hdr``
     - out
     - 1
     - one header queue entry freed (``HDR_CREDITS`` after reset)
   * - ``egress_credit_line``
     - out
     - 1
     - one line store entry freed (``LINE_CREDITS`` after reset)
   * - ``egress_credit_stage``
     - out
     - 1
     - one write staging entry freed (``STAGE_CREDITS`` after reset)
   * - ``rsp_valid``
     - out
     - 1
     - one response beat
   * - ``rsp_hdr``
     - out
     - 96
     - the response header, the same on both beats
   * - ``rsp_data``
     - out
     - 256
     - line bits [255:0] on the first beat, [511:256] on the second
   * - ``rsp_last``
     - out
     - 1
     - set on the second beat
   * - ``rsp_credit``
     - in
     - 1
     - one beat freed at the top (``RSP_CREDITS`` after reset)
   * - ``cpl_valid``, ``cpl_domain``
     - out
     - 1, 8
     - one write completion; no back-pressure
   * - ``ctl_enable``
     - in
     - 1
     - ``LINK_ENABLE`` bit of this link
   * - ``ctl_link_reset``, ``ctl_crc_inject``
     - in
     - 1
     - one-cycle pulses from ``LINK_RESET`` and ``CRC_INJECT``
   * - ``ctl_marker_interval``
     - in
     - 12
     - ``MARKER_INTERVAL``, at least 16
   * - ``sts_link_up``, ``sts_init``, ``sts_deskewed``
     - out
     - 1
     - link state
   * - ``sts_epoch``, ``sts_lanes_locked``
     - out
     - 8, 8
     - link epoch, block lock of each lane
   * - ``sts_credits``
     - out
     - 5
     - credits held by the transmitter
   * - ``sts_crc_errors``, ``sts_link_downs``, ``sts_dropped``
     - out
     - 16 each
     - saturating counts for ``CRC_ERRORS``, ``LINK_DOWNS``,
       ``DROPPED_RESPONSES``

A response occupies two consecutive beats of one link, never interleaved with
another response of that link. ``sts_link_up`` and ``cpl_valid`` have the same
latency to the partition's ports. Completions taken from flits before the link
went down still leave, one a cycle, up to four cycles after ``sts_link_up``
falls, and the top applies them before it strands the link's writes.

Where requests meet
-------------------

This section gives the outcome wherever two requests, or a request and a
reset or register access, meet on one address or resource, as the RTL
behaves. Where no outcome is given the order is free, and a check must
accept every order. The testbench run that shows each outcome is named.

Requests to one line
~~~~~~~~~~~~~~~~~~~~

The hash sends every request to one line over one link, and the port, the
header queue, the link and the far end keep their order. So:

* A read accepted after a write to the same line returns that write's line,
  or a later write's. A read accepted before it returns the older line.
* Reads of one line are answered in the order they were accepted.
* A ``WRITE`` has no response while its link stays up, so nothing is
  ordered between a write and responses to other requests.
* Responses to requests on different lines, even on one link, may come in
  any order. The top's error answers (status 1 for a link that is down,
  status 2 for a bad opcode) merge with the links' responses in turn, and
  their order against them is free.

Runs ``random`` and ``lock`` send 30 to 40% of their requests to a few hot
lines, and every read is compared with the reference model's value of its
line at acceptance.

Fences
~~~~~~

A ``FENCE`` takes no link. It waits until every write of its domain that
was accepted before it has completed on every link it was sent to, and is
then released on ``fence_valid`` with its domain.

* Writes of one domain outstanding on several links: the fence is released
  only when the last of them has completed, five cycles after the top
  registers that completion when no other fence is released ahead of it
  (run ``fences``, every link used in its last trial).
* A write of the fence's domain accepted after the fence is held at the
  head of the request port until the fence is released, and so are all
  requests behind it, to any link (run ``fences``, write behind a pending
  fence). Writes of other domains and reads are not held.
* Fences of different domains are released in the order in which their
  domains drain, one a cycle, the oldest first among those ready on one
  edge. A younger fence can leave before an older one (run ``fences``,
  second fence drained first).
* Two fences of one domain ready on one edge leave on consecutive cycles,
  the older first (counter unit testbench).
* A fence with no write of its domain outstanding waits for no completion
  and is released once it has passed the counter pipeline (run ``fences``,
  fence with no writes).
* A fifth pending fence holds the port until one is released (run
  ``fences``, fence queue full).

A link going down
~~~~~~~~~~~~~~~~~

When link n goes down (a CRC failure, a protocol error, a lane or transmit
reset, ``LINK_RESET`` or ``LINK_ENABLE`` cleared) with reads and writes
outstanding:

* Every request still in the partition's header queue, and every read in its
  read table, is answered once with status 1 (``READ_RSP`` with a zero line
  for a read, ``WRITE_RSP`` for a write). A write answered this way was not
  sent. The order of these answers is free.
* A write already sent may or may not have been performed at the far end.
  The top adds link n's outstanding writes to ``STRANDED_WRITES`` and sets
  the lost-write flag of each domain whose counter on link n is not zero.
  The next fence of such a domain is released with ``fence_error`` set,
  once its domain's writes on the other links have completed (run
  ``errors``, lost writes and a fence over two links).
* A write that the top issues before it sees the link down is counted, also
  when it reaches the partition after the link went down there and is
  answered with status 1. Its increment is applied before the counters are
  stranded, so it adds to ``STRANDED_WRITES`` and its domain's next fence is
  released with ``fence_error`` (run ``counters``, ``LINK_RESET`` swept over
  eight cycles against a burst of writes, record mut-4).
* A read already sent may have been performed. Its far-end answer comes in
  the old epoch and is dropped and counted in ``DROPPED_RESPONSES`` (run
  ``credits``, old-epoch read answers).
* From the edge on which the top sees the link down it clears link n's 256
  counters in 64 cycles, and the request port accepts nothing, to any link,
  in that time. After it, requests hashed to link n are answered by the top
  with status 1 and not counted, until the top sees the link up.
* Requests to the other links are not affected beyond that pause.

Runs ``errors``, ``reset_lane``, ``reset_tx`` and ``reset_first`` show these
outcomes.

Register accesses during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register write takes effect on one ``core_clk`` edge after ``cfg_req``
rises and five edges before ``cfg_ack`` rises (read from the RTL). A register read
samples its register on one edge in that span. A fabric request accepted
before ``cfg_req`` rises is ordered before the access, one accepted after
``cfg_ack`` is seen high is ordered after it, and between the two the order
is free.

* ``LINK_ENABLE`` cleared or ``LINK_RESET`` for link n during traffic takes
  link n down, with the outcomes above (runs ``errors`` and ``reset_tx``).
* ``CRC_INJECT`` corrupts the next control flit that link n sends after the
  pulse reaches it, and the far end takes the link down (run ``errors``).
* ``MARKER_INTERVAL`` written while a link is enabled has no defined
  outcome: the requester must disable the links first.
* Counters read during traffic (``OUTSTANDING_WRITES``,
  ``STRANDED_WRITES``, ``FENCE_STATUS``) give their value on the sampling
  edge. Any later change is seen only by a later read.
* An access that a core reset meets while ``cfg_req`` is high is performed
  again from its start once the reset has ended, and then acknowledged: a
  write is applied twice (so ``LINK_RESET`` and ``CRC_INJECT`` act twice,
  which is read from the RTL and not run) and a read returns the value
  after the reset. The reset clears
  ``cfg_ack`` and ``cfg_rdata`` together, so a requester that has already
  sampled an acknowledge when the reset takes it down reads zero, the reset
  value of ``cfg_rdata``, in place of the register. A requester must
  repeat a read that a core reset may have met. Runs ``reset_sweep`` with
  ``+reset=core`` and ``+reset=all`` each met this once in twelve cases
  (seed 1), and every other read across the reset returned the register.

A request in the first cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset or clearing
its counters. Run ``reset_first`` offers a read and a write to the reset
link and a fence of a new domain from the first edge after each reset ends,
and starts a register access in that cycle. The cycle counts below are those
of the run with seed 1.

.. list-table::
   :header-rows: 1

   * - Reset
     - Request port
     - Read and write to the reset link
     - Register port
   * - ``core_rst_n``
     - ``req_ready`` is low from the assertion until the counters are
       cleared; the first request is taken 70 cycles after the reset
       ends (64 of clearing and the reset's own register stages)
     - answered with status 1, since no link is up again by then; the
       fence is released, and since the write was never counted the RTL
       sets no lost-write flag for it (the bench accepts either value of
       ``fence_error`` here)
     - an access started in the first cycle is performed and acknowledged
   * - ``phy<n>_rx_rst_n``
     - stays open until the top sees link n down, then closed for the 64
       cycles of the counter clear; the first request is taken 42
       cycles after the reset ends
     - answered with status 1 by the top
     - acknowledged; ``LINK_STATUS`` shows the link not up
   * - ``phy<n>_tx_rst_n``
     - as for a lane reset; the first request is taken 42 cycles
       after the reset ends
     - answered with status 1 by the top
     - acknowledged; ``LINK_STATUS`` shows the link not up
