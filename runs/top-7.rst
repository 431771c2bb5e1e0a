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

Sign-off
--------

The top's first whole sign-off run (layout of commit b76d883, excerpt in
``runs/signoff/top-7.txt``, figures in ``runs/signoff.csv``) ended:

::

   SIGNOFF FAIL celle_d2d (not signed off): 11 passed; failed: structure, crossings, grid,
   routing, slack, clocks, electrical, sdc, constrained, exceptions, levels, record;
   open: bench, coverage, mutants, gatesim, power, ir, goals

Passed: lock, size, placement, design, parasitics, equiv, corners, rtl,
macros, LVS and DRC (346 of 1,729 windows, as the tool draws them). The
misses, each listed in ``signoff/pending``:

- slack: setup -122.2 ps at SS on the request port's fabric inputs, as above.
- electrical: ``scan_clk`` reaches the partitions unbuffered (1.54 ns of
  slew), and the 4,029 PHY pass-through ports have no buffer at the top.
- routing: 4,542 EolKeepOut markers on M5 where top wires end on partition
  pins next to the abstract's edge shapes, which belong to the pin's own net
  but are drawn as obstructions. The flat DRC of the merged GDS passes.
- sdc, exceptions, clocks, constrained: the flat timing audit had not ended
  after the default hour; ``patience = 3`` is now set.
- structure, grid, crossings: the configuration lacked the unread
  ``cfg_wdata[31:12]``, the supply feed points and an entry for the physical
  layer resets. All three were added while the run went on, and a run of
  those checks alone passes (``--only structure,crossings,grid``).
- gatesim: from a random start, the partitions' RTL assertions fire before
  the top's reset stages reach them.
- levels: the partition's own run says FAIL.
