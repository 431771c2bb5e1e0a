checks-5: own checks on the layouts of runs link-10 and top-22
==============================================================

``make own-checks`` (four threads) on the routed partition of run link-10
and the routed top of run top-22 (commit 4998796). Three of the ten checks
failed:

::

   FAIL core_clk insertion: 267.0 ps at u_tx_path.u_egress_queue.u_line_low.u_macro/clk, limit 200 ps
   FAIL hold scan_clk: -571.7 ps (u_link3/u_rsp_mux.rsp_data[56] to g_link_stage[3].u_stage.u_beat.q[56]/D, shift SS)
   FAIL hold scan_clk: -447.0 ps (the same path, shift FF)
   FAIL u_link0 core_clk to pin: 378.0 ps, limit 360 ps; inside: 263.0 ps, limit 200 ps
        (u_link1 to u_link3: 371.1, 366.0 and 377.7 ps to the pin, 261.5, 261.0 and 261.9 ps inside)

.. list-table::
   :header-rows: 1

   * - Check
     - Partition (link-10)
     - Top, flat (top-22)
   * - setup / hold, func SS
     - +25.3 / +24.1 ps
     - +2.9 / +20.6 ps
   * - setup / hold, func FF
     - +135.3 / +3.3 ps
     - +173.7 / +1.9 ps
   * - hold, shift SS and FF
     - +22.9 and +3.3 ps
     - -571.7 and -447.0 ps
   * - core_clk insertion / skew, SS
     - 267.0 ps (plan 200) / 35.3 ps
     - 649.6 ps (limit 650) / 57.9 ps (limit 120)
   * - core_clk insertion / skew, FF
     - 171.1 / 23.9 ps
     - 448.0 / 46.0 ps
   * - lane and tx insertion / skew
     - met
     - worst 207.5 ps / 10.7 ps (limits 380 and 60)
   * - Gray buses, worst bit / bus skew
     - met
     - 216.7 / 78.5 ps at SS, 100.8 / 37.8 ps at FF (limits 480 and 200)
   * - SLVT share
     - 6.6%
     - 15.9%
   * - utilization
     - met
     - met

Against checks-4, the flat top now meets hold at FF in mode func (the
fabric input miss of -3.5 ps is gone with the repair stage's probes), and
core_clk insertion at the top comes under its 650 ps limit by 0.4 ps: the
super-low-Vt clock mux gates took the partition's share from 289.5 to
267.0 ps. The plan's budgets of 360 ps to each partition pin and 200 ps
inside stay missed, and the margin under the insertion limit is too small to
rely on for a later layout. The shift misses are the functional data pins
of top registers fed by the partitions, which capture nothing while
``scan_en`` is high, as in checks-4; the check counts them and is left as
it is.
