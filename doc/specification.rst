Celle-D2D specification
=======================

Celle-D2D connects the compute die's fabric to four die-to-die links. A request
from the fabric is hashed on its line address onto one link, so every request
to one address takes one path and keeps its order. Each link is a hardened
partition (``d2d_link``) that carries 512-bit flits over eight 64b/66b lanes at
25.78125 Gb/s. The top (``celle_d2d``) holds the fabric ports, the hash, the
broadcast egress bus, the response merge, the outstanding-write counters, the
fence unit and the register port.

The near end (this block) sends read and write requests and receives read
responses and write completions. The far end is the memory side of the other
die. It never sends requests. Both ends send credit and init flits.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
   * - top
     - ``celle_d2d``
     - one
     - four ``fakeregfile_64x64`` through ``sram_64x64_2p`` (write counters)
   * - partition
     - ``d2d_link``
     - ``u_link0`` to ``u_link3``, hardened once and placed four times in R0
     - two ``fakeram7_64x256`` through ``sram_64x256`` (egress line store)

``LANE_BUFFER_DEPTH`` (package ``d2d_pkg``) is the receive credit of a link and
the sizing parameter, 4 to 16. Its value and the synthesis figures behind it
are recorded in the run table.

Constants
---------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANE_BUFFER_DEPTH`` (D)
     - 16
     - credits a sender holds; a lane buffer has D + 1 entries
   * - ``HDR_CREDITS``
     - 16
     - header queue entries of a partition
   * - ``LINE_CREDITS``
     - 64
     - line store entries of a partition
   * - ``STAGE_CREDITS``
     - 4
     - write staging entries of a partition
   * - ``RSP_CREDITS``
     - 6
     - response beats the top can take from one partition
   * - ``READ_IDS``
     - 32
     - outstanding reads per link (read table entries)
   * - ``TX_FIFO_DEPTH``
     - 4
     - flits in the transmit clock crossing
   * - ``FENCE_SLOTS``
     - 4
     - pending fences
   * - ``INCREMENT_SLOTS``
     - 4
     - queued counter increments per link
   * - ``INIT_SPACING``
     - 32
     - flit slots between init flits sent while a link is down
   * - ``MARKER_INTERVAL`` reset value
     - 1024
     - flit slots from one alignment marker to the next

Headers
-------

Every request, response and completion is described by a 96-bit header, the
same on the fabric ports and in the link's header slots.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [3:0]
     - opcode
     - see below
   * - [11:4]
     - domain
     - ordering domain, 0 to 255
   * - [27:12]
     - tag
     - chosen by the requester, returned unchanged
   * - [31:28]
     - status
     - responses: 0 good, 1 link down, 2 bad opcode; zero in requests
   * - [89:32]
     - line address
     - byte address bits 63 to 6
   * - [95:90]
     - reserved
     - carried unchanged

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Direction
     - Data
   * - 1
     - ``READ``
     - fabric to far end
     - none; answered by one ``READ_RSP``
   * - 2
     - ``WRITE``
     - fabric to far end
     - one 64-byte line; no response unless it fails
   * - 3
     - ``FENCE``
     - fabric to top only
     - none; answered on the fence release port
   * - 8
     - ``READ_RSP``
     - far end to fabric
     - one line (zero when status is not 0)
   * - 9
     - ``WRITE_CPL``
     - far end to near end
     - none; ends on the partition's completion channel
   * - 10
     - ``WRITE_RSP``
     - top or partition to fabric
     - zero line; only with status 1 or 2

A request with any other opcode is answered by the top with a ``READ_RSP``
whose status is 2 and is not sent to a link. The response header is the
request header with the opcode and status replaced.

Address hash
------------

The link is the XOR of all 29 two-bit pairs of the line address:
``link = ^{addr[57:56], ..., addr[3:2], addr[1:0]}`` taken pair-wise, where
``addr`` is header bits [89:32]. It uses the address alone, so requests to one
line always use one link.

Lane coding
-----------

The PHY delivers one 66-bit word per lane clock on ``rx_data<k>[65:0]``. The
word boundary is not the block boundary: the receiver finds the block offset
(0 to 65) itself. Bit 0 of a word is the earliest on the line. The transmitter
sends aligned blocks on ``tx_data<k>[65:0]``.

A block has its sync header in bits [1:0] (``2'b01`` data, ``2'b10`` control)
and its payload in bits [65:2]. Payload bit 0 (block bit 2) is the earliest.

Payloads of written blocks are scrambled by the self-synchronising
x^58 + x^39 + 1 scrambler, one state per lane, taken in payload bit order::

    out[i] = in[i] ^ s[38] ^ s[57];   s = {s[56:0], out[i]}     // scrambler
    out[i] = in[i] ^ s[38] ^ s[57];   s = {s[56:0], in[i]}      // descrambler

The state resets to all ones. Sync headers are never scrambled.

Two kinds of block are inserted by the transmit clock side and never written
into a lane buffer. Both are sent unscrambled with sync ``2'b10`` on all eight
lanes in the same slot.

.. list-table::
   :header-rows: 1

   * - Block
     - Payload
     - When
   * - idle
     - ``64'hB14D_3CC3_A55A_0FE1``, then its complement, alternating
     - whenever the transmit FIFO is empty
   * - alignment marker
     - ``64'h6D9B_E817_2E4A_F035``
     - every ``MARKER_INTERVAL`` flit slots (a marker slot carries no flit)

Idles and markers do not advance the scrambler or the descrambler. A marker
sets a flag that travels with the next block written into that lane's buffer.
The receiver recognises them before the descrambler by an exact match of sync
and payload. A scrambled control block equal to one of them has a probability
of 2^-64 per block and is not guarded against.

Block lock
~~~~~~~~~~

Each lane looks at the block at its current offset in every lane clock cycle.

1. Hunting: 64 consecutive blocks with a valid sync header (``01`` or ``10``)
   move to confirming. An invalid header restarts the count and advances the
   offset by one bit.
2. Confirming: an exact idle or marker at this offset declares lock. If none
   is seen within ``2 * MARKER_INTERVAL + 64`` blocks, or a sync header is
   invalid, the offset advances by one bit and hunting restarts.
3. Locked: 16 invalid sync headers within a window of 64 blocks lose lock, and
   the offset advances by one bit. The windows are consecutive, not sliding.

The descrambler runs on every block but idles and markers, also before lock,
so that its state is right when the first block is written. Deskew drops a
marked head that has waited 32 core cycles for the other lanes, so that lanes
never align one marker interval apart.

