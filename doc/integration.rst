Celle-D2D integration
=====================

Celle-D2D is placed on the compute die as one hard block, ``celle_d2d``, with
four copies of the hardened link partition ``d2d_link`` inside it. This page
gives what the compute die needs to place, clock, power, reset, test and
time the block. Port behaviour is in the interface document, and the
register map and reset effects are in the specification.

Every figure names the run record that made it. The figures are those of
layouts link-16 and top-44 of run rel-5, unless a row says otherwise, and
belong to the RTL of commit 1480945. The link credit rules and the top's
response buffer changed since (commits 4c2e546 to ae49bf9); the partition
of that RTL is laid out as link-17 (run rel-6) and the top as top-48 on a
taller strip (record strip-1). The top outline below is that of top-48;
timing and power of the current RTL are given under Open items.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - Top outline
     - 906.6 x 214.1 um (194,114 um2), a rectangle with its long side
       east to west
     - layout top-48
   * - Partition outline
     - 217.1 x 109.6 um (23,802 um2), four in a row on the north edge in R0,
       link 0 at the west end
     - link-10 sign-off
   * - Routing layers
     - M2 to M7 at the top, only M7 over the partitions; M8 and above are
       left to the compute die
     - floorplan in the specification
   * - Abstract and timing views
     - LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode
       from ``make handoff``
     - handoff-1 (layouts link-10 and top-25)

The outline is set by the partitions' row and a strip of top logic below
it, and moves with every rebuild of the partition. The partition outline is
that of layout link-10, and every later partition layout up to link-17 has
the same. The top's strip is 100 um tall from layout top-48 on (70 um
before, 906.6 x 184.1 um).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - PHY ports of link n above partition n. Within a partition, one slice
       of the edge per lane from lane 0 at the west to lane 7 at the east,
       each slice holding ``phy<n>_rx_data<k>``, ``phy<n>_rx_clk<k>`` and
       ``phy<n>_tx_data<k>`` in that order from west to east.
       ``phy<n>_tx_clk``, ``phy<n>_rx_rst_n`` and ``phy<n>_tx_rst_n`` are at
       the middle of the partition.
   * - south
     - fabric ports (``req_*``, ``rsp_*``, ``fence_*``) within 105 um of the
       centre
   * - west
     - ``core_clk`` and ``core_rst_n`` at the south end, then the register
       port ``cfg_*``
   * - east
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Each PHY pin stands straight above the partition pin that it feeds, on the
same layer, so the PHY must land its wires in the same lane order. Between
the die edge and the partitions a gap of 16 rows holds one buffer for each
PHY port (run top-23).

Clocks
------

The compute die balances its own fabric and register clock to the mean
arrival of ``core_clk`` at the block's port registers, because the fabric
budgets count from that arrival. The insertion delays below are flat figures
of the routed layout, from the entry pin to the register clock pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - Entry pin
     - Insertion SS
     - Insertion FF
     - Skew SS / FF
     - Limit
     - Run
   * - ``core_clk``
     - west edge, south end
     - 548.8 to 639.9 ps
     - 371.3 to 449.5 ps
     - 91.1 / 78.2 ps
     - 650 ps insertion, 120 ps skew
     - rel-5
   * - ``core_clk`` to each partition pin
     - (inside the top)
     - 345.3 to 381.4 ps
     - 242.1 to 283.4 ps
     -
     - 390 ps (derived)
     - rel-5
   * - ``core_clk`` inside a partition
     - partition south edge
     - 258.5 to 259.9 ps (latest sink)
     - 166.1 to 166.5 ps
     -
     - 260 ps (derived)
     - rel-5
   * - ``phy<n>_rx_clk<k>``, ``phy<n>_tx_clk``
     - north edge beside the lane, partition middle
     - worst 215.1 ps
     - worst 143.1 ps
     - 9.9 / 8.7 ps
     - 380 ps insertion, 60 ps skew
     - rel-5
   * - ``scan_clk``
     - east edge
     - not measured
     - not measured
     - not measured
     - shift only, 10 ns
     -

These are layouts link-16 and top-44 (own checks of record rel-5). The core
clock's latest sink lies in ``u_link3``, the partition farthest from the
clock pin, 10.1 ps inside the 650 ps limit. The compute die should take the
mean register arrival, not the worst, as its balance point, and leave the
block's 91.1 ps of skew inside its own 120 ps. In mode shift, delay cells
before each partition's ``scan_clk`` pin bring the partitions' shift clock
close to the top's registers at SS (record top-35).

