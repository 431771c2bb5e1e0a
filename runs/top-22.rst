top-22: sign-off timing in the repair stage, the strip's grid, and the scan exits
=================================================================================

Layouts top-20 to top-22 of the top, from the commits of this record. Top-20
stood on the partition views of run link-9, the others on those of run
link-10. Sign-off had found three misses on layout top-14 that the flow did
not see: setup at SS on 18 fabric data inputs (-8.0 ps), the partitions'
scan outputs at up to 514 ps of slew on the top's wires, and 5.6% of IR drop
at the counter memories against 2%.

Port paths
----------

The flow times both corners in one session, so the port budgets' mean clock
arrival (``at_mean_arrival``) is one reference register for both corners,
while sign-off picks one at each corner. Hold repair then padded the fabric
inputs about 30 ps further than sign-off needed at FF, and those cells cost
setup at SS. A closer look at the register clocks on layout top-20 showed
that the request port's input register is not clocked apart from the other
registers: the mean of its clock arrivals is 3.3 ps before the mean of all
top registers at SS and 1.5 ps after it at FF. What separates it from the
reference is the 5% derate on the whole clock path, which a budget counted
from a reference register cannot share with the capture clock::

   func SS, req_hdr[2] to u_request_port.input_hdr[2]
     reference g_response[0].u_buffer.u_half.q[221], late     727.2 ps
     capture clock, early                                    646.2 ps
     data: input buffer 47.0, enable mux 54.6, hold cells 195.7 ps

The hold window at FF is real (about 48 ps of hold cells), but hold cells
of the regular-Vt delay family cost 2.6 times their fast delay at SS, so
every picosecond of padding beyond the need shows at SS. The top-14 record
put the offset down to wire in the register's clock path; this run shows it
is the derate.

Four probe sessions now time the routed layout as sign-off does, one mode
and one corner each (``flow/eco_probe.tcl``), and the repair stage takes its
decisions from them: hold cells go from setup-short paths while the fast
slack through them keeps their own delay and 5 ps, delay cells go before
hold misses, and drivers of nets within 20 ps of the slew limit get about
three times the drive or, on a long two-pin wire, a repeater halfway. The
probes read up to 20 paths an endpoint; with the worst path alone, the next
path into ``u_error_queue.read_pointer`` missed by 12.8 ps after the repair
(top-22). ``make probe-final-celle_d2d`` repeats the probes on the repaired
layout.

Scan exits and grid
-------------------

The wire from ``u_link0/scan_out[19]`` jogged 68 um along the partition's
edge before its first repair buffer. Each of the 128 partition scan outputs
now drives a kept BUFx6f placed 1.5 um below its pin, and the repair stage
swaps such kept buffers to the super-low-Vt cell when the probe reads over
300 ps.

The layout tool's own drop analysis of the routed top-14 layout, with the
specified feed points and the kit's layer resistances, read 6.2% where
sign-off read 5.6%. The drop sat in the M5 straps (0.12 um wide, 3.9 ohm
per um) and their vias at the counter memories, where a memory's supply
reaches M5 through single V4 cuts on two straps. Single changes read:

.. list-table::
   :header-rows: 1

   * - Grid in the strip
     - VDD drop (own analysis)
   * - top-14: M5 0.12 um / 4.32 um, M6 0.288 um, M7 0.544 um / 8.64 um
     - 6.23%
   * - M5 every 2.16 um
     - 5.30%
   * - M7 1.088 um wide
     - 4.80%
   * - M6 0.576 um wide
     - 4.69%
   * - M5 straps every 1.08 um over the memories
     - 4.97%
   * - M5 0.216 um / 2.16 um, M6 0.576 um, M7 2.176 um, memory M5 straps
     - 1.91%
   * - the same with memory M5 straps 0.216 um wide (committed)
     - 1.78%
   * - M6 straps over the memories as well
     - 7.13% (they cut the memories off from M7)

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Changes
     - Cells
     - Final probe, func SS setup
     - Final probe, func FF hold
     - Worst probe slew
   * - top-20
     - grid, scan exits, first probe repair (link-9 views)
     - 54,610
     - -10.6 ps
     - met
     - not read
   * - top-21
     - hold margin 5 ps, link-10 views
     - 55,933
     - +4.5 ps
     - -0.3 ps
     - 356 ps
   * - top-22
     - repeaters, partition test_mode fix, 20 paths an endpoint
     - 52,860
     - +5.0 ps
     - +0.6 ps
     - 313 ps

The router ends top-22 with no violation. Global route left 972 gcell edges
over their adjusted capacity, all with free tracks. The flow's own
two-corner figure after repair is setup +16.8 ps and hold -10.7 ps, which
the probes, timed as sign-off does, do not show.

A sign-off run of slack, electrical and IR alone on top-22
(``--only slack,electrical,ir``) read::

   slack       setup +0.2 ps (rsp_ready into u_response_merge.rsp_valid, func SS),
               hold +5.1 ps (func FF); every slack item passes
   ir          1.73% on VDD and VSS against 2% (feed points from the routed DEF),
               with the partitions at 0 W: a run of checks alone takes no
               power for them
   electrical  every slew and capacitance item passes; the port rule counts
               3,919 ports that meet a cell other than a buffer

Sign-off's setup figure is 4.8 ps below the final probe's on that path (its
own extraction), so the stage's 5 ps setup target is close to all the margin
it keeps. Of the port rule's ports, 163 are fabric inputs at which hold
repair put a delay cell ahead of the input buffer, or swapped the input
buffer for one; the rest are the PHY pass-through ports.

Not done here: the PHY pass-through ports still have no top buffer (the
electrical check's port rule), and the own checks were not run on these
layouts.
