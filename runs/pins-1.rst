pins-1: partition pins carry their own edge wiring
==================================================

The routing check of the top's first whole sign-off run (top-7) found 4,542
``Lef58EolKeepOut`` markers on M5, each where a top wire ends on a partition
pin:

::

   Lef58EolKeepOut/M5: _11904_ and inst:u_link0 at 55.776 70.308 um

The partition abstract keeps exact shapes in its 1 um edge band, and wrote
the partition's own M5 wiring of each pin's net there as obstruction (for
``sts_dropped[0]`` the stub ``54.48 0 54.504 0.131`` over the pin
``54.48 0 54.504 0.084``). The router's checker then saw a foreign shape at
the end of the top's wire. The views step now moves every band obstruction
on M5 that the pin's own M5 wiring covers, and that touches the pin, into the
pin's port. The partition database gives each pin's net wires and vias.

Three wider choices were tried first and dropped. The top's figures are
violations at iteration 0 of detailed routing, from the same netlist on 4
threads:

.. list-table::
   :header-rows: 1

   * - Port shapes taken
     - Iteration 0
     - Seen
   * - every layer, whole net in the band
     - not compared
     - 241 pins stretched more than 5 um (``scan_in[0]`` 193 um); routed
       only on the netlist of commit f8ad792, whose PHY port buffers
       overflowed the top's global routing with either abstract
   * - every layer, joined to the pin
     - 10,989
     - 152 opens on M2 stayed through iteration 4: access points under the
       closed M1 to M4
   * - M5 and M6, joined to the pin
     - 10,870
     - 1,097 M6 shorts left after iteration 2, over half beside the
       partitions' south edge
   * - M5, touching the pin
     - 3,938
     - 0 from iteration 5 on

The PHY pins were placed at the centre of the partition pin's whole port,
which moved along the edge once the port held band wiring. They are now
placed over the port's M5 shape on the partition's north edge, and stand
where they stood before.

Layout
------

Netlist and scripts of commit a13dd70 with the partition database of run
link-7, rebuilt from the floorplan with the new abstract on 4 threads.
1,965 of the abstract's M5 rectangles moved into 1,965 pins, and 234 copies
of pin shapes left the obstructions. The band keeps as obstruction 421 M5
rectangles of pin nets that do not touch their pin on M5, and 101 M5 and 287
M6 rectangles of other nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold
     - Cells
   * - placement
     - -83.0 ps (TNS -3,845.1 ps)
     - +25.6 ps
     - 44,928
   * - clock tree
     - +0.9 ps
     - +10.0 ps
     - 49,341
   * - routed
     - +1.0 ps
     - +9.7 ps
     - 57,477
   * - repair stage, extracted
     - +11.1 ps
     - +8.5 ps
     - 57,477

Global routing left 40 gcell edges over the adjusted capacity and none over
the real one. Detailed routing ended with 0 violations.

Routing check
-------------

``signoff run --only routing`` on this layout:

::

   FAIL  routing      5 of 6 items passed, 476 s
           fail pending/*: nothing fails under the pending row celle_d2d:routing: remove the row

Rules, opens, shorts, inside and top layer pass (0 violations, 0 of 64,730
signal nets open), and the pending row is removed. The same check on the
same layout read with the old abstract gives the markers back:

.. list-table::
   :header-rows: 1

   * - Layout
     - Abstract
     - Lef58EolKeepOut (M5)
     - Other rule markers
     - Open nets
   * - top-7
     - old
     - 4,542
     - 0
     - 0
   * - pins-1
     - old
     - 5,590
     - 296 shorts and 174 minimum-area markers on M5
     - 186
   * - pins-1
     - new
     - 0
     - 0
     - 0

The shorts and opens of the second row are wires that end on the pins' M5
stubs, which the old abstract draws as obstruction.

Not checked: the other sign-off checks of the top, the partition's GDS
against the new ports (the abstract's shapes are the partition's own, and
the GDS is unchanged), and a top run on 8 threads.