Every lane and transmit clock is asynchronous to ``core_clk`` and to each
other. Lane clocks run at 390.625 MHz within 100 ppm and the transmit
clocks at 390.625 MHz. No clock may stop while its reset is released.

Partition clock insertion
-------------------------

The partition ``d2d_link`` is hardened once and placed four times in the
top. Its timing views take each clock pin as the start of the clock, so the
clock's own insertion inside the partition is not visible in them. The top
balances its own sinks to the partitions' internal arrival and keeps the
sum within the specification's 650 ps, so the insertion from each clock pin
is given here, from the routed partition (layout link-16) alone and from
each instance in the flat top (layout top-44), in the own checks of record
rel-5. Figures are midpoints of the early and late rising arrivals.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Corner
     - Alone, first to latest sink
     - In place, latest sink
   * - ``core_clk``
     - SS
     - 233.3 to 272.7 ps
     - 258.5 to 259.9 ps
   * - ``core_clk``
     - FF
     - 147.0 to 172.6 ps
     - 166.1 to 166.5 ps
   * - ``rx_clk<k>``
     - SS
     - 163.9 to 213.3 ps
     - 165.5 to 215.1 ps
   * - ``tx_clk``
     - SS
     - 138.5 to 143.6 ps
     - 139.9 to 145.1 ps

In layout link-16 the latest ``core_clk`` sink of the partition alone at SS
is the clock pin of the line store memory ``u_line_low`` (272.7 ps), which
the tree step hangs on the nearest leaf net of the register tree (record
rel-5). The top's share of the core clock insertion was set from earlier
layouts: 260 ps is allowed inside the partition and 390 ps up to its
``core_clk`` pin. A partition whose tree grows past 260 ps at SS fails its
own clock check, and link-16 fails it alone, though in place it stays
within 260 ps (see Open items). In mode shift the top must
bring each partition's ``scan_clk`` pin 94.5 ps ahead of its ``core_clk``
pin, the lead that the partition's views give in
``d2d_link_shift_lead.txt``.

The lane and transmit clocks reach the partition straight from the PHY pins
above it, so their in-place figures count from the top's PHY clock pins.


Power
-----

The block has one supply pair (``VDD``, ``VSS``). The top grid ends on M7,
with straps of 0.544 um every 2.16 um, and takes its supply at 115 points a
supply, each on the M7 strap nearest a landing point of the compute die's
40 um grid (run top-25). The compute die's upper grid must land on those
points.

The 3% static IR limit of the specification is shared between the levels,
since their drops add: 1.0% inside a partition and 2.0% in the top grid.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - partition
     - 1.0%
     - 0.19% (1.3 mV), 35.58 mW a partition
     - rel-5 sign-off
   * - top grid, with the partitions' power
     - 2.0%
     - 1.56% on VDD and 1.71% on VSS on layout top-44 (rel-5 sign-off, 207 mW); at the partitions' pins 0.5 to 0.6% on top-26
       (record ir-1)
     - rel-5, ir-1
   * - whole block
     - 3.0%
     - at most 0.6% + 0.19% at a partition's cells, 1.71% in the
       strip
     - rel-5, rel-5, ir-1

The supply lands from the compute die's grid every 40 um in both
directions, on the M7 strap of each supply nearest each landing point
(115 feed points a supply, listed in the sign-off configuration). Each
counter memory is centred under a landing column.

The block draws about 204 mW in the workload run (top-26 run of checks,
with each partition at 35.21 mW). These power and IR figures rest on
typical-only memory models and are estimates.

Resets
------

All three kinds of reset are asynchronous and active low, and reach only
reset synchronisers. They may be asserted and released in any order, and
each may be asserted alone at any time. Every clock must run while a reset
is low, because the logic behind the synchronisers resets synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it resets
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - the whole core domain, every link, the register port
   * - ``phy<n>_rx_rst_n``
     - 8 cycles of the slowest lane clock of link n
     - the eight lane domains of link n and their lane buffers
   * - ``phy<n>_tx_rst_n``
     - 8 ``phy<n>_tx_clk`` cycles
     - the transmit domain of link n and its FIFO