Step 2 is needed because at a wrong offset over alternating idles every sync
header can look valid: lock on sync headers alone would settle there for
good. At the right offset the alternating idles give an exact match at once.

Lane buffer
~~~~~~~~~~~

A lane buffer has D + 1 entries of 66 bits: a control flag (sync was ``10``),
the marker flag and the descrambled payload. An invalid sync header is stored
as data and counts only toward block lock. It is written on the lane clock
and read on ``core_clk``. Entries are flip-flops, one clock gate a row.
Each pointer counts modulo 2(D + 1) and crosses in a Gray code that is cyclic
for this even modulus: position ``p`` is sent as ``bin2gray(p + (2^n - 2(D+1))/2)``
for an n-bit code, so the last and the first code differ in the top bit only.
Every synchronised pointer bit therefore changes at most once per source
cycle. A write into a full buffer is an overflow: the entry is dropped and the
lane reports it, which takes the link down.

Flits
-----

A flit is one written block on each of the eight lanes in one transmit slot.
Its 512-bit vector holds lane k's payload in bits [64k+63:64k].

A data flit has sync ``01`` on every lane. Its vector is a 64-byte line, byte
j in bits [8j+7:8j], so lane k carries bytes 8k to 8k+7.

A control flit has sync ``10`` on every lane. Each lane's payload byte 0
(bits [64k+7:64k]) is the flit type, the same on all lanes. The other seven
bytes of each lane give 448 content bits, ``content[56k+55:56k] =
vector[64k+63:64k+8]``.

.. list-table::
   :header-rows: 1

   * - Type byte
     - Flit
   * - ``8'h4B``
     - header flit
   * - ``8'h2D``
     - credit flit (header flit with no valid slot)
   * - ``8'h78``
     - init flit

.. list-table::
   :header-rows: 1

   * - Content bits
     - Field
   * - [110:0]
     - slot 0
   * - [221:111]
     - slot 1
   * - [332:222]
     - slot 2
   * - [340:333]
     - credit count: flit slots read by the sender since the link came up,
       modulo 256
   * - [348:341]
     - epoch: the link epoch, or in an init flit the sender's proposal
   * - [349]
     - init acknowledge (init flits only)
   * - [415:350]
     - zero
   * - [447:416]
     - CRC-32

A slot is 111 bits: [0] valid, [8:1] the epoch of the request, [14:9] the read
identifier, [110:15] the header. The near end sends ``READ`` and ``WRITE``
slots. The far end sends ``READ_RSP`` slots, which return the read identifier
and epoch of their request, and ``WRITE_CPL`` slots, which return the epoch of
their write and carry its domain. Valid slots are packed from slot 0.

The data flits of a header flit's ``WRITE`` or ``READ_RSP`` slots follow it in
slot order, one flit each. Together they are a group. Credit flits may stand
between them, and leave the group open. The next header or credit flit
after a group's last data flit closes the group. A
header flit whose slots carry no data (``READ`` and ``WRITE_CPL`` only) needs
no closing flit, and its slots take effect once its own CRC has passed.
``WRITE_CPL`` slots take effect once their own header flit's CRC has passed,
whether or not it opens a group.

Any other sequence received is a protocol error and takes the link down: mixed
control flags (sync ``10`` on some lanes only) or type bytes in one flit, an unknown type, a data flit that no
slot announced, a header flit where a data flit is due, a request opcode or
an unknown read identifier from the far end. A closing flit that fails its
CRC or carries a protocol error drops the group's staged data.

CRC chain
~~~~~~~~~

The CRC is CRC-32 with polynomial ``0x04C11DB7``, started at ``0xFFFFFFFF``,
fed each flit vector from bit 511 down to bit 0, with no reflection and no
final inversion::

    feedback = crc[31] ^ bit;   crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 0)

A chain runs from one control flit to the next. The CRC field of a control
flit covers the data flits written since the previous control flit, then its
own vector with the CRC field at zero. The register restarts after every
control flit. An init flit covers only itself. A received control flit whose
CRC is wrong is a CRC failure: it and the data staged since the previous
control flit are dropped, and the link goes down. There is no replay.

Credits
-------

One credit is one flit in all eight lane buffers of a link. After the link
comes up a sender holds D credits, and the count of credits it has spent but
not had returned is its outstanding count.

* The receiver returns a credit when its core side reads a flit slot, by the
  cumulative credit count of the next header or credit flit it sends. Init
  flits read while the link is up are not counted.
* Every written flit but an init flit spends one credit as it goes. A
  header or data flit is written only while ``outstanding < D``. A header
  flit spends no credit for its data flits, which take theirs one at a
  time, so a group can wait for credits between its data flits.
* The closing flit takes a credit like any other flit. A header flit closes
  the group when one is waiting. When no header is waiting, a credit flit
  closes it as soon as ``outstanding < D``, or at ``outstanding = D`` when it
  returns at least two credits. A header counts as waiting only when it
  could be sent now, so a header held back by credits or by a full read
  table never holds back a credit flit.
* When no header is waiting and at least two credits are owed, a credit flit
  is sent. An end may also return a single owed credit in a slot that would
  otherwise stay idle. This block does so only for 128 core cycles after its
  last header or data flit, so that two quiet ends that both return single
  credits stop trading credit flits. An end that does not return single
  credits keeps one owed credit for its next header.
* A data flit that finds no credit waits. A credit flit that returns at
  least two credits may be written while it waits, and the group stays open.
* A sender with no credit left may send one credit flit that returns at least
  two credits into the extra entry (``outstanding <= D`` before it), so its
  outstanding count can reach D + 1. No other flit uses that entry.

Both ends can be out of credits with a group open, each waiting to send a
data flit or its closing flit, but the link never stops there. A receiver
reads its lane buffers without waiting for its own transmit side: the
decoder waits only for staging room, which the top's response credits free,
and for the completion queue, which drains without back-pressure. Once
every flit in flight has been read, each end owes exactly the other end's
outstanding count. An end at outstanding D therefore leaves the other end
owing D credits, at least two, and the other end can send a credit flit,
inside its group or as its closing flit, into its extra entry if need be,
unless it already stands at D + 1. Both ends can stand at D + 1 at the same
time, each having sent a credit flit at D before reading the other's, but
only while one of those credit flits is still in flight: reading it brings
that end back below D. With every flit read, at most one end stands at
D + 1. So at least one end sends a credit flit that returns at least two
credits, and the other end can then go on. A receiver may hold a group's
data in its staging until the closing flit arrives.

