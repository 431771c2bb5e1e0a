checks-3: own checks on the routed partition of run link-7 and the top of run top-6
====================================================================================

``make -k own-checks`` on the layouts of commit 338334f and its build (the partition of
run link-7, the top of run top-6, whose partitions' ``scan_clk`` pins hung
on the top's core clock root). Three of the ten checks failed:

::

   FAIL core_clk insertion: 269.4 ps at u_tx_path.u_egress_queue.u_line_low.u_macro/clk, limit 200 ps
   FAIL setup core_clk: -142.0 ps  (req_hdr[67] to u_request_port.skid_link[1])
   FAIL hold scan_clk: -101.9 ps  (scan_in[114] to a lane buffer flip-flop of u_link3)
   FAIL core_clk skew: 518.1 ps ... limit 120 ps
   FAIL u_link3 core_clk to pin: 399.6 ps, limit 360 ps

The flat clock check counted 114,999 ``core_clk`` sinks, the partitions'
lane and transmit registers among them: with the partitions' scan clock
pins on the core clock, the core clock passes the scan arm of every lane and
transmit mux in mode ``func``, since case analysis on ``test_mode`` does not
block that arm. The skew and insertion figures of this run are therefore not
the core tree's own. The change was taken back in the next commit, and the
top was laid out again before its sign-off run.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top (flat)
   * - Gray pointers, worst bit / bus skew
     - 230.4 / 47.7 ps at SS, 105.7 / 21.8 ps at FF, met
     - 72 buses, the same figures, met
   * - SLVT share
     - 7.5 %, met
     - 16.0 %, met
   * - lane and transmit clocks
     - met
     - insertion at most 269.9 ps, skew at most 10.4 ps, met
   * - core_clk inside a partition
     - 269.4 ps against the plan's 200 ps
     - 266 to 273 ps
   * - flat timing
     - met alone
     - setup -142.0 ps, hold -4.2 ps (func), shift hold -101.9 ps

Not rerun on the final top of this session: the flat checks of the top were
not repeated after the scan clock change was taken back.