At power-up, assert every reset with the clocks running, and release them
in any order. ``LINK_ENABLE`` resets to all ones, so each link initialises by
itself once its resets are released and its far end answers. To use a
marker interval other than 1024, clear ``LINK_ENABLE``, write
``MARKER_INTERVAL`` and enable the links again.

``req_ready`` falls as soon as ``core_rst_n`` falls and stays low for the
reset and then for the 64 cycles in which the write counters are cleared.
A reset of one link's lane or transmit domain closes the request port for
the same 64 cycles once the top sees that link go down. The interface
document gives the cycle counts measured for a request offered in the first
cycle after each reset.

Register port
-------------

The register port is a four-phase handshake on ``cfg_req`` and ``cfg_ack``.
The requester may run on any clock.

1. Set ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, then raise
   ``cfg_req``.
2. Wait for ``cfg_ack`` high; ``cfg_rdata`` is valid and stays stable while
   ``cfg_ack`` is high. Keep the fields stable until ``cfg_ack`` is seen.
3. Lower ``cfg_req``, and wait for ``cfg_ack`` low before the next access.

``cfg_req`` passes a two-flip-flop synchroniser, and the fields are sampled
only once the synchronised request is high. The fields have therefore been
stable for at least two ``core_clk`` periods when they are sampled, which is
the reason for their two-period maximum delay (1379.3 ps) in place of a
single-cycle budget. In the other direction ``cfg_rdata`` is written one
cycle before ``cfg_ack`` rises and is held while it is high, and the
requester synchronises ``cfg_ack``, so ``cfg_ack`` and ``cfg_rdata`` have the
same two-period bound. The requester must synchronise ``cfg_ack`` into its
own clock.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_clk``
     - shift clock, 100 MHz, timed in mode ``shift`` only
   * - ``test_mode``
     - selects ``scan_clk`` at every clock domain's root and bypasses the
       reset synchronisers
   * - ``scan_en``
     - shift enable of every scan flip-flop and clock gate
   * - ``scan_in[143:0]``, ``scan_out[143:0]``
     - chain 32n + c is chain c of link n (c = 0 to 31); chains 128 to 143
       are the top's own

A chain holds at most 1,000 flip-flops of one clock. Each partition has two
chains for each lane clock, one for ``tx_clk`` and fifteen for ``core_clk``.
The chains are stitched after placement, and their lengths and flip-flops
come from the stitch step's chain list. All 144 chains shift their pattern
through their listed flip-flops on the routed netlists (run sim-3, zero
delay). Only shift is timed: capture with functional clocks is not
constrained or checked.

Constraints
-----------

One SDC file for each mode is handed off with the block. Both files use ps
and fF, and the clock names are the port names.

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - ``test_mode``, ``scan_en``
     - Clocks
   * - ``func``
     - ``constraints/celle_d2d_func.sdc``
     - 0, 0
     - ``core_clk`` (689.655 ps), 32 lane clocks (2559.74 ps), 4 transmit
       clocks (2560 ps); ``scan_clk`` and ``scan_in`` held at 0
   * - ``shift``
     - ``constraints/celle_d2d_shift.sdc``
     - 1, 1
     - ``scan_clk`` (10 ns) alone; the tester holds every reset port at 1,
       ``core_clk``, the lane and transmit clocks at 0, and ``req_valid``,
       ``req_hdr``, ``req_data``, ``rsp_ready``, ``cfg_addr``, ``cfg_write``
       and ``cfg_wdata`` at 0 while the chains shift

The port budgets that the compute die must meet in mode ``func`` are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Reference
   * - ``req_*``, ``rsp_ready`` (inputs)
     - data arrives at most 280 ps after the clock edge, held at least 0 ps
     - mean ``core_clk`` arrival at the port registers
   * - ``req_ready``, ``rsp_*``, ``fence_*`` (outputs)
     - 280 ps of the period stay outside the block
     - mean ``core_clk`` arrival at the port registers
   * - ``phy<n>_rx_data<k>``
     - 150 to 1150 ps after the lane clock
     - clock pin
   * - ``phy<n>_tx_data<k>``
     - 1150 ps setup and 150 ps hold at the PHY
     - clock pin
   * - ``cfg_*``
     - two ``core_clk`` periods (1379.3 ps), see Register port
     - none

