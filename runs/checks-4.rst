checks-4: own checks on the layouts of runs link-9 and top-14
=============================================================

``make -k own-checks CHECK_THREADS=3`` on the routed partition of run link-9
and the routed top of run top-14 (commit b6acf71). Three of the ten checks
failed:

::

   FAIL core_clk insertion: 289.5 ps at u_tx_path.u_egress_queue.u_line_low.u_macro/clk, limit 200 ps
   FAIL hold core_clk: -3.5 ps  (req_data[456] to u_request_port.input_data[456], top flat, FF)
   FAIL hold scan_clk: -516.5 ps (u_link3 rsp_hdr[53] to g_link_stage[3].u_stage.u_beat.q[309]/D, shift SS)
   FAIL core_clk insertion: 668.6 ps at g_response[2].u_buffer.u_line.q[530]/CLK, limit 650 ps
   FAIL u_link0 core_clk to pin: 382.7 ps, limit 360 ps; inside: 283.9 ps, limit 200 ps

.. list-table::
   :header-rows: 1

   * - Check
     - Partition (link-9)
     - Top, flat (top-14)
   * - setup / hold, func SS
     - +12.3 / +27.0 ps
     - +3.4 / +21.5 ps
   * - setup / hold, func FF
     - +135.2 / +1.8 ps
     - +196.7 / -3.5 ps
   * - hold, shift SS and FF
     - met
     - -516.5 and -406.4 ps
   * - core_clk insertion / skew, SS
     - 289.5 ps (limit 200) / 39.9 ps
     - 668.6 ps (limit 650) / 70.0 ps (limit 120)
   * - lane and tx insertion / skew
     - met
     - worst 237.4 ps / 7.0 ps (limits 380 and 60)
   * - Gray buses, SS and FF
     - 210.5 / 58.2 ps, 101.3 / 26.6 ps
     - all 72 buses: the same worst figures
   * - SLVT share
     - 5.9%
     - 15.4%
   * - utilization
     - met
     - met

The flat top is met at SS in mode func for the first time. The FF hold miss
is the fabric data input into the request port's input register that the
sign-off run of top-14 shows as a setup miss at SS: the register's clock
sits before the port registers' mean at SS and after it at FF. The shift
misses end on functional data pins (D) of top registers fed by the
partitions: in mode shift the partitions' flip-flops take ``scan_clk`` at
their own pins, hundreds of picoseconds before the top's registers, which
take it through the top's tree; ``scan_en`` holds every flip-flop on its
scan input then, so these pins capture nothing, but the check counts them
and is left as it is. The core clock's share inside a partition (up to
289.5 ps against the plan's 200 ps) pushes the top's registers, which are
balanced to it, to 668.6 ps against the 650 ps target.
