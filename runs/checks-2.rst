checks-2: own checks on the routed top and partition
====================================================

``make own-checks`` ran on the first top that routes with no router
violation (route summary: core_clk setup -146.1 ps, whs -6.9 ps, 62,942
placed cells) and on the routed partition beside it (route summary: wns
+13.9 ps, whs +8.8 ps, 86,318 placed cells). The top was timed flat, with
the partition's netlist and parasitics under each of the four instances.
The whole run took five minutes on four threads, about 35 s for each flat
session.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - SS
     - FF
     - State
   * - partition core_clk, alone
     - setup and hold >= 0
     - +33.0 / +19.8 ps
     - +140.0 / +7.2 ps
     - met
   * - flat core_clk setup
     - >= 0
     - -128.1 ps
     - +121.0 ps
     - missed at SS
   * - flat hold, lane inputs
     - >= 0
     - -9.1 ps (``phy0_rx_data3`` into lane 3 of ``u_link0``)
     - met
     - missed at SS
   * - flat crossing and reset bounds (path delay group)
     - >= 0
     - -20.3 ps (``phy1_rx_rst_n``)
     - +79.8 ps
     - missed at SS
   * - flat hold, shift mode
     - >= 0
     - -123.8 ps
     - -113.0 ps
     - missed
   * - hold inside each partition, flat
     - >= 0
     - +19.8 ps
     - +7.2 ps
     - met, equal to the partition alone
   * - core_clk insertion from the die pin
     - 650 ps
     - 641.9 ps
     - 439.6 ps
     - met
   * - core_clk skew over every sink
     - 120 ps
     - 66.6 ps
     - 49.9 ps
     - met
   * - core_clk, die pin to partition pins
     - 360 ps
     - 351.8 to 380.1 ps
     - 247.2 to 271.1 ps
     - missed at SS by three partitions
   * - core_clk inside the partitions, flat
     - 200 ps
     - 260.0 to 261.8 ps
     - 168.4 to 169.1 ps
     - missed at SS
   * - core_clk inside the partition, alone
     - 200 ps
     - 266.1 ps
     - 171.2 ps
     - missed at SS
   * - lane and transmit clocks, flat
     - 380 ps, 60 ps skew
     - 281.3 ps, 6.3 ps
     - 184.0 ps, 7.6 ps
     - met
   * - Gray pointers, 72 buses flat and 18 alone
     - 480 ps a bit, 200 ps a bus
     - 201.0 ps, 36.8 ps
     - 94.6 ps, 17.1 ps
     - met
   * - SLVT share
     - 35%
     - partition 6.9%, top 14.7%
     -
     - met
   * - utilization, cells over the core less macros
     - partition planned at 68%
     - partition 75.5%, top 13.2%
     -
     - reported

The whole die's core_clk insertion meets 650 ps, but not in the shares that
the budget gives the levels: the partition's own tree takes about 260 ps of
its 200 ps at SS, and three of the partitions' pins are reached after 360 ps.
The flat setup miss runs from ``req_hdr[81]`` into the request port. Its
input budget counts from a reference register whose late clock arrival is
642 ps, while the capturing register of the top is clocked at 568 ps, and the
path carries four hold buffers. The shift-mode hold misses run from a
partition's response register (clocked at 623 ps) and from a request port
into the top's registers (clocked at 908 and 629 ps), which the scan tree
reaches well after the partitions' registers.

The lane input hold misses are seen only flat. The top delays each lane
clock by about 77 ps on its way to the partition (281.3 ps flat, 204.3 ps in
the partition alone), where the constraints allow 30 ps for clock and data
alike, so the partition's 120 ps input hold budget is not what the flat
design sees.

The path delay miss is the constraint finding of checks-1: the top's 200 ps
bound on ``phy<n>_rx_rst_n`` ends at the partition pin in intent, but flat it
runs on to the reset synchronisers inside the partition.

Not checked
-----------

The partition under the top is the routed partition of the same build, not
checked to be the one whose timing views the top was built with. The other
limits of checks-1 stand.