Every path between two asynchronous clocks is bounded by a maximum delay
(480 ps for lane and transmit crossings), with its hold check cut. The
constraints document gives every exception with its reason.

Far end of each link
--------------------

The memory die's end of each link must follow the specification's Flits,
CRC chain and Credits sections. Each flit spends its own credit, a data
flit without a credit waits, and a credit flit may stand between the data
flits of a group. A far end built to rules under which a header flit
spends its data flits' credits and a credit flit closes every group takes
such a credit flit for a protocol error. The far end need not return single
credits, which this block does in idle slots for 128 core cycles after its
last header or data flit.

Rules for the fabric ports
--------------------------

The compute die's fabric must keep these rules. The interface document gives
the outcome of every case where requests meet.

* A request transfers on an edge where ``req_valid`` and ``req_ready`` are
  both high. The requester must not count on ``req_ready`` in the cycle
  after it falls: it is registered.
* The status field of a request is zero, and only ``READ``, ``WRITE`` and
  ``FENCE`` are sent to links. Any other opcode is answered with status 2.
* The block does not read the tag. A requester that matches responses by
  tag must keep tags unique among its outstanding reads and writes.
* Order is kept only between requests to one line. Requests to different
  lines may be performed and answered in any order. A requester that needs
  writes of a domain to be complete must send a ``FENCE`` of that domain and
  wait for its release.
* ``fence_valid`` has no back-pressure: the fabric must take a release in
  every cycle in which it is high.
* Once ``rsp_valid`` is high, the response stays unchanged until
  ``rsp_ready`` is high. A fabric that holds ``rsp_ready`` low stops the
  links' receive side, and with it every read answer behind the held one.
  Requests to a link that came up again while its error answers were still
  held are sent only once those answers have left.
* A write answered with a ``WRITE_RSP`` was not performed. A fence released
  with ``fence_error`` set means that a write of its domain may have been
  lost; the block does not say which.
* ``MARKER_INTERVAL`` is changed only while every link is disabled.

Open items
----------

The partition's layout link-17, of the current RTL, has SIGNOFF PASS (run
rel-8). The top's layout top-48 had its checks in two runs rather than one
whole run (run rel-8): DRC fails on rule M6.W.3 at two M6 pads of the top
grid over partition ``u_link0``'s west edge (``signoff/pending``), the goals miss the die area (194,110 um2 against
167,000, since the strip is 100 um tall) and the rate goals, and the other
checks pass, mutants and gate-level runs included (setup +21.4 ps, hold +4.2 ps, static IR 1.59%,
LVS). The top is therefore not signed off; its rate goals stay open in
``signoff/pending`` as well. The last top with a whole run is top-44 (RTL
of commit 1480945, run rel-5, SIGNOFF OPEN on the rate goals alone).

The rate of requirement 3 (a flit every 3.72 core cycles) depends on the
credit loop, which depends on how soon the far end reads the flits it
receives and returns their credits. The loop is taken at the pins, as the
far end's share and the block's (specification, Credits), and the far end's
share of the budget is 18.7 ns for the skew, the channel and the far end
itself. In the bench, consecutive line addresses keep the rate in both
directions on every link whose loop fits the buffer (record rate-8); with
the far end reading 12 ns after arrival its share reached 26.6 to 31.2 ns,
the loops 42.2 to 46.2 ns, and the rate fell to 3.90 core cycles a flit.
Uniformly random addresses miss it with the loop inside the buffer, by up
to 3.74 core cycles a flit in transmit and 3.80 in receive, since the
request port issues in order. No write or read rate is promised beyond the
flit rate.

The partition's own clock check fails on its share alone (272.7 ps against
260 ps at SS, the line store memory's clock pin). In place the latest sink
inside each partition is at most 259.9 ps after its pin and the block's
latest sink 639.9 ps, inside the specification's 650 ps, so the compute
die's balance point and the figures above stand; a later partition layout
may move the memory's clock pin earlier and change them.

Open outside ``signoff/pending``, since no sign-off check measures them:
the mutant survivors that show at no port under legal stimulus (partition
9, 13, 19 and 25, and 94 and 97 in control, rel-5; top 7 and 28 in rel-5;
records mut-3, top-35 and mut-5).