The argument holds for any D of at least 2. The link model checks it at
D = 3, and the range of ``LANE_BUFFER_DEPTH`` is 4 to 16.

The credit loop of a link is taken at the pins, as the sum of two mean
shares. The far end's share runs from a flit's arrival at the far end to
the lane-buffer write, in this block, of the far-end flit that returns its
credit (the write of the last of the eight lanes). The block's share runs
from that write, for a far-end flit, to the arrival at the far end of the
block flit that returns its credit. At depth 16 the buffer holds 40.96 ns
(16 flit slots of 2.56 ns). The budget gives the block 22 ns, 9 ns on the
receive side (lane pin to slot read) and 13 ns on the transmit side (slot
read to transmit pin), and the far end 18.7 ns, 7.7 ns for three blocks of
lane skew and 11 ns for itself and the channel, 40.7 ns in all. With a loop
of L flit slots about L credits are outstanding at full rate, one for each
flit in flight, so every flit finds its credit and the full rate holds,
groups of three writes included, while L is at most D. A longer loop lowers
the flit rate in proportion. The in-order request port can still leave a
link short of requests, as given under Request port.

Each share includes its end's wait to return a credit. A sender's own
figure, its mean outstanding credits times its flit interval, leaves out
the far end's wait when the far end returns credits only in the header
flits of a stream of groups, and then reads several nanoseconds shorter
(38.9 to 40.4 ns for loops of 42.2 to 44.8 ns at the pins in record
rate-8).

Link state
----------

A link is down, initialising or up. It goes down on:

* a CRC failure or protocol error;
* a marker flag that is not set on all eight lanes of a flit;
* loss of block lock on any lane, or a lane buffer overflow;
* a reset of any of its domains, ``LINK_RESET`` or ``LINK_ENABLE`` cleared;
* an init flit received while up, except one with acknowledge set and the
  current epoch, which is the tail of the exchange.

A link that is down and enabled (``LINK_ENABLE``, no reset of its domains)
initialises at once. It sends init flits whatever its receive lanes show,
because a marker reaches deskew only with the next written block: a far end
that stayed up through a reset of this end alone writes nothing, and only this
end's init flits take it down and make it write again. The link comes up only
with block lock and deskew on all lanes. Each end keeps its last epoch (8 bits, zero after ``core_rst_n``) and proposes
the last epoch plus one. It sends an init flit every ``INIT_SPACING`` flit
slots with its proposal and an acknowledge that is set once it has received a
good init flit. On receiving a good init flit it takes the larger of the two
proposals as its own. It comes up once it has received an init flit with
acknowledge set and its own proposal, and has itself sent one with
acknowledge set and that proposal. The proposal becomes the link epoch and
the last epoch. Credits restart at D, credit counts at zero and the CRC chain
anew.

An acknowledge can outlive the attempt that sent it. When one end restarts
after it has acknowledged a proposal, the other end can still come up on that
acknowledge and send header flits that the restarted end does not expect.
Two rules cover this:

* A restart counts the proposal as used. The last epoch takes the proposal,
  so the next proposal is one more, and an epoch that the other end may have
  used alone is not proposed again by this end.
* An initialising end that receives a header or credit flit whose epoch is
  its own proposal restarts, so that its next init flit carries no
  acknowledge and takes the other end down. A control flit that fails its CRC
  while initialising also restarts the exchange. Header and credit flits of
  other epochs are old traffic and are dropped.

An initialising end follows no CRC chain. It checks the CRC of every init
flit, and of a header or credit flit only when that flit directly follows
another control flit, whose chain starts from the start value. A header or
credit flit after data flits may close a group sent before this end went down,
so it is dropped unchecked unless it carries the own proposal. A restart
clears this, so the flit right after the control flit that caused it is
dropped unchecked. A CRC failure while initialising counts in ``CRC_ERRORS``
like one while up.

After ``core_rst_n`` the near end's last epoch is zero, but it takes the far
end's larger proposal, so no epoch of before the reset is used again. The
epoch wraps after 255 restarts.

When a link goes down, the partition:

* answers every request in its header queue, and every read in its read
  table, once, with an error response (status 1), and returns their credits;
* drops staged receive data and the responses of the open group;
* still delivers, one a cycle, the completions it took from flits before the
  link went down;
* answers every request that arrives while the link is not up with an error
  response;
* drops later ``READ_RSP`` and ``WRITE_CPL`` slots whose epoch is not the link
  epoch, and counts them.

The error answers leave through the response port, which may hold them. If
the link comes up again before the last of them has left, requests that
arrive after it wait in the header queue behind them and are sent only once
every entry from before the link went down has been answered, since the
scheduler reads the queue from its head.

The top, on seeing ``sts_link_up`` fall for link n, once ``cpl_valid`` of that
link is low and every completion and increment of the link has been applied:

* adds the link's outstanding writes to its stranded-write count;
* sets the lost-write flag of each domain whose counter on link n is not zero;
* clears link n's 256 counters (64 cycles, during which the request port
  accepts nothing);
* answers requests hashed to link n with an error response, without counting
  them, until it sees the link up again.

A fence is released only when its domain is zero on all four links, with
``fence_error`` set if the domain's lost-write flag is set. The release clears
the flag.

Receive path
------------

Per lane, on the lane clock: the block is aligned by a 66-way selection from
the word on the pins and the registered word before it, checked for idle and
marker, descrambled and written into the lane buffer on the edge that
registers the word. A block at offset 0 lies wholly in the registered word
and is written one lane edge later. The selection reads the pins, so the
receive side of the credit loop holds one lane cycle less than with a second
input register.

Per link, on ``core_clk``: deskew drops entries from each lane until every
lane's head carries the marker flag, then reads all eight lanes in lockstep,
one flit per cycle at most. A later flit whose marker flags differ takes the
link down. After any lane fault (lost lock, an overflow or a marker mismatch),
also one during alignment, deskew drops every entry for 40 cycles, so it
aligns only on markers written after the fault. The decoder checks flit kinds and the CRC chain, stages up to three
data flits until the group is closed, returns credits, sends read responses
to the top in two 256-bit beats, and sends completions of the current epoch to
the top on the completion channel. The top takes ``RSP_CREDITS`` = 6 beats
from each partition: two whole lines, the first half of a third and one
beat waiting. The lines load from the buffer's own state, and the merge's
take is registered before it returns credits, so that ``rsp_ready`` reaches
only the head line's valid flag. A beat's credit then returns to the
partition about twelve core cycles after the partition sent it, and three
responses in flight let a partition send one about every four cycles,
faster than the one in 4.95 cycles of full groups at the full flit rate
(three responses in four slots of 3.712 cycles). Four beats held a
partition to one response in 5.3 cycles (record rate-6).

