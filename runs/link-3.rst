link-3: first route and sign-off of the partition
=================================================

The partition routed in detail with no violation and went to GDS. The first
whole sign-off run gave these misses (excerpt of its report):

::

   FAIL  electrical  slew/func/SS: 13 pins over; worst _087524_/A1 0.5055 ns (at most 0.32)
                     port_buffers: 1155 ports meet logic with no buffer or pad between
   FAIL  slack       hold/func/FF: -0.016519 ns; 725 of 50967 endpoints miss
                     hold/shift/SS: -0.16692 ns, scan_in[6] to ..._reg/SI; 1141 endpoints miss
                     removal/shift/SS: -0.19013 ns, tx_rst_n to u_fifo_core_reset_sync.stage2
   FAIL  equiv       macros: 2 of 530 macro inputs differ: u_line_low.u_macro/clk, u_line_high.u_macro/clk
   FAIL  drc         rule/V1.S.3: 236 markers; stock blocks have none

The causes, and what followed:

* The slew misses sat on the test clock mux, which synthesis had merged with
  the clock into a reconvergent and-or-or cell. The mux is now one
  instantiated and-or cell, kept through synthesis.
* The flow repaired hold at the slow corner in the functional mode only. It
  now times both modes at the slow and the fast corner from the clock tree
  on, and the shift mode holds the resets inactive, as the tester does.
* Ports had no buffer. The placement stage now buffers every port that
  meets logic.
* The memory clock pins had been hung on a leaf of a gated branch. Only
  ungated leaves are taken now.
* The grid had M1 rails only, and its lone V1 cuts at the M5 strap crossings
  broke V1.S.3. The grid now has M2 rails over the M1 rails, as the kit's
  stock grid does.

The second run (link-4) with these changes routed with no violation, with
core_clk at -2.3 ps setup (TNS -4.6 ps) and +5.0 ps hold, and 94,847 placed
cells, of which about 9,000 are hold buffers, most on the scan paths. Its
whole sign-off has not been run yet.
