top-14: the top on the partition of run link-9
===============================================

Three layouts of the top on the partition views of run link-9 (layout of
commit 1524a53: stronger
scan output buffers, pins that carry their own edge wiring on M5), each
after one RTL change that the one before called for.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Routed setup (SS)
     - After repair stage
     - Hold
     - Cells
   * - top-12
     - 89a3a72
     - -48.6 ps
     - -29.3 ps (TNS -224.0 ps)
     - +7.6 ps
     - 54,829
   * - top-13
     - c45ed38
     - -19.2 ps
     - -2.9 ps
     - +8.0 ps
     - 54,339
   * - top-14
     - b6acf71
     - -20.5 ps
     - -4.5 ps (TNS -19.1 ps)
     - +8.4 ps
     - 58,472

- top-12: the worst path was the write counters' stranded-write sum, a
  16-bit add of the upper half that synthesis built as a ripple of full
  adders (``stranded[16]`` to ``stranded[30]``, 660 ps of logic). The sum now
  takes three edges, a byte of carry each.
- top-13: the worst path ran from the fence slots through the issue
  decision into the enable of the request port's 608-bit input register.
  The enable now reads only the input and skid valid flags: ready is low in
  every cycle that finds both full, which an assertion in the RTL holds.
- top-14: five fabric data inputs miss by up to 4.5 ps at SS. They carry
  hold cells for FF in mode ``func``, because the input register is clocked
  61 ps after the mean arrival of the port registers at FF but 92 ps before
  it at SS, where its path has more wire and the mean's more cells::

     func FF:  reference 407.9 ps, u_request_port.input_data[322] clock 469.0 ps
     func SS:  reference 692.5 ps, the same clock 601.5 ps

The router ends each layout with no violation. Run top-14 went to the top's
second whole sign-off run, recorded in ``runs/signoff.csv``.

Sign-off
--------

The top's second whole sign-off run (excerpt in ``runs/signoff/top-14.txt``,
figures in ``runs/signoff.csv``) ended::

   SIGNOFF FAIL celle_d2d (not signed off): 22 passed; failed: ir, constrained, exceptions;
   open: mutants, slack, electrical, levels

Passed: lock, size, placement, structure, design, grid, crossings, equiv,
rtl, parasitics, bench (52 items), corners, coverage, macros, power
(60.9 mW), gatesim (the partitions' assertions now hold from a random
start), routing (no marker at the partition pins), LVS, DRC, clocks, sdc
and goals (transmit 3.712, receive 3.7193, fence 5). The flat timing audit
took 2.5 hours with ``patience = 3``.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - State
   * - slack
     - setup -8.0 ps at SS on 18 fabric data inputs; hold -5.3 ps on
       ``scan_in[138]`` in mode shift at FF
     - open (the input register's clock against the port registers' mean)
   * - electrical
     - 33 pins over the slew limit (the partitions' scan outputs on the
       top's wires, up to 514 ps); 3,836 PHY ports without a top buffer
     - open
   * - ir
     - the feed points had fallen off the M7 straps when the die grew; with
       points written from the routed DEF, a run of ir alone reads 5.6% on
       VDD and 5.59% on VSS at the counter memories against 2%
     - generator fixed, drop open
   * - constrained
     - 635 fabric and register-port inputs with their hold cut in mode shift
     - fixed after the run: the shift constraints hold them at 0 by case
       analysis; an early run passes
   * - exceptions
     - the shift hold cut had no reason right above it; 8 crossing bounds
       inside the partitions match no path through the partitions' views
     - fixed after the run: the hold cut is gone, and the bounds are read
       only by the project's flat timing (``FLAT_TIMING``)
   * - mutants
     - 24 of 30 (bar 26) in this run; 25 of 30 with the testbench of run
       mut-1
     - open
   * - levels
     - no whole run of the partition has judged the link-9 GDS
     - open
