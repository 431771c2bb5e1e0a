top-9: timing met at the top, over the cell limit by hold cells
================================================================

Layout of commit 18b76b7 with the partition views of run link-7: the
request port's input register without a clock gate, the PHY ports without
top buffers, and no hold check from the fabric data inputs in mode
``shift``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold
     - Cells
   * - placement
     - +10.2 ps
     - +26.8 ps
     - 45,023
   * - clock tree
     - +0.6 ps
     - +9.5 ps
     - 51,263
   * - routed
     - -0.0 ps
     - +7.8 ps
     - 61,468
   * - repair stage, extracted
     - +5.0 ps
     - +7.9 ps
     - 61,468

Setup and hold are met in the flow's own report for the first time at the
top, but the layout has 61,468 cells against the limit of 60,000. The hold
repair after global routing inserted 9,404 cells for 1,070 endpoints. At
the clock tree stage, with placement parasitics, no endpoint missed hold in
either mode; after global routing 564 did, most of them scan inputs, for
example (mode ``shift``, FF)::

   g_response[2].u_buffer.u_half.q[140]  launch clock at 662.8 ps
   g_response[3].u_buffer.u_line.q[140]  capture clock at 750.4 ps (SI)

The chains were stitched by location alone, so they stepped between
flip-flops of different clock gates, whose branches the tree builder had
left up to 90 ps apart; of the 15,237 hold cells in the final netlist,
6,500 sit in front of scan inputs.

Run top-10 bounded the top's tree with ``-max_skew 40``. The tree came out
the same (latency 371.6 to 631.4 ps), and the route stage ended at -48.4
ps with 62,239 cells, so the bound was taken out again. The cure taken for
run top-11 orders each chain by clock gate groups.
