Celle-D2D timing constraints
============================

Each level has one constraint file for each mode, in ps and fF:
``constraints/d2d_link_func.sdc`` and ``constraints/d2d_link_shift.sdc`` for
the partition, ``constraints/celle_d2d_func.sdc`` and
``constraints/celle_d2d_shift.sdc`` for the top. Synthesis, the layout flow and
the sign-off read the same files. Each file is arranged by clock and then by
interface, and every exception has its reason in a comment right above it.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks created
     - Also held
   * - ``func``
     - 0
     - 0
     - ``core_clk``, every lane clock and transmit clock
     - ``scan_clk`` and ``scan_in`` at 0
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``
     - every reset port at 1; at the top also ``core_clk``, the lane and
       transmit clock pins, ``req_valid``, ``req_hdr``, ``req_data``,
       ``rsp_ready``, ``cfg_addr``, ``cfg_write`` and ``cfg_wdata`` at 0

The clock names are the port names. All clocks are asynchronous to each other,
and no clock groups are declared: every path between two clocks keeps a
bound.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
   * - ``core_clk``
     - 689.655 ps
     - 20 / 8 ps
   * - ``rx_clk<k>``, top ``phy<n>_rx_clk<k>``
     - 2559.74 ps
     - 70 / 8 ps
   * - ``tx_clk``, top ``phy<n>_tx_clk``
     - 2560 ps
     - 70 / 8 ps
   * - ``scan_clk`` (``shift`` only)
     - 10000 ps
     - 70 / 8 ps

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.
Cells and nets are derated by 5% early and late, and the memories, which have
a typical view only, by 10% (``fakeram7_64x256`` in the partition,
``fakeregfile_64x64`` at the top). The partition files leave out the driving
cell when the Tcl variable ``timing_views`` exists, so that the partition's
timing views can be written without the driver's delay in every arc.

Top ports
---------

The fabric budgets count from the mean clock arrival at the port registers,
through ``at_mean_arrival`` of the sign-off's ``sdc.tcl``. The physical layer
budgets count from the clock pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
     - Reference
   * - ``req_*``, ``rsp_*``, ``fence_*``
     - ``core_clk``
     - 0, 280 ps
     - 0, 280 ps
     - mean arrival
   * - ``phy<n>_rx_data<k>``
     - ``phy<n>_rx_clk<k>``
     - 150, 1150 ps
     -
     - clock pin
   * - ``phy<n>_tx_data<k>``
     - ``phy<n>_tx_clk``
     -
     - -150, 1150 ps
     - clock pin
   * - every port but ``scan_clk`` (``shift``)
     - ``scan_clk``
     - 0, 2500 ps
     - 0, 2500 ps
     - mean arrival

Partition port budgets
----------------------

The partition's core ports are registered on both sides, so a path between
the top and a partition runs from one register to another in one
``core_clk`` period. Of its 669.655 ps (the period less 20 ps of setup
uncertainty), the top gets 400 ps as the partition's input and output delay
and the partition keeps 269.655 ps.

The top's 400 ps holds the launching register's clock to output (90 to 115 ps
for ``DFFHQNx1`` at the slow corner and 3 to 6 fF), up to 250 um of buffered
wire from the egress bus registers at the quarter points or to the response
merge (about 0.8 ps/um with ``BUFx4`` every 100 um on M4 and M5, so 200 ps),
and 60 ps for the offset of a top register from the partition's mean arrival
within the 120 ps ``core_clk`` skew. That leaves about 40 ps spare. Inside
the partition, 269.655 ps covers a port buffer, up to 100 um of wire, the
setup of the port register and its own offset from the mean.

A lane's clock and data reach the partition's north-edge pins from the die
pins straight above them, through at most one buffer and a few um of wire,
taken as 30 ps on each. The receive window at the partition is therefore the
top's widened by 30 ps on each side. On the transmit side the data's path
gains both the clock's and the data's 30 ps against the top's late limit,
while the hold limit is kept whole.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
     - Derivation
   * - ``egress_valid``, ``egress_hdr``, ``egress_data``, ``rsp_credit``,
       ``ctl_*``, ``core_rst_n``
     - ``core_clk``, mean arrival
     - 0, 400 ps
     -
     - top register, wire and skew
   * - ``egress_credit_*``, ``rsp_valid``, ``rsp_hdr``, ``rsp_data``,
       ``rsp_last``, ``cpl_*``, ``sts_*``
     - ``core_clk``, mean arrival
     -
     - 0, 400 ps
     - top wire, setup and skew
   * - ``rx_data<k>``
     - ``rx_clk<k>``, clock pin
     - 120, 1180 ps
     -
     - 150 - 30 and 1150 + 30
   * - ``tx_data<k>``
     - ``tx_clk``, clock pin
     -
     - -150, 1210 ps
     - hold kept, 1150 + 30 + 30
   * - every port but ``scan_clk`` (``shift``)
     - ``scan_clk``, mean arrival
     - 0, 2500 ps
     - 0, 2500 ps
     - as at the top

