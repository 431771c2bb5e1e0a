top-7: the top laid out for its first whole sign-off
====================================================

Two steps meant for the partition also ran at the top in the runs after
top-6 and made it worse, and were confined to the partition:

- Port buffers kept through repair (``dont_touch``) left the pass-through
  scan output wires, 800 um across the die, without repeaters: -1,320.9 ps.
- Slew repair after global routing took 6,175 top wires for too long and
  inserted 22,868 buffers: -791.0 ps at global route, 82,625 cells.

The partitions' ``scan_clk`` pins take the clock from the ``scan_clk`` pin
again (run checks-3 explains why).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold
     - Cells
   * - placement
     - +4.1 ps
     - +16.7 ps
     - 43,559
   * - clock tree
     - -0.8 ps
     - -72.0 ps
     - 48,415
   * - routed
     - -137.9 ps
     - -0.8 ps
     - 58,659
   * - repair stage, extracted
     - -117.9 ps (TNS -18,622.5 ps)
     - +8.8 ps
     - 58,580

The router ends with no violation, and the top is under its cell limit of
60,000. The worst paths are the fabric inputs into the request port, as in
run top-6: ``req_hdr`` through the address hash into ``skid_link`` and
``head_link`` (-117.9 ps), and ``req_hdr`` into the skid register through
its delay cell (-76.2 ps). The cure, an input stage in the request port, is
not made.