Transmit path
-------------

The egress stage takes requests from the top's broadcast bus into the header
queue (flip-flops) and write lines into a four-entry staging buffer. Staged
lines move into the line store (two ``fakeram7_64x256`` used in lockstep as
one 64 x 512 store, a circular buffer) when no line is being read. The
scheduler builds a header flit from up to three headers in queue order, then
sends their data flits, closes the group and sends credit and init flits. A
read takes a free read identifier and is entered in the read table, and waits
in the queue while none is free. The CRC is added, each lane's payload is
scrambled, and the flit is written into the transmit FIFO (528 bits, four
entries, one Gray pointer pair). The transmit clock side reads one flit per
cycle and inserts idles and markers. The scheduler writes only while it sees
fewer than three flits in the FIFO, which keeps the FIFO near empty.

Request port
------------

The fabric pins of the request port go straight into an input register,
which takes the pins on every edge on which its entry has moved on. The
address hash and the opcode class are computed from that register. Behind it
stand one skid entry and the head, which the issue logic reads. The skid
entry is always older than the input register, and the head takes the skid
entry first. ``req_ready`` is registered. It counts a request as taken
whenever it was high, so it is set only while the entries held outside the
head, with one more request, fit in the input register and the skid entry.
The port then takes one request a cycle while the head issues one a cycle,
and a request reaches the head two edges after it is accepted.

The port issues in order. A request whose link has no header, line or
staging credit stalls the requests behind it, also those for other links.

A link sends g writes in g + 1 flit slots, where g is the number of writes
in a header flit, so its write rate is g / (g + 1) of its slots less the
slots that carry an idle or a credit flit. With full groups (g = 3) four
links carry 4 x 3/4 / 3.712 = 0.808 writes a cycle. The scheduler fills a
header flit past its first slot only while another header stays queued, so
a group of three needs four queued headers. Under head-of-line blocking the
links that the port is not waiting for run short of headers, and their
groups shrink before their slots go idle. With consecutive line addresses
every link always has work, and the groups stay full.

No write or read rate is promised beyond the flit rate of requirement 3 and
the group rules of the Credits section. The rates below are typical of the
workload run (one request offered each cycle, far ends at +100, -100, +50
and 0 ppm answering reads after 20 ns, lanes skewed 0 to 3 blocks, markers
every 1,024 slots, windows of 10,000 cycles), four starts at each far-end
read delay (record rate-8), and hold for that far end only.