The same budgets stand as ``[[timing.port]]`` entries in the partition's
sign-off configuration, so that the sign-off holds the file to them.

Crossings and asynchronous inputs
---------------------------------

Paths between asynchronous clocks get ``set_max_delay -ignore_clock_latency``
and ``set_false_path -hold`` between the two clocks, in both directions. The
bound counts from the launching register's clock pin to the capturing pin.
In the partition it is 480 ps, the specification's limit for a Gray pointer
bit to its synchroniser, and it also holds the lane buffer entries and
transmit FIFO words to their read registers, the marker interval and the
resets between domains, so that no entry arrives later than the pointer that
announces it. The 200 ps skew limit of a Gray bus cannot be written as a
constraint of these tools and is measured on the routed database.

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Bound
     - Reason
   * - partition
     - ``rx_clk<k>``
     - ``core_clk``
     - 480 ps
     - write pointer, block lock, lane buffer entries, lane resets
   * - partition
     - ``core_clk``
     - ``rx_clk<k>``
     - 480 ps
     - read pointer, marker interval, core resets
   * - partition
     - ``core_clk``
     - ``tx_clk``
     - 480 ps
     - write pointer, FIFO words, marker interval, core resets
   * - partition
     - ``tx_clk``
     - ``core_clk``
     - 480 ps
     - read pointer, transmit resets
   * - partition
     - ``rx_rst_n``, ``tx_rst_n``
     - reset synchronisers
     - 480 ps
     - asynchronous assertion
   * - top
     - ``cfg_req``, ``core_rst_n``
     - synchronisers
     - 689.655 ps
     - asynchronous input, one period
   * - top
     - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - core registers
     - 1379.3 ps
     - held two periods before use (register port)
   * - top
     - core registers
     - ``cfg_ack``, ``cfg_rdata``
     - 1379.3 ps
     - ``cfg_rdata`` is held while ``cfg_ack`` is high, and the requester
       synchronises ``cfg_ack``
   * - top
     - ``phy<n>_rx_rst_n``, ``phy<n>_tx_rst_n``
     - reset synchronisers in the partitions
     - 680 ps
     - 200 ps to the partition pin and the partition's own 480 ps after it,
       since the layout is timed flat
   * - partition
     - registers
     - ``scan_out`` (``func``)
     - 480 ps
     - nothing samples them in this mode
   * - top
     - registers and partition pins
     - ``scan_out`` (``func``)
     - 1379.3 ps
     - nothing samples them in this mode, and a partition's chain may end
       at the far end of the die from the test ports

The register port's fields are set before ``cfg_req`` rises and are sampled
only after the ``cfg_req`` synchroniser, so they are stable for two
``core_clk`` periods before use. Their bound of 1379.3 ps is two periods,
rounded down to the specification's 1.3793 ns. The partition's longest bound
is 480 ps and the top's is 1379.3 ps, each within its level's limit.

Case analysis
-------------

``test_mode`` and ``scan_en`` select the mode at every clock mux, clock gate
and scan flop. In ``func`` mode ``scan_clk`` and ``scan_in`` are also held at
0, because no register is clocked by the scan clock and ``scan_en`` keeps the
scan inputs from every flop. The scan outputs get only a maximum delay in
``func`` mode, with their hold check cut, since no clock samples them there.
In ``shift`` mode both levels hold every reset port at 1, since the tester
holds the resets inactive while the chains shift, so no reset synchroniser
sees an edge and their removal checks have no meaning. The top also holds
``core_clk``, the lane and transmit clock pins at 0, since the tester holds
the functional clocks low and the partitions' views would otherwise switch
their clock pins with no clock, and holds ``req_valid``, ``req_hdr``,
``req_data``, ``rsp_ready``, ``cfg_addr``, ``cfg_write`` and ``cfg_wdata`` at 0,
which the tester holds while the chains shift (``scan_en`` keeps them from
every flip-flop anyway).

The kit's scan flip-flop gives its D pin a setup and hold check with no
condition beside the two checks conditioned on SE at 0, and SI alike for SE
at 1. The timer keeps such default checks unless told otherwise, and then
``scan_en`` blocks neither pin. The project's own timing sessions leave them
out, so that D is checked only in ``func`` and SI only in ``shift``. With
them, the flat top in ``shift`` timed the top's link stages from the
partitions' response outputs on their D pins, 611.0 ps short of hold at SS
(run checks-6).

Flat timing
-----------

The sign-off reads the top flat with the top's constraints alone, so the top
repeats the partition's crossing bounds under its own clock names: 480 ps
with the hold check cut between every ``phy<n>_rx_clk<k>`` or
``phy<n>_tx_clk`` and ``core_clk``, in both directions. With the
partition's views these clock pairs have no path at the top, and the
bounds then constrain nothing. The physical layer resets are bounded to the
synchronisers inside the partitions.
