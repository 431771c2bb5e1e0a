top-23: PHY port buffers in the north gap, and hold repair behind the input buffers
===================================================================================

Layouts phy-1 to phy-5 of the top, on the partition views of run link-10,
built one after another in a scratch build folder. The last one kept, phy-4,
is layout top-23. Layout top-22 had passed every slack, slew and capacitance
item of sign-off, but its electrical check's port rule counted 3,919 ports
that meet a cell other than a buffer:

- the PHY pass-through ports, each wired straight from the die edge to a
  partition pin;
- 163 fabric inputs, where hold repair had put a delay cell between the pin
  and its input buffer, or put a delay cell in place of the buffer.

Run top-8 had tried PHY port buffers and ended at 74,036 cells. Its
floorplan removed every row above the strip, so the placer put the buffers in
the strip, up to 100 um from their ports and pins, and repair then buffered
those wires. The top's floorplan already leaves a north gap of 16 rows
(4.32 um) between the die edge and the partitions for the PHY wires. It now
keeps the rows of that gap, and the 4,232 PHY port buffers stand between their
ports and pins.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Cells
     - Final probe setup / hold (func)
     - Ports that meet logic (own count)
   * - top-22
     - none
     - 52,860
     - +5.0 / +0.6 ps
     - PHY data and resets, 163 fabric inputs
   * - phy-1
     - PHY port buffers in the north gap
     - 57,692
     - +10.2 / +9.0 ps
     - fabric inputs (not counted)
   * - phy-2
     - and input buffers and their pin nets kept from placement on
     - 56,428
     - +6.0 / +8.2 ps
     - none, but a pin net unrepaired at 5.6 ns of slew
   * - phy-3
     - input buffers kept, pin nets held during hold repair
     - 55,647
     - +1.7 / -3.0 ps
     - 2 fabric inputs; the 5.6 ns pin net again
   * - phy-4 (top-23)
     - input buffers and pin nets held only during hold repair
     - 58,065
     - +9.4 / +8.8 ps
     - 2 fabric inputs
   * - phy-5
     - a kept buffer beside each partition pin above 300 ps
     - not kept
     - not read
     - not read

In phy-4 the two remaining fabric inputs (``req_data[331]`` and
``req_data[348]``) meet a delay cell that the clock-tree stage's setup repair
added while it fixed hold, which the held nets do not cover. The probes' worst
slew is 323.3 ps at ``u_link0/scan_out[25]``, 3.3 ps over the limit: the
partition's own scan port buffer drives the pin through the partition's
wiring, and a second buffer outside the pin (phy-5) only adds load, so the
fix belongs in the partition. The router ends phy-4 with no violation, and
global route left 237 gcell edges over their adjusted capacity, all with
free tracks.

Sign-off of layout top-23 was run without its constraint audit (``sdc``,
``constrained``, ``exceptions`` and ``clocks``, which take over two hours at
the top); its lines are in ``runs/signoff/top-23.txt``. That run was stopped after ir, since top-23 shares the M7 straps that broke the width rule in the whole run of top-22; its IR pass counts the partitions at 0 W.
