link-10: the partition with sign-off timing in its repair stage
===============================================================

The partition's whole sign-off run of layout link-9 (excerpt in
``runs/signoff/link-9.txt``) passed 25 checks and left two open: mutants
(25 of 30) and electrical. The electrical check found 22 pins over the
320 ps slew limit at SS, all on one net and its repeaters::

   rebuffer2130/A                 0.4244 ns
   u_tx_clock_mux.u_mux/B2        0.4241 ns
   g_lane_clock[4..7].u_lane_clock_mux.u_mux/B2, u_select/A

The net is the test_mode input after an INVx1 repeater that repair had
sized down. The flow never saw it: the net is under case analysis in both
modes, and the flow's timing does not judge the slew of a constant net.

Layout link-10 was built from the floorplan with the commits of this record:

- the clock muxes' AO22x2 gate takes the super-low-Vt cell (the
  regular-Vt one took 41.6 ps of the 277 ps from the partition's core_clk
  pin to a register at SS);
- the repair stage reads the probes of ``flow/eco_probe.tcl`` (one mode and
  one corner a session, as sign-off times them), whose slow sessions lift
  the case analysis before they read slews. The repeater on test_mode
  (``rebuffer2129``, INVx1 at 429.7 ps) took INVx3, another INVx1 at
  304.4 ps took INVx3, and the scan port buffers 19, 23 and 25 (320 to
  334 ps on their port wires) took the super-low-Vt BUFx6f.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold
     - Cells
   * - placement
     - +29.9 ps
     - +25.5 ps
     - 81,242
   * - clock tree
     - +15.4 ps
     - +10.0 ps
     - 87,023
   * - routed
     - +8.4 ps
     - +5.1 ps
     - 89,391
   * - repair stage, extracted
     - +21.7 ps
     - +5.8 ps
     - 89,391
   * - final probes (func)
     - +25.3 ps
     - +3.3 ps
     - 89,391

The final probes read no path short of the setup or hold target in either
mode and a worst slew of 311.9 ps. A sign-off run of slack and electrical
alone on the layout before the test_mode fix (``--only slack,electrical``)
passed slack and still showed the test_mode net at 380.9 ps, which led to
the probe change. The router ends with no violation. The whole sign-off
run of this layout is recorded under its name in ``runs/signoff/``.
