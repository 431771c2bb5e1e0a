top-5: the top routes without violations
========================================

The top's detailed route (run top-4 and the first runs of this record)
stopped on partition pins without access, and then ended with 538 and
1,119 violations:

::

   [ERROR DRT-0073] No access point for u_link0/rx_data0[0] (d2d_link). 4268 pins have none
   Violations left: 504 Metal Spacing on M5, 435 Cut Spacing on V6, 101 Metal Spacing on M6, 39 Short on M6, ...

Three causes were found and removed:

- The partitions stood off the M5 track grid, so their pins lay between the
  top's tracks. Partition origins now fall on a 0.432 um grid (8 sites, 9 M5
  pitches), which leaves the channels at 11.826 um.
- The partition abstract merged its edge wiring into obstructions that
  covered the pins themselves (M5 spacing at every pin). It now keeps the
  exact shapes in its 1 um edge band.
- Beside each partition the grid generator laid a narrow M6-M7 via array
  inside a full one (V6 cut spacing). The 214 nested arrays are deleted
  after the grid is built, and the rows beside and above the partitions are
  removed, since every top cell stands in the strip.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - Setup (SS)
     - Hold
     - Cells
   * - pin grid only
     - 538
     - not extracted
     - not extracted
     - 62,600
   * - exact edge shapes, rows removed, vias cleaned
     - 0
     - -146.1 ps
     - -6.9 ps
     - 62,942
   * - repair stage (301 hold buffers removed)
     - 0
     - -136.5 ps
     - -9.0 ps
     - 62,641

The worst setup paths run from ``req_hdr`` into the request port's link
registers through the address hash. Hold repair padded the input stems,
which feed both the port registers (which need the delay against the 5 %
derate on a 640 ps clock latency) and the hash (which cannot afford it).
The cell count is over the top's limit of 60,000. Both are open; the next
run takes the placer's buffers out and gives each port register its own
delay cell.
