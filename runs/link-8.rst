link-8: the init-exchange rules and a passing bench
===================================================

The partition was built again from the RTL of commit 94146a7, which adds
the two init-exchange rules of review row W5 (a restart counts the proposal
as used; an initialising end restarts on a header or credit flit of its own
proposal and on a control flit that fails its CRC) and arms the RTL
assertions only once their module has seen its reset. The testbench of the
same commit measures the link rate on streaming traffic and counts the
fence figure from the completion's receive latency.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold
     - Cells
   * - placement
     - +38.1 ps
     - -22.3 ps
     - 81,189
   * - clock tree
     - +9.9 ps
     - +10.0 ps
     - 87,420
   * - routed
     - +17.5 ps
     - +5.2 ps
     - 88,882
   * - repair stage, extracted
     - +29.7 ps
     - +5.6 ps
     - 88,882

The whole sign-off run (excerpt in ``runs/signoff/link-8.txt``, figures in
``runs/signoff.csv``) ended::

   SIGNOFF FAIL d2d_link (not signed off): 21 passed; failed: coverage, gatesim, power, ir,
   electrical; open: mutants

Every bench run passes at RTL and on both netlists from all four starts
(transmit 3.712 and receive 3.7193 core cycles per flit against 3.72, the
fence released 5 cycles after the last completion reaches the top).
Coverage, gate-level simulation, power (34.9 mW) and IR drop failed only
because their pending rows had gone stale: nothing failed under them. The
misses that stand:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause and fix
   * - electrical, slew at SS
     - scan_port_buffer_19/Y 386 ps, scan_port_buffer_25/Y 384 ps, against
       320 ps
     - the scan output port buffers are the smallest buffer and may not be
       touched by repair; the partition now takes a stronger one, and the
       repair stage swaps any kept port buffer over 300 ps to the
       super-low-Vt cell of the same size (on this database: 385.7 to
       266.3 ps)
   * - mutants
     - 20 of 30 caught (26 needed), 11 of 20 in control logic (14 needed)
     - the testbench does not reach block-lock slips, several link control
       and protocol-check paths, the transmit scheduler's init issue and
       the marker spacing counter; the testbench is being extended
