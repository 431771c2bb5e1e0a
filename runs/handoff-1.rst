handoff-1: hand-off views of layouts link-10 and top-25
=======================================================

``make handoff`` (commit 3d5a9ce, four threads a session) built the views of
both levels into ``build/handoff`` from the routed partition of run link-10
and the routed top of run top-25, read each back, and wrote the Gray report
of run gray-1 beside them. From an empty hand-off folder it took 3 min 6 s.
The partition's views are those the top was placed and timed with.

.. list-table::
   :header-rows: 1

   * - View
     - Partition ``d2d_link``
     - Top ``celle_d2d``
   * - GDS
     - the flow's ``final.gds`` (127 MB)
     - the flow's ``final.gds``, partitions and memories merged (282 MB)
   * - LEF abstract
     - the flow's view (open band at the edge, M5 pins)
     - ``write_abstract_lef -bloat_occupied_layers``: M1 to M7 closed over
       the die (28 MB, most of it the supply pins' grid shapes)
   * - Liberty, SS, TT, FF
     - the flow's views
     - ``write_timing_model``, one session a corner, the partitions by their
       views of that corner
   * - netlist
     - ``final.v``
     - ``final.v``
   * - SPEF, SS, TT, FF
     - ``final.spef`` under three names
     - ``final.spef`` under three names
   * - SDC, ``func`` and ``shift``
     - ``write_sdc`` after the committed constraints at SS
     - the same, the partitions by their views

The kit has one set of extraction rules, so the three SPEF files of a level
are the same file (checksums ``f2b0492064f68ccf`` and ``9924822d33017c22``).
Each hand-off SDC opens with a comment line that names its source, for
example:

::

   # constraints/celle_d2d_func.sdc as read on the routed celle_d2d at SS (eco.odb, final.spef, partitions by their views) and written by write_sdc with every value resolved

The port budgets stand there with the register clock pin that
``at_mean_arrival`` of the sign-off installation chose at SS
(``-reference_pin``), and the file no longer sources that procedure.

Read-back
---------

Each level was read in fresh sessions, one a mode and source of constraints:
the kit's LEF and the level's abstract, the kit's SS Liberty and the level's
three timing views, then its netlist and SS parasitics, then the hand-off SDC
of the mode or, for comparison, the committed one read as the flow reads it.
A second script read both GDS files.

::

   lef celle_d2d: 906.606 x 184.140 um, class BLOCK, 5870 signal pins, 2 supply pins, 13 obstruction shapes
   liberty celle_d2d_ss: cell celle_d2d, area 83472.5 um2, 5870 pins
   netlist celle_d2d: 5870 ports, 282024 instances at its top
   spef celle_d2d_ss: 4 drivers unannotated of 63768 nets, 0 of them with a load
   sdc handoff celle_d2d_func.sdc: 37 clocks, 244 lines from check_setup
   slack celle_d2d func: worst setup 5.4 ps, worst hold 23.5 ps at SS
   gds celle_d2d: top cell celle_d2d, 432 cells, 44 layers in use, box 0.000 0.000 906.606 184.140 um, 1536427 instances at its top
   gds celle_d2d: d2d_link x4, fakeregfile_64x64 x4

.. list-table::
   :header-rows: 1

   * - Read
     - Partition
     - Top
   * - abstract
     - 217.134 x 109.620 um, 2,199 signal pins
     - 906.606 x 184.140 um, 5,870 signal pins
   * - Liberty SS, TT, FF
     - 2,199 pins each, the abstract's names
     - 5,870 pins each, the abstract's names
   * - netlist
     - 2,199 ports, the abstract's names
     - 5,870 ports, the abstract's names
   * - SPEF
     - 960 drivers unannotated, every one an open carry output (``CON``)
     - 4 drivers unannotated, none with a load
   * - ``func`` SDC, worst setup / hold at SS
     - +25.3 / +24.1 ps, as with the committed constraints
     - +5.4 / +23.5 ps, as with the committed constraints
   * - ``shift`` SDC, worst setup / hold at SS
     - +6250.1 / +22.9 ps, the same
     - +6471.2 / +23.5 ps, the same
   * - GDS
     - one top cell, the abstract's extent, 2 ``fakeram7_64x256``
     - one top cell, the abstract's extent, 4 partitions, 4
       ``fakeregfile_64x64``

No hand-off SDC drew a warning from the reader. ``check_setup`` gave the same
counts with the hand-off and the committed constraints: at the top in
``func``, 55 inputs without an input delay, 177 outputs without an output
delay and 9 unconstrained endpoints; in ``shift``, 36 unclocked partition
clock pins and 4,292 unconstrained endpoints; in the partition's ``func``, 2
inputs and 32 outputs without a delay. These are the committed constraints'
own, read on the netlist with the partition's views, and were not looked into
here.

``make handoff-selftest`` fed the read-back the partition's views with three
faults, and it failed on each:

::

   FAIL sdc d2d_link_func: the hand-off constraints time the netlist otherwise than the committed ones
   FAIL gds d2d_link: Unexpected end-of-file (position=1000000, record number=79590, cell=CKINVDCx20_ASAP7_75t_L)
   FAIL sdc d2d_link_func_handoff: the reader warned

They were a ``core_clk`` period of 600 ps in the hand-off SDC (worst setup
-64.4 ps against +25.3 ps), the GDS cut after 1 MB, and one reference pin
renamed in the SDC, which the reader reported as not found.

Not checked
-----------

- The TT and FF Liberty views were compared by their pins only. Every
  timing figure above is at SS, so the fast corner's hold is not in it.
- The top's Liberty rests on the partition's Liberty views, and the timing
  model leaves out path exceptions with ``-through`` or ``-to`` (the writer
  warns that the model may be too tight). Its area (83,472.5 um2 for the top
  and 18,339.6 um2 for the partition) is the cells' area, and the footprint
  is the abstract's.
- The abstract of the top was not placed in a larger design, and the GDS was
  not run through DRC or LVS here. Sign-off covers both on the levels'
  layouts.
- The hand-off SDC resolves each reference pin at SS, and a session at
  another corner reads the same pin.
