top-8: the request port's input register, and PHY port buffers at the top
==========================================================================

Layout of commit f8ad792 with the partition views of run link-7. The request
port now registers the fabric pins before the address hash, and the top's
PHY pass-through ports were given buffers of their own (kept through repair)
for the electrical check's port rule, with repeaters on ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold
     - Cells
   * - placement
     - -6.3 ps (lane inputs -168.3 ps)
     - +22.5 ps
     - 52,085
   * - clock tree
     - +0.4 ps
     - -52.8 ps
     - 56,625
   * - routed
     - -22.8 ps (-233.7 ps at global route, before repair)
     - +6.5 ps
     - 74,157
   * - repair stage, extracted
     - -32.0 ps (TNS -10,744.3 ps)
     - +5.2 ps
     - 74,036

The input register removed the old worst paths (the address hash from the
pins, -117.9 ps in run top-7). Two effects made this layout unusable:

- The 4,232 PHY port buffers put the transmit outputs at -233.7 ps at global
  route (``phy2_tx_data4[36]``), and setup repair then inserted 7,291
  buffers and resized 23,234 cells. With 14,338 hold buffers the top ended
  at 74,036 cells, over its limit of 60,000.
- Of the hold buffers, 1,456 sit on the fabric data inputs, in chains of
  four (256 ps). The hold they repair is in mode ``shift``, where the port
  budgets count from the mean arrival of ``scan_clk``, which the partitions'
  early scan clock pins pull forward. In mode ``func`` the same chains make
  the worst setup path: ``req_data[421]`` into ``u_request_port.u_input``,
  -32.0 ps, with the input register clocked 90 ps ahead of the mean arrival
  because its clock gate gives it a branch of its own.

Changes for the next run: the PHY ports stay unbuffered at the top (each has
the partition's port buffer right behind it, and the electrical check's
port rule stays open for them); the input register loses its clock gate; in
mode ``shift`` the fabric and register-port data inputs drop their hold
check, since ``scan_en`` holds every flip-flop on its scan input, and the
scan shift simulation of the top drives those inputs at random in every
shift cycle.
