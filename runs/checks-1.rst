checks-1: first own checks on the routed partition
===================================================

``make own-checks`` ran on the routed partition whose route summary reads
wns +14.2 ps, whs +8.3 ps, 93,822 placed cells and an SLVT share of 0.081.
The top had no routed database with parasitics, so every flat check of the
top failed on its missing ``final.spef``, as it must. To try the flat
scripts, they were also run on the top's globally routed database, written
out as a netlist with parasitics estimated from the global routes, beside
the same partition. Those flat figures are estimates of an unrouted top and
are given only to show what the checks report.

Partition
---------

Timing of the partition alone, core_clk (ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +15.7
     - +13.8
   * - func, FF
     - +147.6
     - +5.9
   * - shift, SS
     - +6,866.4 (scan_clk)
     - +12.8
   * - shift, FF
     - +7,177.7 (scan_clk)
     - +5.9

Clock trees (ps), the midpoint of early and late arrival at every register
and memory clock pin:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion
     - Skew
     - Limits
     - State
   * - core_clk, from the partition pin
     - SS
     - 339.1
     - 30.6
     - 200 inside, 120 skew
     - insertion missed
   * - core_clk, from the partition pin
     - FF
     - 189.5
     - 25.3
     - 200 inside, 120 skew
     - met
   * - rx_clk0 to rx_clk7, worst
     - SS
     - 303.4
     - 9.0
     - 380, 60
     - met
   * - tx_clk
     - SS
     - 194.3
     - 3.3
     - 380, 60
     - met

The latest core_clk sink is the line store memory's clock pin; the latest
flip-flops are within a few ps of it.

Gray pointers: all 18 buses of the partition (eight lane write and read
pointers of six bits, the transmit FIFO's two of three bits) were found and
timed. The worst bit took 265.2 ps at SS and 122.3 ps at FF against 480 ps,
and the widest bus skew was 42.6 ps at SS and 19.6 ps at FF against 200 ps.

Threshold flavours: 86.1% RVT, 5.8% LVT and 8.1% SLVT of 93,822 logic cells.
Utilization: cells without fill and taps cover 79.1% of the core less the two
memories (the specification plans 68% before placement), and cells and
memories 81.9% of the core.

Top, flat, on estimated parasitics
----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - core_clk setup, flat
     - -538.2 ps
     - -22.9 ps
   * - core_clk hold, flat
     - -260.0 ps
     - -153.6 ps
   * - hold inside each partition, flat
     - +13.8 ps
     - +5.9 ps
   * - core_clk insertion, flat
     - 987.0 ps
     - 579.5 ps
   * - core_clk skew, flat
     - 384.1 ps
     - 238.9 ps
   * - core_clk to the partition pins
     - 624.1 to 653.8 ps
     - 357.9 to 392.9 ps
   * - Gray pointers, 72 buses
     - 265.2 ps, skew 42.6 ps
     - 122.3 ps, skew 19.6 ps

At SS the top's tree reaches the partition pins at 624 to 654 ps, and each
partition adds about 333 ps inside, so the partitions' registers are clocked
up to 384 ps after the top's earliest register. That shows both in the setup
misses from the partitions' response registers to the top's link stages and
in the hold misses at the fence outputs, whose budget counts from a
reference register inside a partition. Hold of the paths inside each
partition was the same flat as alone in this run.

Two findings of the flat run concern the constraints rather than the
layout:

* The top's SDC leaves the partitions' clock crossings to the partition's
  own SDC, so in a flat design they would be timed as synchronous paths (a
  first try without them reported misses of several ns from core_clk to the
  lane clocks). The flat check applies the partition's crossing
  bounds under the top's clock names. Sign-off reads the top flat with the
  top's SDC alone, so the top's SDC will need the same bounds.
* The top bounds ``phy<n>_rx_rst_n`` and ``phy<n>_tx_rst_n`` by 200 ps up to
  the partition pins, but flat the bound runs on to the reset synchronisers
  inside the partition, and missed by 33.4 ps at SS (path delay group).

Not checked
-----------

The flat checks have not run on a routed top. Clock figures use the SDC's
symmetric 5% derates, whose midpoint is the underated latency. Clock gates
are not counted as sinks. The utilization check has no limit of the
specification to hold the routed level to, and fails only on an overfull
core or a cell outside it; the top has no planned figure at all.