.. list-table::
   :header-rows: 1

   * - Far end reads a flit after
     - Writes a cycle, consecutive / random lines
     - Reads a cycle, consecutive / random lines
   * - 4 ns (the workload run's)
     - 0.807 to 0.808 / 0.744 to 0.771
     - 0.811 / 0.764 to 0.790
   * - 6 ns
     - 0.807 to 0.808 / 0.744 to 0.770
     - 0.811 / 0.768 to 0.782
   * - 8 ns
     - 0.807 to 0.808 / 0.750 to 0.771
     - 0.811 / 0.763 to 0.778
   * - 10 ns
     - 0.756 to 0.787 / 0.721 to 0.734
     - 0.810 to 0.811 / 0.775 to 0.778
   * - 12 ns
     - 0.724 to 0.752 / 0.692 to 0.731
     - 0.752 to 0.753 / 0.715 to 0.736

The flit rate is given against the credit loop at the pins (Credits), which
the read delay does not fix. A link is judged in a window where its own
loop is at most 40.96 ns. Record rate-8 made 20 windows of each direction
and kind of lines, at read delays of 4 to 12 ns.

* On consecutive lines every judged link meets 3.72 in both directions: at
  most 3.7148 core cycles a flit in transmit (loops up to 40.5 ns) and
  3.7151 in receive (up to 40.8 ns). Past the buffer the rate held up to a
  10 ns read delay (loops up to 44.9 ns) and fell at 12 ns, to 3.8988 in
  transmit and 3.9031 in receive, at loops of 42.2 to 46.2 ns, where the
  far end's share was 26.6 to 31.2 ns against its 18.7 ns of the budget.
* On uniformly random lines the judged links take up to 3.7398 core cycles
  a flit in transmit and 3.8038 in receive, against 3.72, for the reason
  given above.

These bounds are the highest figures measured with the bench's far end,
which returns credits under the rules of the Credits section and keeps a
single owed credit for its next header. They are not a proof, and another
far end at the same loop can take longer.

Counters and fences
-------------------

Each link's ``fakeregfile_64x64`` holds 256 sixteen-bit counters, domain d in
word d / 4 at bits [16(d mod 4)+15 : 16(d mod 4)]. One read-modify-write per
cycle updates them with a 16-bit mask. Completions go first. An accepted write
queues an increment (four entries per link); a write to a link whose queue is
full stalls the request port. An increment and a completion on one word merge
into one write. Two bypasses keep back-to-back updates of one word exact.
The write stage forwards its new word to the operation one cycle behind it,
whose read came before the write. A read on the edge that writes the same
word gets the old word from the macro, so the word written on that edge is
registered in place of the read data. A bitmap of 256 flip-flops per link shows which counters are
not zero.

A ``FENCE`` request is not sent to a link. It joins the fence queue (four
entries); a fence with the queue full stalls the request port, and so does a
write to a domain that has a pending fence. A fence is evaluated only after
every write accepted before it has left the increment queue and the counter
pipeline. Every pending fence is evaluated each cycle, and the oldest ready
one is released.

A completion reaches the top with a fixed latency. The top registers it on
the seventh ``core_clk`` edge after the first ``core_clk`` edge that follows
the lane clock edge on which the last of the link's eight lanes writes the
flit's last block into its lane buffer (the edge that registers the word
holding the block's last bit, or the next lane edge for a block at offset 0). Each earlier completion in the same control
flit adds one edge, since the completion channel carries one a cycle. These
counts were read from an RTL simulation of the fences run, with the lane
buffer writes and the top's completion register printed side by side.

Counted from the edge on which the top registers the last completion of a
domain: edge 1 reads the counter, edge 2 registers the read data, edge 3
writes the counter and the bitmap, edge 4 registers the drained flag of each
pending fence per link, and edge 5 registers the four-link AND that drives
``fence_valid``. Only one fence is released per cycle, so a fence that is
ready together with older fences waits one more cycle for each of them. The
bound is five cycles plus one for every fence released ahead of it while it
was ready, and six cycles for a fence with at most one such fence. The unit
testbench of the counters and fences measures five cycles in each of its
directed cases, and checks that the second of two fences of one domain
ready on the same edge follows one cycle later.

Register port
-------------

The port is a four-phase handshake. The requester sets ``cfg_addr``,
``cfg_write`` and ``cfg_wdata`` and then raises ``cfg_req``; they stay stable
until ``cfg_ack`` is seen high. The block synchronises ``cfg_req``, samples the
fields, performs the access, drives ``cfg_rdata`` and then raises ``cfg_ack``.
The requester lowers ``cfg_req``, and the block lowers ``cfg_ack`` after
seeing it low. ``cfg_rdata`` stays stable while ``cfg_ack`` is high. The
fields are therefore stable for at least two ``core_clk`` cycles before they
are used, which is the reason for their two-period maximum delay.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - ``0x000``
     - ``ID``
     - read
     - ``32'hD2D0_0001``
   * - ``0x004``
     - ``LINK_ENABLE``
     - read, write
     - [3:0] link n enabled, reset ``4'hF``
   * - ``0x008``
     - ``LINK_RESET``
     - write
     - [3:0] a 1 takes link n down and restarts initialisation
   * - ``0x00C``
     - ``MARKER_INTERVAL``
     - read, write
     - [11:0] flit slots from one marker to the next, reset 1024; a value below 16 is
       taken as 16. Change it only while the links are disabled.
   * - ``0x010``
     - ``CRC_INJECT``
     - write
     - [3:0] link n corrupts the CRC of its next control flit
   * - ``0x014``
     - ``FENCE_STATUS``
     - read
     - [2:0] pending fences
   * - ``0x100 + 0x20n``
     - ``LINK_STATUS``
     - read
     - [0] up, [1] initialising, [9:2] epoch, [17:10] lanes locked,
       [18] deskewed, [23:19] credits held
   * - ``0x104 + 0x20n``
     - ``CRC_ERRORS``
     - read
     - [15:0] CRC failures and protocol errors, saturating
   * - ``0x108 + 0x20n``
     - ``LINK_DOWNS``
     - read
     - [15:0] times the link left up or initialising for down (each restart
       of the exchange counts), saturating
   * - ``0x10C + 0x20n``
     - ``STRANDED_WRITES``
     - read
     - [31:0] writes that were outstanding when the link went down
   * - ``0x110 + 0x20n``
     - ``DROPPED_RESPONSES``
     - read
     - [15:0] old-epoch slots dropped, saturating
   * - ``0x114 + 0x20n``
     - ``OUTSTANDING_WRITES``
     - read
     - [31:0] writes counted and not completed

Other addresses read as zero and ignore writes, and are still acknowledged.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - Synchronised once at the top and sent to every partition through equal
       register stages. All core logic, the core side of every crossing and,
       through their reset synchronisers, the lane and transmit sides of
       every crossing reset. All links go down. ``req_ready`` is low from
       the moment the reset is asserted. The counters are cleared in 64
       cycles after the reset ends, and the request port accepts nothing
       until then.
   * - ``phy<n>_rx_rst_n``
     - 8 cycles of the slowest lane clock
     - Resets the eight lane domains of link n and the core side of their
       lane buffers. Link n goes down and initialises again.
   * - ``phy<n>_tx_rst_n``
     - 8 ``phy<n>_tx_clk`` cycles
     - Resets the transmit domain of link n and the core side of its FIFO.
       Link n goes down and initialises again.

Assertion is asynchronous and reaches only reset synchronisers. Every other
flip-flop takes a synchronous reset. The core reset reaches the request port's
registers through the register stages, so ``req_ready`` is also gated by a
reset synchroniser of its own beside the fabric pins, whose asynchronous
assertion closes the port whatever the port registers hold. A crossing is reset on both sides when
either side's reset is asserted. In ``test_mode`` the reset synchronisers pass
their input through, so that scan controls every flip-flop.

While the transmit domain of link n is in reset, every lane of
``phy<n>_tx_data`` carries the idle block (never its complement) in every
slot. The transmit reset synchroniser releases the domain on the second
rising edge of ``phy<n>_tx_clk`` after the last of ``phy<n>_tx_rst_n`` and the
core reset is released at its input, and the marker that starts the sequence
of markers, idles and flits is sent on the third.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty setup / hold
     - Root
   * - ``core_clk``
     - 689.655 ps
     - 20 / 8 ps
     - top south-west corner; partition south edge centre
   * - ``phy<n>_rx_clk<k>``, partition ``rx_clk<k>``
     - 2559.74 ps (390.625 MHz + 100 ppm)
     - 70 / 8 ps
     - north edge beside the lane's pins
   * - ``phy<n>_tx_clk``, partition ``tx_clk``
     - 2560 ps
     - 70 / 8 ps
     - north edge, partition centre
   * - ``scan_clk``
     - 10 ns, mode ``shift`` only
     - 70 / 8 ps
     - top east edge, partition south edge

Every domain has a test clock mux (``clock_mux``) at its root, and
``test_mode`` selects ``scan_clk``. Mode ``func`` has ``test_mode`` and
``scan_en`` at 0 and creates the functional clocks. Mode ``shift`` has both at
1 and creates ``scan_clk`` alone. All clocks are asynchronous to each other.

At the top, ``scan_clk`` runs from its pin on the east edge to each
partition's ``scan_clk`` pin, and across the die to the top's core mux at the
south-west corner, which feeds the top's core tree. Left alone, the
partitions' flip-flops would shift some 470 ps ahead of the top's at SS
(layout top-25). Delay cells before each partition's ``scan_clk`` pin bring
it to the arrival of the same partition's ``core_clk`` pin, less a lead
taken from the routed partition: inside the partition, ``scan_clk`` reaches
the core test mux output 132.6 ps after its pin, through its own tree to the
ten test muxes, and ``core_clk`` reaches it 41.5 ps after its pin, so the
lead is 91.1 ps at SS (layout link-14). The partition's views carry the lead,
and the top's tree step reads it. The late arrivals of ``scan_clk``, from its
pin, on layouts link-14 and top-40 are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Partitions' flip-flops
     - Top's flip-flops
     - Means apart
   * - SS
     - 868 to 961 ps, mean 914 ps
     - 973 to 1033 ps, mean 1003 ps
     - 89 ps
   * - FF
     - 488 to 537 ps, mean 510 ps
     - 678 to 720 ps, mean 697 ps
     - 187 ps

The partitions' means count their lane and transmit flip-flops, which sit on
shorter trees than their core flip-flops. No scan chain crosses between the
levels. The partitions' 128 chains run from top scan ports to top scan
ports, and the top's 16 chains hold top flip-flops only. The remaining gap
is met at the scan ports, where the tester's window counts from one
reference at the block's mean arrival. Four delay cells before each scan
input's chain head and one before each scan output that a partition's chain
drives keep those paths within the window, and the own flat timing check
passes mode ``shift`` at SS and FF (run checks-10). Driving the partitions'
``scan_clk`` pins from the top's core clock root was tried and taken back: in
mode ``func`` the core clock then passes the partitions' lane and transmit
muxes, whose scan arm case analysis does not block, and clocks their
registers twice (own flat clock check, run checks-3).

Core clock insertion
~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the south-west corner and reaches the farthest
partition pin, that of ``u_link3`` at the middle of its south edge, over
796.7 um along the strip and 67.6 um up to the partition's edge, 864 um in
all. The top's tree carries it there on M6 with super-low-Vt ``BUFx12f``
repeaters every 76 to 121 um, and balances the nearer partitions to it. The
partition's own tree, test mux included, sets the rest. At both levels the
test mux takes the clock pin's net directly, with no root buffer between
them. The figures below are midpoints of the early and late rising arrivals
at SS, taken from the routed top (layout top-40) and the routed partition
(layout link-14), run checks-10.

.. list-table::
   :header-rows: 1

   * - Part
     - Value
   * - clock pin, test mux and first tree buffer
     - 43.9 ps
   * - buffered trunk, first tree buffer to the ``u_link3`` pin
     - 320.3 ps over 864 um, 0.371 ps/um
   * - top share at the farthest pin
     - 364.2 ps
   * - partition's own tree, pin to the latest sink (line store clock pin)
     - 259.5 ps alone, 246.6 to 247.5 ps in place
   * - latest sink of the block
     - 617.3 ps

The partition is hardened, so its share is fixed first: 260 ps, its own
figure rounded up (254.5 ps on layout link-13, 259.5 ps on link-14). The top
then has 390 ps to each partition pin, which the trunk meets with 25.8 ps to
spare at the farthest pin. The own clock check holds every partition to
260 ps inside, the top to 390 ps at each partition pin and each partition's
latest sink to 650 ps. Layout link-16 breaks the share alone (272.7 ps to
the line store memory's clock pin at SS) and keeps it in place (at most
259.9 ps, latest sink of the block 639.9 ps, run rel-5).

Before the root buffers were taken out (layouts link-11 and top-34), the
pin buffers took 20 ps in the partition and 17 ps at the top, the
partition's share was 270 ps, and ``u_link3``'s line store sat at 661.0 ps
against the 650 ps limit (runs checks-7 and top-35).

Scan chains
~~~~~~~~~~~

Scan chains hold at most 1,000 flip-flops of one clock. The partition has 32
chains (``scan_in[31:0]``, ``scan_out[31:0]``): two for each lane clock, one
for ``tx_clk`` and fifteen for ``core_clk``. The top has 144: chain 32n + c is
chain c of link n, and chains 128 to 143 are the top's own. The RTL declares
the scan ports with outputs at zero; chains are stitched after placement.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Holds
   * - ``sram_64x256``
     - ``fakeram7_64x256``, single port
   * - ``sram_64x64_2p``
     - ``fakeregfile_64x64``, one read port, one write port with a bit mask
   * - ``clock_gate``
     - the kit's ICG cell; its test enable is ``scan_en``
   * - ``sync_cell``
     - a two-flip-flop synchroniser
   * - ``reset_sync``
     - asynchronous assertion, synchronised release, bypass in ``test_mode``
   * - ``clock_mux``
     - the test clock mux at a domain root

Floorplan
---------

The partition is a rectangle twice as wide as tall, sized from its
synthesised cell area at 68% utilisation plus its two memories. Its north
band holds the eight lane slices in lane order from west to east, each under
its own pins (``rx_data<k>``, ``rx_clk<k>``, ``tx_data<k>``), with
``tx_clk`` at the middle of the north edge. The middle band holds the lane
buffer read side, deskew, scramblers and transmit FIFO. The south-west quarter
holds the decoder, staging and response path above the response pins. The two
line store memories sit on the south edge of the east half with their pin
edges facing each other, and the egress queue and scheduler lie between
them above the egress pins. ``core_clk`` is at the middle of the south edge.
Signal routing uses M2 to M6, and the supply pins are on M6.

The die is a long rectangle. The four partitions sit in a row on its north
edge, in R0. Each partition pin lies on the partition's own M5 track, so
every partition origin must fall on a whole number of M5 pitches (0.048 um)
as well as sites (0.054 um), that is on a 0.432 um grid. The channels are
the widest that keep this grid within 12 um, 11.826 um. A strip of 100 um
below the partitions holds all of the top logic, and the rows beside the
partitions are removed; the rows of the gap above them hold the PHY port
buffers. PHY pins stand on the die's north edge straight above the partition
pins they feed. The fabric ports are at the centre of the south edge, the
register port on the west edge, ``core_clk`` and ``core_rst_n`` at the
south-west corner and the test ports on the east edge. The four counter
memories sit against the south edge, out of the horizontal bus channel, each
centred under a column of the compute die's supply landing points (x = 260,
300, 580 and 620 um), since each draws about 11 mA. The top routes on M2 to M7, and only M7 over the partitions.

