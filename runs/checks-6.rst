checks-6: flat timing in mode shift, and the core clock split
==============================================================

The own timing and clock checks (four threads, one corner and mode a
session) on the routed partition of run link-10 and the routed top of run
top-25, before and after the changes of this run. The self-test of the own
checks ran once after them and passed.

Cause of the shift hold misses
------------------------------

Before, the flat top in mode ``shift`` missed hold by 611.0 ps at SS and
472.7 ps at FF on the D pins of the top's link stages, fed by the
partitions' response outputs::

   FAIL hold: worst -611.0 ps from u_link3/u_rsp_mux.rsp_hdr[75]$_SDFFE_PP0P_/QN to g_link_stage[3].u_stage.u_beat.q[331]$_DFF_P_/D
   FAIL hold: worst -472.7 ps from u_link3/u_rsp_mux.rsp_data[70]$_SDFF_PP0_/QN to g_link_stage[3].u_stage.u_beat.q[70]$_DFF_P_/D

The endpoints are scan flip-flops (``SDFHx1``) on the top's chain 142, and
``scan_en`` at 1 reached every one of the 115,512 SE pins of the flat
design. The kit's Liberty gives the D pin three hold and three setup
checks: two conditioned on ``!SE * SI`` and ``!SE * !SI``, and one with no
condition whose table is the larger of the two. The timer keeps such a
default check whatever the case analysis, so D stayed checked with SE at 1
(and SI with SE at 0 in mode ``func``). The check's sessions now turn the
default checks off before the SDC is read, and the conditions decide. The
launch is 343 ps after the ``scan_clk`` pin inside ``u_link3`` and the
capture 1107 ps after it at the top, which is where the size of the miss
came from.

What the flat session showed next
---------------------------------

With the D pins out, mode ``shift`` has no flip-flop path from the top into
a partition or back, and all 256 partition scan pins lie on timed paths::

   across the edge            paths   setup ps    hold ps
   top to partitions              0       none       none
   partitions to top              0       none       none
   partition chain inputs       128     6162.7      304.7
   partition chain outputs      128     6286.6     -156.7
   FAIL hold: worst -306.5 ps from scan_in[135] to u_request_port.u_skid.q[203]$_DFF_P_/SI

The remaining misses are at the scan ports. ``scan_clk`` reaches the
partitions' flip-flops at 394 to 934 ps (mean 640 ps) and the top's at 1098
to 1131 ps (mean 1108 ps) at SS, late arrivals from the pin. The SDC times
every scan port against one reference pin at the block's mean arrival,
which in the flat session is a partition flip-flop at 601.8 ps. The top's
chain heads capture 500 ps after it, and ``u_link3``'s chain outputs change
before it. Timing the same SDC with the reference moved to the mean of the
top's flip-flops alone, as the top's sign-off does with the partitions as
macros, was tried in a separate session: the top's chain inputs then meet
hold (+65.5 ps) and the partitions' chain outputs miss by 571.6 ps. One
window cannot hold both levels, so the misses stay listed. The partitions'
views have no shift arcs, so sign-off does not see these ports at all.

Core clock split
----------------

The trunk from the first tree buffer to ``u_link3``'s pin reads 330.7 ps
over 864 um at SS (midpoints of rising arrivals), 0.383 ps/um, with 64 ps
before it and 267.0 ps in the partition: 662 ps against 650 ps. The check
now holds the partition to 270 ps and the top to 380 ps at each pin, and
each partition's latest sink to 650 ps::

   core_clk         to pin ps inside ps  total ps
   u_link0              405.7     262.3     668.0
   u_link1              395.4     263.8     659.3
   u_link2              373.7     262.3     636.0
   u_link3              394.7     262.1     656.8
   FAIL core_clk insertion: 684.0 ps at u_counter_bank.g_link[0].u_sram.u_macro/rclk, limit 650 ps

Top-25 is over the limit where top-22 had 0.4 ps in hand (run checks-5):
the pins moved from 366.0 to 378.0 ps up to 373.7 to 405.7 ps, and a
counter memory of the top is now the latest sink.

Self-test lines of the new cases::

   FAIL core_clk insertion: 267.0 ps at u_tx_path.u_egress_queue.u_line_low.u_macro/clk, limit 200 ps
   FAIL u_link2 core_clk total: 656.0 ps, limit 650 ps

The first gives the partition the old share of 200 ps, the second adds
20 ps of source latency to the top's core clock. ``u_link2`` reads 636.0 ps
on the real input.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - top flat, func SS setup / hold
     - +12.8 / +23.5 ps
     - +12.8 / +35.5 ps
   * - top flat, func FF setup / hold
     - +187.4 / -8.2 ps
     - +187.4 / -8.2 ps
   * - top flat, shift SS setup / hold
     - +5916.8 / -611.0 ps
     - +5999.5 / -306.5 ps
   * - top flat, shift FF setup / hold
     - +6461.5 / -472.7 ps
     - +6461.5 / -276.4 ps
   * - partition, func SS / FF hold
     - +24.1 / +3.3 ps
     - +24.1 / +10.7 ps
   * - partition, shift SS / FF hold
     - +22.9 / +3.3 ps
     - +22.9 / +3.3 ps
   * - partition core_clk insertion, SS
     - 267.0 ps, fails 200 ps
     - 267.0 ps, meets 270 ps
   * - top core_clk insertion / skew, SS
     - 684.0 / 83.4 ps
     - 684.0 / 83.4 ps, fails 650 ps
   * - top core_clk at the partition pins, SS
     - 373.7 to 405.7 ps, fails 360 ps
     - fails 380 ps at three pins

The partition's timing before the change is taken from run checks-5 on the
same layout. In mode ``func`` the worst hold before was an SI pin at both
levels, which captures nothing with SE at 0: +23.5 ps at the top at SS
(``u_egress_west.u_line.q[453]`` to ``q[89]``) and +3.3 ps in the partition
at FF (a lane buffer chain hop, still +3.3 ps in mode ``shift``). Without
the default checks the worst are +35.5 ps (``rsp_ready`` into
``g_response[1].u_buffer.owed[1]``) and +10.7 ps (a line store data pin).
The fabric input miss at FF (``req_data[340]``, -8.2 ps) is unchanged and
stays listed.

Not run
-------

Sign-off was not run on these changes, and how its sessions treat the scan
flip-flop's default checks was not looked at. Gray pointer, Vt and
utilization checks were not repeated, and the partition's timing in mode
``func`` before the change was not run again here.
