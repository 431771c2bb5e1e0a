sim-3: scan shift and reset runs on the layouts of link-10 and top-22
=====================================================================

``make -k sim`` on the routed netlists of runs link-10 and top-22 (commit
5da78dd):

::

   scan shift: 32 of 32 chains shift by their listed length through their listed flip-flops, 0 fail
   scan shift: 144 of 144 chains shift by their listed length through their listed flip-flops, 0 fail
   reset check: 86 control outputs, 200 core samples after release, 0 with X or Z

The top's netlist now has a kept buffer at each of the 128 partition scan
outputs, and the repair stage's probe decisions removed and resized cells;
every chain still shifts its pattern through its listed flip-flops. As in
run sim-2 these are zero-delay simulations, with the fabric and
register-port data inputs driven at random in every shift cycle, and show
nothing about timing. The reset check ran on the routed netlist and on the
RTL (``sim-reset-rtl``), both passing.