Strip height
~~~~~~~~~~~~

The strip is sized by its horizontal wires, not by its cells. The busiest
vertical cut lies near the die's centre (x = 480 um), where the egress buses
leave the request port for the four links and the response buses,
completions and control come back to the merge. In the routed top (layout
top-48, ``scripts/strip_cut.py``) 2,299 wires cross it: 965 on M4, 564 on M6
and 770 on M2. Per micron of height the strip has 20.8 M4 tracks (0.048 um
pitch) and 15.6 M6 tracks (0.064 um pitch), of which the supply straps
(0.576 um pairs every 4.32 um) take 31%, so 31.6 horizontal signal tracks a
micron on M4 and M6. A strip of 100 um has 3,160 of them, and the busiest
cut fills 48% of these, with M2 carrying the rest.

The height was chosen at global route, from one netlist and one set of
partition views (record strip-1). The top placed at a density of 0.45
overflowed 809 gcell edges with a 70 um strip, 196 with 85 um and 25 with
100 um, and its setup slack after the repair on global routes was -93.4,
-31.8 and +10.3 ps. Layouts up to top-47 were built on a 70 um strip at a
density of 0.60, and top-47 overflowed 2,975 edges and left 83 shorts after
its first repair round.

Size
----

The estimates of 76,000 instances for the partition and 30,000 for the top
count the synthesised logic of each level. Synthesis gives 71,709 cells for
the partition and 31,692 for the top (four partitions and four memories
among them). Layout adds the cells below, none of which the RTL holds, so
the routed top is close to twice its estimate while its logic stays at it.
The locked ``cells`` values are a ceiling at twice each estimate, since
synthesis settings alone move a count by half.

