Celle-D2D microarchitecture
===========================

This describes how the partition is divided into units and the signals
between them. All signals are on ``core_clk`` unless named otherwise, and all
resets inside a domain are synchronous and active high (``*_reset``).

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Holds
   * - ``rx_lane`` (eight)
     - ``rx_clk<k>`` and core
     - input register, 66-way aligner over the pins and the input register,
       block lock, idle and marker detection, descrambler, lane buffer with
       its Gray pointers
   * - ``deskew``
     - core
     - lane alignment on the marker, lockstep read, marker lockstep check
   * - ``rx_decode``
     - core
     - flit kind checks, CRC chain, group staging, slot handling, credit
       count received, slots read
   * - ``read_table``
     - core
     - ``READ_IDS`` entries with the fabric header of each outstanding read
   * - ``link_ctrl``
     - core
     - link state, init exchange, epoch, down reasons, status counters
   * - ``rsp_mux``
     - core
     - response beats to the top from the decoder and from error answers
   * - ``egress_queue``
     - core
     - header queue, write staging, line store, credits to the top, error
       answers for requests while the link is not up
   * - ``tx_scheduler``
     - core
     - flit building, credits, groups, init and credit flits, CRC, scramblers
   * - ``tx_fifo``
     - core and ``tx_clk``
     - 528-bit, four-entry crossing with one Gray pointer pair
   * - ``tx_output``
     - ``tx_clk``
     - flit read, idle and marker insertion, output registers

Deskew to decoder
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``flit_valid``
     - deskew out
     - 1
     - all eight lanes aligned and holding an entry
   * - ``flit_control``
     - deskew out
     - 8
     - control flag of each lane's head
   * - ``flit_data``
     - deskew out
     - 512
     - lane k's payload in [64k+63:64k]
   * - ``flit_ready``
     - decoder out
     - 1
     - reads the flit (all eight lanes) this cycle
   * - ``deskewed``
     - deskew out
     - 1
     - lanes aligned on a marker
   * - ``lanes_locked``
     - deskew out
     - 8
     - block lock of each lane, synchronised
   * - ``lane_fault``
     - deskew out
     - 1
     - one-cycle pulse: lock lost, buffer overflow or marker out of lockstep

Deskew starts again by itself after ``lane_fault``, from markers written
after the fault: it drops every head for 40 cycles first, which empties a
full lane buffer.

Decoder to link control and scheduler
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``init_received``
     - decoder out
     - 1
     - pulse: a good init flit
   * - ``init_epoch``, ``init_ack``
     - decoder out
     - 8, 1
     - its proposal and acknowledge
   * - ``flit_error``
     - decoder out
     - 1
     - pulse: CRC failure or protocol error
   * - ``init_restart``
     - decoder out
     - 1
     - pulse: a header or credit flit of the own proposal while initialising
   * - ``credit_count_valid``
     - decoder out
     - 1
     - pulse: a good header or credit flit while up
   * - ``credit_count``
     - decoder out
     - 8
     - its cumulative credit count
   * - ``slots_read``
     - decoder out
     - 8
     - flit slots read since the link came up (init flits not counted)
   * - ``stale_slot``
     - decoder out
     - 1
     - pulse: a slot with an old epoch was dropped

Link control to the rest
------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``link_up``
     - out
     - 1
     - link up; credits and counts restart when it rises
   * - ``link_init``
     - out
     - 1
     - sending init flits
   * - ``link_epoch``
     - out
     - 8
     - current epoch while up
   * - ``proposal``, ``proposal_ack``
     - out
     - 8, 1
     - what the next init flit carries
   * - ``init_sent``, ``init_sent_ack``
     - scheduler out
     - 1, 1
     - pulse: an init flit went into the FIFO, and its acknowledge
   * - ``link_down_event``
     - out
     - 1
     - pulse when the link leaves up or init for down

Scheduler, egress queue and read table
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``queue_count``
     - egress out
     - 5
     - headers waiting
   * - ``queue_hdr0`` to ``queue_hdr2``
     - egress out
     - 96 each
     - the three oldest headers
   * - ``queue_pop``
     - scheduler out
     - 2
     - headers taken into the flit being built (0 to 3)
   * - ``line_read``
     - scheduler out
     - 1
     - read the oldest line of the line store
   * - ``line_valid``, ``line_data``
     - egress out
     - 1, 512
     - the line read, a fixed number of cycles later
   * - ``alloc_valid``, ``alloc_ready``
     - scheduler out, table out
     - 1
     - enter a read in the table
   * - ``alloc_hdr``, ``alloc_id``
     - scheduler out, table out
     - 96, 5
     - the read's header and the identifier it gets
   * - ``lookup_id``, ``lookup_hdr``
     - decoder out, table out
     - 5, 96
     - header of a returned read; the decoder frees the entry
   * - ``answer_valid``, ``answer_hdr``, ``answer_ready``
     - egress and table out, mux out
     - 1, 96, 1
     - error answers to the response mux
