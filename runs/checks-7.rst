checks-7: own checks of layouts link-11 and top-34
==================================================

``make own-checks`` on the final layouts of commit 09085c9 (partition
link-11, top top-34), each session one corner and one mode, the top timed
flat with the partition's netlist and parasitics under each instance. The
parasitics now carry the kit's via resistances (record top-26), so the
figures are not comparable one for one with checks-5 and checks-6.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top, flat
   * - timing, func SS (core_clk setup / hold)
     - passes
     - +18.1 / +21.9 ps
   * - timing, func FF
     - passes
     - +174.6 / +7.9 ps
   * - timing, shift SS (scan_clk setup / hold)
     - passes
     - +5529.3 / +22.9 ps
   * - timing, shift FF
     - passes
     - +6321.1 / +3.3 ps
   * - core_clk insertion at SS (limit 650 ps)
     - 267.0 ps inside (share 270 ps)
     - 661.0 ps at ``u_link3``'s line store clock pin: fails
   * - core_clk to the partition pins at SS (derived limit 380 ps)
     -
     - 358.5 to 398.2 ps: ``u_link0`` and ``u_link3`` fail
   * - core_clk skew at SS / FF (limit 120 ps)
     -
     - 74.1 / 67.0 ps
   * - Gray buses: worst bit / skew at SS
     - 216.7 / 78.5 ps (18 buses)
     - 216.7 / 78.5 ps (72 buses)
   * - Gray buses at FF
     - 100.8 / 37.8 ps
     - 100.8 / 37.8 ps
   * - SLVT share (limit 35%)
     - 6.6%
     - 13.5%
   * - cells and macros over the core
     - 79.7%
     - 63.7%

::

   own checks failed: check-clocks-celle_d2d

The shift-mode hold misses of checks-6 (-306.5 ps at SS) are closed by the
scan clock balance and the scan port delay cells of record top-31. The
insertion miss is the one left, after the three attempts of record top-31.
The Gray figures equal those of checks-5 to 0.1 ps although the partition's
parasitics changed; its Gray paths cross few vias.

Scan shift and reset runs on the same layouts (``make sim``): 32 of 32
partition chains and 144 of 144 top chains shift by their listed lengths
(the top's through its scan delay cells), and the four-state reset run
finds 86 of 86 control outputs known at gate level and at RTL, with no
assertion firing.
