sim-2: scan shift and reset runs on the layouts of link-9 and top-14
====================================================================

``make -k sim`` on the routed netlists of runs link-9 and top-14 (commit
b6acf71):

::

   scan shift: 32 of 32 chains shift by their listed length through their listed flip-flops, 0 fail
   scan shift: 144 of 144 chains shift by their listed length through their listed flip-flops, 0 fail
   reset check: 86 control outputs, 200 core samples after release, 0 with X or Z

At the top the bench now drives the fabric and register-port data inputs
(``req_valid``, ``req_hdr``, ``req_data``, ``rsp_ready``, ``cfg_addr``,
``cfg_write``, ``cfg_wdata``) with random values in every shift cycle, and
every chain still shifts its pattern unchanged, since ``scan_en`` holds
every flip-flop on its scan input. It is a zero-delay simulation: it shows
that the inputs reach no captured value while the chains shift, not any
timing. (The shift constraints first dropped the hold check from these
inputs; the sign-off's constraint check counts a hold cut without a bound
as a fault, so they now hold the inputs at 0 by case analysis, as the
tester does.)
