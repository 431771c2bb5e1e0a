top-26: extraction as sign-off extracts, the drop at its cause, the trunk
=========================================================================

Three findings from the top-25 and top-22 runs went into this layout, with
the partition rebuilt as link-11 (same netlist, new extraction and abstract).

Hold correlation
----------------

Sign-off's hold on fabric inputs had come 6 to 13 ps below the repair stage's
probes. The path ``req_data[340]`` into ``u_request_port.input_data[340]``
of top-25 was timed in one session three ways (FF, mode func):

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register arrival
     - Capture clock
     - Slack
   * - probe (flow's parasitics)
     - 419.2 ps
     - 472.7 ps
     - +3.5 ps
   * - probe with sign-off's parasitics
     - 442.4 ps
     - 500.4 ps
     - -1.4 ps
   * - sign-off
     - 441.2 ps
     - 500.4 ps
     - -2.6 ps

The clock tree read 25 to 28 ps later with sign-off's parasitics. Sign-off
gives the cut layers the kit's via resistances before it extracts (17.2 ohm
on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7); the flow's extraction took
them from the technology LEF, which has none, so every via was 0 ohm. The
remaining 1.2 ps is the mean-arrival reference: each session picks the
register nearest the mean, and the two picked registers 1.2 ps apart in
early arrival. The flow now sets the kit's via resistances before each
extraction (``flow/extraction.tcl``), and both levels' repair targets are
3 ps of hold and 300 ps of slew.

IR drop
-------

See run ir-1. The partition's supply pins are written in pieces, and the
counter memories stand under the landing columns of the compute die's grid.

Clock trunk
-----------

The top's clock stages were sized for M5 while its trunk runs on M6. They are
now sized for M6, and the 185 trunk nets (every tree net above the leaves)
are routed at double width and spacing. The counter memories hang one level
above their nearest leaf. The tree's estimate went from 366.8 to 641.0 ps
(top-25) to 350.6 to 610.8 ps.

Shift clock
-----------

In mode shift the partitions' registers took scan_clk from their own pins up
to 600 ps before the top's registers, which take it through the test mux and
the core tree (flat check, run checks-6). Delay cells before each partition's
scan_clk pin (1, 3, 5 and 6 ``HB4xp67``) bring that pin to the arrival of the
partition's ``core_clk`` pin, which the tree sets level with the top.

Results
-------

Probes on the final layout: no path short of the setup or hold target, route
check (one corner and mode a session) setup +16.2 ps, hold +5.5 ps, 0 router
violations, 57,603 cells.

Run of slack, electrical, IR and clocks with the partitions at 35.2 mW each
(``runs/signoff/top-26.txt``):

::

   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed   (VDD 1.55%, VSS 1.70%)
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 1 pins over; worst rebuffer131751/A 0.3814 ns (at most 0.32)

The one slew is behind the kept buffer at a partition's scan output, which
drives 40 um of M2 and which the repair stage had left; it now gets a
repeater halfway. The clocks check did not report in this run.

Own flat check of clocks at SS (link-11 and top-26): core_clk insertion
661.0 ps at ``u_link3``'s line store clock pin against 650 ps, 386.4 and
398.2 ps to the pins of the end partitions against the derived 380 ps; skew
74.0 ps. The line store's clock pins, on their nearest leaf, are the
partition's latest sinks (262.8 ps).

A try at the partition's memories (link-12, memories one level above their
leaf as at the top) made them the partition's earliest sinks (193 ps against
258 ps for its registers); the top's tree, which balances to the partition's
views, came out later (estimate 379.5 to 656.6 ps) and 1,049 fabric paths
fell short of setup by up to 94 ps in the probes. It was reverted.
