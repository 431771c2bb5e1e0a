top-6: the top's clock root, and the request port's input paths
================================================================

Run top-5 routed cleanly but its tree spread from 622 to 923 ps at the slow
corner: the placer had moved the core clock mux away from its pin, so the
pin's net was buffered over six levels ahead of the mux, and each
partition's lane clock pin had a tree buffer of its own 218 um away (105 ps
of slew). The flat own checks also found shift-mode hold missed by 124 ps,
because the partitions' scan clock pins had a net of their own.

Changes, in the order they were run:

- The core clock mux is fixed beside its pin at the south-west corner
  before placement.
- The partitions' lane, transmit and scan clock pins stay off the tree; the
  lane and transmit pins take their clocks straight from the PHY pins, and
  the scan clock pins (now driven from the top's core clock root in the
  RTL) join each partition's core clock pin after the tree is built.
- Each of the request port's 1,216 data register inputs gets its own delay
  cell, so that hold repair does not pad the input stems that also feed the
  address hash.
- The top's placement keeps none of the placer's own repair buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold
     - Cells
   * - placement
     - -5.9 ps
     - +21.4 ps
     - 43,820
   * - clock tree
     - -12.6 ps
     - -28.5 ps
     - 51,965
   * - global route
     - -125.1 ps
     - -14.5 ps
     - 61,211
   * - repair stage, routed and extracted
     - -108.8 ps
     - +3.4 ps
     - 61,065

The tree now spans 356 to 614 ps (the builder's own report), and the router
ends with no violation. The worst setup paths are all fabric inputs into
the request port: ``req_hdr`` through the 29-pair address hash into
``skid_link`` and ``head_link`` (-108.8 ps), and ``req_valid`` into the
registered ready and the head register's load enable (-81.4 ps). Their
budget counts from the mean clock arrival of about 640 ps, on which the 5 %
derate costs about 64 ps on each side, and hold repair at global route adds
delay on the same inputs for the fast corner. The cure is in the RTL: the
fabric inputs must meet a register before any logic, which takes an input
stage and a second skid entry in the request port (about 1,200 flip-flops).
That change was not made in this run. Hold repair at global route also took
the top from 52,000 to 61,000 cells, over its limit of 60,000.
