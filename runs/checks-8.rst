checks-8: own checks and simulations of layouts link-15 and top-42
==================================================================

Layouts link-15 and top-42 are the first layouts of the RTL of commit
865cc78 (the mends of record fn-2). ``make own-checks CHECK_THREADS=2``,
``make sim-scan`` and ``make sim-reset`` ran on them in the working build,
whose layouts were built by the unchanged flow from that RTL. Run rel-4
rebuilt both levels in a clean clone of commit 71c4d0e, and its synthesised
and final netlists, final DEF and final SPEF of both levels equal those of
the working build byte for byte, so these figures hold for rel-4's layouts.
rel-4's own make signoff did not reach its own-check and simulation steps
before the session's end (record rel-4).

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top, flat
   * - timing, func SS (core_clk setup / hold)
     - +26.5 / +28.2 ps
     - +9.8 / +37.3 ps
   * - timing, func FF
     - +134.4 / +8.8 ps
     - +167.3 / +4.2 ps
   * - timing, shift SS (scan_clk setup / hold)
     - +6890.2 / +15.3 ps
     - +5483.7 / +15.3 ps
   * - timing, shift FF
     - +7170.9 / +4.5 ps
     - +6300.9 / +4.5 ps
   * - core_clk insertion / skew at SS (limits 650 ps / 120 ps)
     - 226.5 to 254.3 ps, 27.8 ps (share 260 ps)
     - 549.5 to 615.8 ps, 66.3 ps
   * - core_clk at FF
     - 146.1 to 166.7 ps
     - 379.6 to 436.1 ps, 56.5 ps
   * - core_clk to each partition pin / inside, SS (390 ps / 260 ps)
     -
     - 335.3 to 373.8 ps / 242.0 to 242.5 ps
   * - lane and transmit clocks at SS (380 ps / 60 ps)
     - worst 216.5 ps, skew 9.8 ps
     - worst 218.1 ps, skew 9.8 ps
   * - Gray buses, worst bit / skew at SS (480 ps / 200 ps)
     - 187.9 / 48.9 ps, 18 buses
     - 187.9 / 48.9 ps, 72 buses
   * - Gray buses at FF
     - 86.3 / 21.7 ps
     - 86.3 / 21.7 ps
   * - SLVT share (35%)
     - 7.4%
     - 14.4%
   * - scan shift
     - 32 of 32 chains
     - 144 of 144 chains, longest 963 flip-flops
   * - control outputs after reset
     -
     - 86 of 86 known in 200 core samples after release

Every check passes. The top's flat func SS setup slack, +9.8 ps, is the
closest figure. The partition's scan_clk lead for the top is 87.5 ps (its
views' ``d2d_link_shift_lead.txt``).

In layout link-15 the latest ``core_clk`` sinks of the partition, by late
arrival at SS, are registers of the header queue
(``u_tx_path.u_egress_queue.g_entry[12]``, 274.1 ps late arrival), read in a
timing session of the own checks' setup.
