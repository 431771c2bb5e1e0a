ir-1: where the top's static drop accrues
==========================================

The whole run of layout top-22 read 3.80% (26.6 mV) on VDD and 3.40% on VSS
at ``u_link0`` and ``u_link3``, each partition counted at its own run's
35.2 mW, against 2.0% for the top. The breakdown below is read from that
run's ``ir/VDD.current.csv`` and ``ir/VDD.voltage.csv`` (segment currents and
instance terminal voltages), and from a run of IR alone on layout top-25.

Partitions
----------

The voltage file gives each partition one terminal, at its centre. The
current file shows where its current enters. On every M6 supply strap of
``u_link0`` the current grows towards x = 109 um, the middle of the 216 um
strap, and the V6 cuts from the top's M7 straps over the middle fifth of
the partition (x = 91 to 134 um) carry 0.3 to 2.8 mA each, against 0.005 to
0.01 mA near the partition's ends:

::

   y = 72.664 um strap, V6 current by M7 column (mA)
   x:    4    13    22    39    56    73    91    99   108   117   134   151   177   203
        0.004 0.006 0.006 0.006 0.038 0.046 0.17  0.40  1.5   0.94  0.32  0.039 0.042 0.0015

The solver ties each rectangle of a pin to the grid at the rectangle's
centre alone, and the abstract wrote each M6 strap as one rectangle 215 um
long. The partition's whole 50 mA therefore entered at the middle of its
straps and ran up to 108 um along 0.288 um of M6 to reach it, which is most
of the 26.6 mV. Inside the partition the same straps are fed from its M5
straps every 2.16 um along their length, so the drop was the abstract's, not
the grid's.

The abstract now writes each supply strap as pieces of one M7 pitch
(2.16 um), each ending under an M7 strap of the other supply, so that every
V6 array from the top lands whole on one piece (``split_supply_pins`` in
``flow/abstract_edge.tcl``). On the same layout top-25, with the partitions
at 35.2 mW each (run of IR alone, layout and power unchanged):

.. list-table::
   :header-rows: 1

   * - Where
     - Whole straps (top-22 whole run)
     - Pieces (top-25, IR alone)
   * - partitions
     - 26.6 mV (3.80%)
     - 3.3 to 4.7 mV (0.5 to 0.7%)
   * - worst on the die
     - 26.6 mV at ``u_link0``
     - 17.1 mV (2.44%) at ``u_counter_bank.g_link[3].u_sram.u_macro``

Counter memories
----------------

With the partitions drawn correctly, the worst points are the four counter
memories (fakeregfile 64x64), each 7.9 mW (11.3 mA) in 8.4 x 28 um. Binned
40 x 20 um, the strip's power is below 1.3 mW a bin everywhere but the bins of
the memories (8.1, 8.5 and 16.4 mW). The drop map of the cells around the
west pair rises from about 5 mV beside the feed points to 15 mV between the
two memories, which stood 25 um apart between the landing columns at 300 and
340 um:

::

   drop (mV) at the cells, y = 0 to 5 um
   x:  280  285  290  295  300  305  310  315  320  325  330  335  340  345  350
       6.3  7.3  8.6 10.5 10.5   .  15.0 15.2 15.1 15.0   .  11.5 11.0  9.2  7.9

At a memory the path down is dominated by cuts: along the worst path the
current through one V4 cut (0.61 mA at 11.8 ohm), one V5 cut (0.52 mA) and one
V6 cut (0.39 mA at 8.2 ohm) gives 16.5 of the 17.1 mV, the M4 pin strap and
the M5 and M6 straps under 1 mV. The memory's own LEF pins are again single
rectangles, each tied at its centre, so the current crowds the cuts nearest
the middle of the memory.

The memories are now centred under landing columns (260, 300, 580 and 620 um,
``flow/celle_d2d_floorplan.tcl``), so that each draws its current straight
down from a feed point rather than across 20 um of M6. Before that, a denser
macro grid over the memories (M5 every 0.576 um, M6 every 2.16 um and an M6
to M7 connection) was tried in the layout tool's own drop analysis of top-25,
which read 2.06% for the committed grid (sign-off: 2.44%). It read 6.2%, and
the cause of that rise was not found, so it was not taken.

Result
------

Run of slack, electrical, IR and clocks on layout top-26 (memories under the
feed columns, partition pins in pieces, M7 straps of 0.544 um every 2.16 um
as before), with the partitions at 35.2 mW each:

.. list-table::
   :header-rows: 1

   * - Net
     - top-22 (whole run)
     - top-25 (IR alone, pins in pieces)
     - top-26
   * - VDD
     - 3.80%
     - 2.44% at a counter memory
     - 1.55% (10.9 mV) at a counter memory
   * - VSS
     - 3.40%
     - not read
     - 1.70% (11.9 mV)

The partitions read 0.5 to 0.6% at their pins in top-26. The partition's own
drop is checked in its own run against 1.0%, so the two levels add to at most
2.7% of the 3% in all.

Note: the IR runs of top-25 and top-26 were runs of checks alone, which take
a partition at 0 W; the partition's 35.2 mW (its last whole run, link-10)
was given to them by an uncommitted copy of the configuration with
``macro_mw.d2d_link``. The whole run reads it from the partition's own run.
