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
     - one write completion of the current epoch; no back-pressure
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
latency to the partition's ports, so the top sees every completion of an epoch
before it sees the link go down.
