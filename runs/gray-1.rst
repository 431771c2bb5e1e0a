gray-1: Gray pointer report of layouts link-10 and top-25
==========================================================

``make gray-report`` (commit 3d5a9ce, four threads a session) on the routed
partition of run link-10 and the routed top of run top-25, the layout with
the repair stage's 141 delay cells. The report reads the final netlists and
parasitics in four timing sessions of one corner each, mode ``func``: the
partition at SS and FF, and the top flat at SS and FF with the partition's
netlist and parasitics under each of its four instances. The four sessions
took 67 s. Every bus is within its limits, and the report was written to
``build/handoff/gray_report.rst``:

::

   d2d_link  SS buses 18 of 18  worst bit 216.7 ps u_rx_path.g_lane[5].u_lane.u_buffer.u_read_sync stage1[2], worst skew 78.5 ps u_rx_path.g_lane[5].u_lane.u_buffer.u_read_sync (78.3 ps with launch clock)
   d2d_link  FF buses 18 of 18  worst bit 100.8 ps u_rx_path.g_lane[5].u_lane.u_buffer.u_read_sync stage1[3], worst skew 37.8 ps u_rx_path.g_lane[5].u_lane.u_buffer.u_read_sync (36.0 ps with launch clock)
   celle_d2d SS buses 72 of 72  worst bit 216.7 ps u_link0/u_rx_path.g_lane[5].u_lane.u_buffer.u_read_sync stage1[2], worst skew 78.5 ps u_link0/u_rx_path.g_lane[5].u_lane.u_buffer.u_read_sync (78.3 ps with launch clock)
   celle_d2d FF buses 72 of 72  worst bit 100.8 ps u_link0/u_rx_path.g_lane[5].u_lane.u_buffer.u_read_sync stage1[3], worst skew 37.8 ps u_link0/u_rx_path.g_lane[5].u_lane.u_buffer.u_read_sync (36.0 ps with launch clock)
   gray report: 0 failed

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Buses (bits)
     - Worst bit
     - Worst bus skew
     - Limits
   * - partition
     - SS
     - 18 (102)
     - 216.7 ps, lane 5 read pointer, bit 2
     - 78.5 ps, lane 5 read pointer
     - 480 ps, 200 ps
   * - partition
     - FF
     - 18 (102)
     - 100.8 ps, lane 5 read pointer, bit 3
     - 37.8 ps, lane 5 read pointer
     - 480 ps, 200 ps
   * - top, flat
     - SS
     - 72 (408)
     - 216.7 ps, ``u_link0`` lane 5 read pointer, bit 2
     - 78.5 ps, the same bus
     - 480 ps, 200 ps
   * - top, flat
     - FF
     - 72 (408)
     - 100.8 ps, ``u_link0`` lane 5 read pointer, bit 3
     - 37.8 ps, the same bus
     - 480 ps, 200 ps

A bit's delay counts from the clock pin of its launching register to the D
pin of the first synchroniser stage, as the crossing bound does. The worst
bit at SS is 167.1 ps of clock to output in its launching register (an
``SDFHx3``) and 49.6 ps in one inverter. The four partition instances carry
the same netlist and parasitics, and every bit's delay is the same in all
four to 0.01 ps, so the flat top adds nothing to the partition's figures.
These are also the figures of run checks-5, since layout link-10 is
unchanged. The report lists each bit's launch clock arrival as well. With it
added, the worst bus skew is 78.3 ps at SS and 36.0 ps at FF, shown for
information and held to no limit.

``make gray-report-selftest`` gave the report four bad inputs, and each
failed with the line expected:

::

   FAIL d2d_link SS: u_rx_path.g_lane[5].u_lane.u_buffer.u_read_sync skew 78.5 ps, limit 50 ps
   FAIL celle_d2d SS: u_link0/u_rx_path.g_lane[5].u_lane.u_buffer.u_read_sync bit stage1[2] at 216.7 ps, limit 200 ps
   FAIL d2d_link SS: the check ended without a verdict
   FAIL d2d_link SS: u_rx_path.g_lane[3].u_lane.u_buffer.u_write_sync: no first-stage flip-flop found

They were a skew limit of 50 ps, a delay limit of 200 ps, the partition's
bit file cut after 40 lines, and a copy of the partition netlist with the
first stage of lane 3's write synchroniser renamed, which the timing session
itself also failed (17 of 18 buses found). ``make own-checks-selftest`` still
passes with the changed check.

Not covered: mode ``shift``, in which no pointer crosses; the TT corner, for
which the specification sets no Gray limit; and the spread of clock arrival
at the first stages of one bus, which neither figure counts. The report needs
routed layouts, so CI does not run it.