The tables below are written by ``scripts/size_by_part.py`` from the final
DEFs of run rel-5 (layouts link-16 and top-44). Their totals without taps
and macros equal the placed cells that sign-off counts (54,580 and 90,145).
At the top, the bus repeaters and slew buffers serve the 512-bit egress and
response buses, which run up to 900 um along the strip. Hold cells sit
where fabric inputs and partition outputs meet registers whose clock comes
later than their budgets' mean reference, mostly at FF. Every port has a
buffer, 4,232 of them at the PHY ports in the north gap. At the top the
scan buffers drive the partitions' scan outputs and delay the scan inputs
for hold in mode shift; in the partition they are the scan ports' own
buffers, the output buffers at the free site nearest their pins. Taps stand every 25 um of each row.

.. list-table:: Routed celle_d2d, instances by part (scripts/size_by_part.py)
   :header-rows: 1

   * - Part
     - Instances
   * - synthesised logic
     - 30,875
   * - logic restructured by timing repair
     - 2,131
   * - bus repeaters and slew buffers
     - 11,236
   * - hold cells
     - 3,048
   * - port buffers
     - 5,697
   * - clock trees
     - 804
   * - scan buffers
     - 789
   * - taps
     - 6,019
   * - macros
     - 8
   * - total, fill and decap cells not counted
     - 60,607
   * - without taps and macros
     - 54,580

.. list-table:: Routed d2d_link, instances by part (scripts/size_by_part.py)
   :header-rows: 1

   * - Part
     - Instances
   * - synthesised logic
     - 69,984
   * - logic restructured by timing repair
     - 1,610
   * - bus repeaters and slew buffers
     - 7,443
   * - hold cells
     - 6,988
   * - port buffers
     - 2,123
   * - clock trees
     - 1,933
   * - scan buffers
     - 64
   * - taps
     - 2,489
   * - macros
     - 2
   * - total, fill and decap cells not counted
     - 92,636
   * - without taps and macros
     - 90,145

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Derivation
   * - flit period
     - 3.712 core cycles
     - 2560 ps / 689.655 ps
   * - with markers at 1024
     - 3.716 core cycles
     - one slot in 1024 carries a marker
   * - bound of requirement 3
     - 3.72 core cycles
     - also covers a lane clock 100 ppm slow; missed on random line
       addresses (Request port)
   * - credit loop at depth 16
     - 40.96 ns
     - 16 flit slots, taken at the pins; budget 9 + 13 + 7.7 + 11 = 40.7 ns
   * - fence release
     - 5 cycles of 6
     - read, read data register, write and bitmap, drained flag, four-link
       AND
   * - ``core_clk`` insertion
     - 650 ps
     - 390 ps from the pin to each partition pin and 260 ps inside a
       partition at SS, derived under Core clock insertion; the top's sinks
       are balanced to the partitions' internal arrival
   * - ``core_clk`` skew
     - 120 ps
     - over every core sink of all levels
   * - lane and transmit clocks
     - 380 ps insertion, 60 ps skew
     - each tree within its lane slice or the north band
   * - Gray pointer bits
     - 480 ps each, 200 ps bus skew
     - at both corners, to the first synchroniser stage
   * - static IR drop
     - 1.0% in a partition, 2.0% in the top grid
     - the requirement's 3% shared between the levels, whose drops add
   * - supply feed
     - points on the M7 straps every 40 um in both directions
     - where the compute die's upper grid lands on the block
   * - scan chains
     - at most 1,000 flip-flops of one clock
     - 32 chains a partition, 144 at the top

Test plan
---------

The top-level testbench (``celle_d2d_tb``) checks every response, fence
release and far-end line against a reference model. Each run is chosen by
``+test=``. The twelve runs of ``make bench`` are the sign-off bench, and
the reset runs of ``make bench-resets`` add what a reset must do at its
minimum length and in the cycles around it. CI runs both.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - flit rate in each direction, credit loop, random-address window
   * - ``fences``, ``counters``, ``credits``
     - fence release bound and order, counter bypasses, lost-write flags of
       writes counted as a link goes down, credit deadlock and old-epoch
       answers
   * - ``errors``
     - CRC failures both ways, lost writes, far-end restarts, protocol
       errors, lane buffer overflow, a disabled link
   * - ``lock``, ``loop``, ``random``
     - block lock at random offsets, full rate in both directions wherever
       the credit loop fits the buffer at far-end read delays of 4 to 10 ns
       and a falling rate beyond it, mixed traffic with response
       back-pressure

Resets are covered by these runs. Every reset is applied at its minimum low
time unless a run says otherwise, and every run ends by draining the traffic
and comparing the far ends' memories with the model.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Run
   * - ``core_rst_n`` alone in mid-traffic, with writes outstanding
     - ``reset_core``, ``reset_first``
   * - ``phy<n>_rx_rst_n`` alone in mid-traffic, at three phases of the
       lane clock
     - ``reset_lane``, ``reset_first``
   * - ``phy<n>_tx_rst_n`` alone in mid-traffic, and ``LINK_RESET``
     - ``reset_tx``, ``reset_first``
   * - a request on the first edge after each reset ends, and a register
       access started in that cycle
     - ``reset_first`` (one case for each of the three resets)
   * - every reset together from a random start state
     - ``reset_all``
   * - ``core_rst_n`` alone from a random start state, the lane and transmit
       resets never asserted
     - ``reset_first +core_alone``
   * - a lane reset in each core cycle of a flit crossing from the lane
       clocks to ``core_clk`` (12 offsets, against one lane cycle and three
       core stages)
     - ``reset_sweep +reset=lane``
   * - a transmit reset in each core cycle from a write's acceptance to its
       flit crossing to the transmit clock (24 offsets, against about 18
       stages counted in the RTL)
     - ``reset_sweep +reset=tx +offsets=24``
   * - ``core_rst_n`` in each core cycle of a flit crossing into
       ``core_clk``, with a register access in flight (12 offsets)
     - ``reset_sweep +reset=core``
   * - every reset together in each of those cycles (12 offsets)
     - ``reset_sweep +reset=all``

