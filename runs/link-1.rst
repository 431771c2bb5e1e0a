link-1: core sized before the scan swap
=======================================

The first placement of the partition at full size (70,025 synthesised cells,
``LANE_BUFFER_DEPTH`` 16) reached 86% utilisation after repair, against a
start of 68%. The floorplan had sized the core from the synthesised cells,
and the swap of 25,247 flip-flops to their scan twins, which are a quarter
wider, came after it.

The floorplan now counts every flip-flop at the size of its scan twin. The
second run (link-2) started at 68% with the scan flops in and placed at 71%
without taps (75% with them).

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Placed utilisation
     - core_clk setup (ps)
     - Placed cells
   * - link-1
     - 199.85 x 99.90
     - 0.860
     - +42.1
     - 77,832 with taps
   * - link-2
     - 212.81 x 106.38
     - 0.754
     - +37.2
     - 75,932

The placed cell count of link-2 (75,932 without taps) is the one that sets
``LANE_BUFFER_DEPTH``: the depth is already at the top of its range, and one
step down would remove about 1,100 cells, further from the estimate of
76,000.
