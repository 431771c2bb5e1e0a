top-25: M7 straps within the width rule, and the top's repair targets
=====================================================================

The top's whole sign-off run of layout top-22 (``runs/signoff/top-22.txt``)
failed three checks:

- DRC, on 200 markers of M7.W.2, a maximum width of 0.64 um: the M7 straps
  had been widened to 2.176 um for the IR drop;
- IR: 3.80% on VDD at the partitions, counting each partition's 35.2 mW.
  The earlier runs of checks alone had read the partitions at 0 W;
- gate-level simulation, ``reset_all`` from a random start (seed 2): the
  partition's assertion ``credits_bounded`` fired 2 ns in, before the first
  reset. The same run at RTL failed with seeds 13 and 33 of 40.

For the assertion, the partition's assertions now arm after four reset edges
in a row (commit 9cb9101). A reset synchroniser that starts from a random
state can assert its reset for two edges before the first real reset while
the top is still random, and that pulse had armed them. With the count,
``reset_all`` passes at RTL with seeds 1 to 60, and the synthesized partition
netlist is unchanged (same checksum), so layout link-10 stands.

For the rule, the M7 straps are back to 0.544 um and four times as many
(every 2.16 um), and each feed point is the nearest strap to a landing point
of the specified 40 um grid (115 points a supply).

Layout phy-6 (top-24) was built with both. A sign-off run without the
constraint audit and mutants (record ``runs/signoff/top-24.txt``) read:

::

   slack       hold -5.6 ps at FF, u_link0/rsp_data[146] into g_link_stage[0] (16 endpoints)
   electrical  one slew at 322.1 ps (rebuffer130758/A)
   ir          2.36% on VDD at a counter memory, with the partitions at 0 W
   gatesim     24 of 24 (the assertion fix)
   drc         passes (the M7 width rule holds); LVS and routing pass

The probes had read that hold path at +7.4 ps and every slew under 300 ps.
The top's repair targets now keep 12 ps of hold and 40 ps of slew in hand
(the partition keeps 3 ps and 300 ps). Layout phy-7 (top-25), the same
route with that repair stage, took 141 delay cells:

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells
     - Probe setup / hold
     - Sign-off slack
     - Sign-off electrical
   * - top-24 (phy-6)
     - 56,324
     - +4.8 / +3.5 ps
     - hold -5.6 ps (16 endpoints)
     - one slew at 322.1 ps
   * - top-25 (phy-7)
     - 56,471
     - +5.5 / +3.5 ps
     - setup +5.7 ps, hold -2.6 ps on req_data[340] (one endpoint)
     - passes

Open on top-25: that one fabric input's hold; the IR drop, whose strip figure
rose from 1.74% to 2.36% with the narrower M7 straps and which the whole run
reads higher still with the partitions' power; DRC, LVS, routing and the
constraint audit were not run on top-25.