A lane or transmit reset alone cannot start from a random state, since the
core logic is not reset by it. The sweeps assert the reset on every core
cycle of the span that the crossing needs, at a random point in the cycle,
and the lane and transmit clocks drift against ``core_clk``, so the phase in
the slower clock differs from case to case. ``make bench-resets-selftest``
gives the reset runs wrong expectations and requires each to fail.

Protocol model
--------------

Two Murphi models, checked with rumur by ``make model`` outside CI, hold the
link messages and the counter pipeline to the rules above. ``make
model-selftest`` runs each model with one rule broken and expects the
violation it causes. A run that cannot translate, compile or finish within
five minutes fails the target.

The link model has one near end with the top's counters and one fence, and one
far end that performs requests in order on a memory. Flits travel through the
lane buffers in order, and each end reads them with the deskew, decoder and
credit rules of this specification. A message that the receiving state does
not expect is an assertion. The counter model steps one link's counter
pipeline one ``core_clk`` edge at a time, with a completion and a request
chosen freely in each cycle, and the stalls and bypasses given under Counters
and fences.

.. list-table::
   :header-rows: 1

   * - Size
     - Link model
     - Counter model
   * - credits (D)
     - 3, lane buffers of 4 entries
     -
   * - addresses, domains
     - 2, 2
     - 3 domains, two in one word
   * - requests in flight
     - 2 (1 in the fault run), read identifiers 2, header queue 2
     - 2 writes in the link
   * - slots a header flit
     - 3
     -
   * - queues
     -
     - increment queue 2, fence queue 2
   * - faults
     - none (1 in the fault run)
     -

The properties checked are:

* data and order: a read returns the last write to its address before it,
  unless a write to that address may have been lost;
* ownership: no credited flit finds a full lane buffer, the extra entry is
  taken only by a credit flit returning two or more, credits are conserved
  between two ends up on one epoch, a read identifier is answered once, and
  both ends stand at D + 1 together only with credits in flight;
* epochs: no slot of an earlier link life is accepted, and two ends up
  agree on the epoch once no init flit is in flight;
* fences: a fence is released only when every write of its domain has
  completed, with ``fence_error`` exactly when one was lost, and without an
  error only when every such write was performed at the far end;
* counters: the counters equal the writes accepted less the completions
  once the pipeline is empty, the bitmap equals the counters that are not
  zero, and a ready fence is released within the bound above;
* progress: from every state the traffic can drain (link model) and every
  fence can be released (counter model), and no state has no successor.

The fault run allows one fault, at any point and of any of these kinds: a
flit failing its CRC in
either direction, a lane reset at either end, ``LINK_RESET``, ``LINK_ENABLE``
cleared and set again, a core reset of the near end, and another link going
down with a write of the fence's domain.

The figures below are from the last ``make model`` run, four threads, on
the tree of the commit that adds them. Every run reported no error.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
   * - link
     - 214,610
     - 766,538
     - 9 s
   * - link with faults
     - 248,150
     - 816,896
     - 11 s
   * - counter
     - 459,265
     - 2,998,079
     - 30 s

The link model leaves out the flit contents below the slot (CRC bits,
scrambling, lane coding and block lock), the cumulative credit count modulo
256 (a flit carries the credits it returns), the 8-bit epoch wrap, the
egress bus credits and the line store, the response merge and the far end's
own flow control. ``INIT_SPACING`` is one init flit in flight in each
direction, and any written flit may carry the marker that deskew finds. An
end that does not count the flits it reads (not up, not deskewed, or an
init flit at the head) reads them before the other end sends again. Requests
are issued only while the link is up, and the top's answers to requests while
it is down are not modelled. The other three links are one write of the
fence's domain. The counter model has one link, so the four-link AND is one
register, and leaves out link down, stranded writes, the lost-write flags
and the counter clear.

Both models were cut down to finish within five minutes: the link model at
full size takes more than 25 million states with one fault and was stopped,
so faults run with one request in flight, and the counter model has queues
of two entries, not four. Two faults together were not checked. Runs with two
faults found two more cases that are not settled: after a near restart and
a core reset close together the two ends can come up on different epochs,
each on an acknowledge sent before the other restarted, and a header flit of
the old epoch can then be performed by the far end before both go down
again.

What the models found, and what was decided:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Counterexample
     - Decision
     - Test
   * - At D = 2, an end at outstanding 1 holding a ``READ_RSP`` needs two
       credits, and the other end owes one and waits for a header.
     - D must be at least 3 (Credits); the specification's range of 4 to 16
       holds. The model runs at D = 3.
     - none needed within the range
   * - Both ends reach D + 1, each with a credit flit sent at D before
       reading the other's.
     - The argument under Credits is corrected; the link does not stop.
     - model invariant; a top-level test is listed as open
   * - A far end restarts after acknowledging; the near end comes up on that
       acknowledge, and its ``READ`` is dropped by the initialising far end,
       which then comes up too: the read and a credit are lost for good.
     - A header or credit flit of the own proposal restarts an initialising
       end.
     - listed for the top-level testbench
   * - With two faults (a far lane reset during the exchange, then a near
       core reset), the near end proposes epoch 1 again after it had come up
       on it alone, the far end comes up on it, and an old header of that
       epoch is taken as current.
     - A restart counts the proposal as used.
     - listed for the top-level testbench
   * - A completion read on the edge that writes the increment of its
       counter gets the old word, and the increment is lost.
     - The read-edge bypass is stated under Counters and fences.
     - counter unit testbench, gap sweep of increment and completion
   * - Two fences of one domain ready on one edge: the second leaves at
       seven cycles from the last completion, over the six-cycle bound.
     - The bound is five cycles plus one per fence released ahead.
     - counter unit testbench, two fences of one domain

The RTL was read against these rules. The counter pipeline has the
read-edge bypass and releases one fence per cycle as modelled. The link
control counts the proposal as used on a restart: the proposal register holds
the last epoch, and each new attempt proposes one more. While the link
initialises, the decoder restarts it on a header or credit flit of the own
proposal and on a control flit whose CRC it can check and finds wrong, and
drops other header and credit flits. The link unit bench sends each kind of
flit to an initialising end and checks the restarts, the proposals, the
CRC failures counted and the acknowledge withdrawn after a restart. With any
one of these rules taken out of the RTL, the bench fails. The top-level
testbench has no run that replays the model's failing sequences.
