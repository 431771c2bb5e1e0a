Partition integration notes
===========================

The partition ``d2d_link`` is hardened once and placed four times in the
top. Its timing views take each clock pin as the start of the clock, so the
clock's own insertion inside the partition is not visible in them. The top
balances its own sinks to the partitions' internal arrival and keeps the
sum within the specification's 650 ps, so the insertion from each clock pin
is given here, from the routed partition (layout link-10) alone and from
each instance in the flat top (layout top-25), in run checks-6. Figures are
midpoints of the early and late rising arrivals.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Corner
     - Alone, first to latest sink
     - In place, latest sink
   * - ``core_clk``
     - SS
     - 231.7 to 267.0 ps
     - 262.1 to 263.8 ps
   * - ``core_clk``
     - FF
     - 147.2 to 171.1 ps
     - 169.0 to 169.8 ps
   * - ``rx_clk<k>``
     - SS
     - 159.4 to 205.8 ps
     - 161.0 to 207.6 ps
   * - ``tx_clk``
     - SS
     - 137.5 to 143.3 ps
     - 139.0 to 144.8 ps

The latest ``core_clk`` sinks are the clock pins of the line store memories
(``u_tx_path.u_egress_queue.u_line_low.u_macro``). The top's share of the
core clock insertion is set from these figures: 270 ps is allowed inside
the partition and 380 ps up to its ``core_clk`` pin. A partition whose tree
grows past 270 ps at SS fails its own clock check.

The lane and transmit clocks reach the partition straight from the PHY pins
above it, so their in-place figures count from the top's PHY clock pins.
