top-1: placed timing of the top
===============================

The first placement of the top missed core_clk by 350 ps (TNS -176,518 ps),
and repair had swapped the top to 35.8% SLVT, over the limit of 35%. The
failing groups, grouped by start and end register:

::

   -350.0    16 u_request_port.u_head.q -> u_counter_bank.u_fence.tracked
   -305.3   516 g_response.u_buffer.line_valid -> u_response_merge.u_output.q
   -233.2    24 top_reset_stage -> g_link_stage.u_stage.u_control_out.q
   -218.7    23 u_cfg_access_stage.q -> u_cfg_registers.response_data
   -154.8   621 u_counter_bank.g_link.u_sram.u_macro/rdata_out -> bitmap

The single reset register drove about 11,000 loads across the 898 um strip
and pulled the logic towards it; the fence entry, the counter read data and
the register reads each had a cross-die path in one cycle. The reset became
a tree of register stages with the same depth on every branch, data
registers lost a reset they did not need, the counter read data and a new
fence each take a register stage (fence release now 5 edges of the 6
allowed), and register reads are staged.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk setup (ps)
     - TNS (ps)
     - SLVT share
     - Placed cells
   * - top-1
     - -350.0
     - -176,518
     - 35.8%
     - 59,190
   * - top-2
     - +43.3
     - 0
     - 14.1%
     - 46,846
