strip-1: the top's strip height and placement density, and layout top-48
========================================================================

Layout top-47 (commit ae49bf9, 70 um strip, density 0.60) met setup after
the clock tree (+6.5 ps) and then lost it on global routes: the first global
route overflowed 2,975 gcell edges, all in the strip between x = 300 and
550 um, setup fell to -578.8 ps, and setup repair resized 19,329 cells. The
egress paths it sped up then missed hold at the partitions' pins (745 ends,
-54.4 ps), and hold repair added 3,436 buffers along the partitions' south
edges. The first repair round's detailed route ended with 83 shorts, and
CI's run of commit 43e2ad5 stopped at the same place.

The routed top-46 (same netlist but the response buffer's registers) has
2,138 horizontal wires across its busiest cut (``scripts/strip_cut.py``, x =
520 um: 823 on M2, 766 on M4, 549 on M6), where the 70 um strip was sized for
1,322 on M4 and M6.

Trials
------

From the netlist of top-47 and the views of link-17, with the committed
scripts and only the strip height and density changed, floorplan, placement,
clock tree and global route with its repair (the part of
``flow/route.tcl`` before detailed routing), four threads each:

.. list-table::
   :header-rows: 1

   * - Strip
     - Density
     - Overflowed gcell edges, first global route
     - Setup at the first global route
     - core_clk setup / hold after repair
   * - 70 um
     - 0.60 (top-47)
     - 2,975
     - -578.8 ps
     - -238.4 / +6.7 ps
   * - 70 um
     - 0.45
     - 809
     - -377.9 ps
     - -93.4 / +9.7 ps
   * - 70 um
     - 0.35
     - 184
     - -332.6 ps
     - -155.9 / +9.9 ps
   * - 85 um
     - 0.60
     - 4,642
     - -357.3 ps
     - -85.7 / -0.8 ps
   * - 85 um
     - 0.45
     - 196
     - -327.4 ps
     - -31.8 / +3.4 ps
   * - 85 um, clock nets on M6 and M7 only
     - 0.45
     - 142
     - -328.0 ps
     - -81.8 / +7.2 ps
   * - 100 um
     - 0.45
     - 25
     - -317.5 ps
     - +10.3 / +4.6 ps

The 70 um trials still missed by about 90 ps or more: the worst paths were
the register port's read data from link 3 and the egress and control buses
to the far links, 400 to 600 um long, with 25 to 35 fF between repeaters.
Commit f2c25da set the strip to 100 um and the top's density to 0.45.

Layout top-48
-------------

``make -o build/d2d_link/eco.odb place-celle_d2d`` and ``make -o
build/d2d_link/eco.odb eco-celle_d2d gds-celle_d2d probe-final-celle_d2d``
with eight threads at commit f2c25da, against the views of link-17, in 20
minutes. The die is 906.6 x 214.1 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup / hold
   * - placement
     - +11.2 / +23.0 ps
   * - clock tree
     - +19.4 / +10.1 ps
   * - global route after repair
     - +10.3 / +4.6 ps
   * - detailed route (0 violations)
     - +10.7 / +9.8 ps
   * - repair rounds 1 and 2
     - +14.7 / +2.9 ps, then +13.9 / +6.5 ps

Global route after repair still reported 5,403 gcell edges over their
adjusted capacity (all with free tracks), on the strip's north rows under
the partitions, where hold repair put 2,459 buffers; the detailed route had
no violation. The busiest cut now carries 2,299 wires (x = 480 um: 770 on
M2, 965 on M4, 564 on M6).

The checks below ran on this first repair of top-48; commit c3fe763 then
changed the repair rounds, and ``make -o build/d2d_link/eco.odb eco-celle_d2d
gds-celle_d2d probe-final-celle_d2d`` repaired the routed database again:
13 flip-flops took a buffer beside them for their far loads (11 in the first
round, 2 in the second), and the rounds ended at +14.7 ps setup and +6.5 ps
hold with 0 router violations and 61,919 cells. The figures of layout
top-48 elsewhere are those of this second repair, whose sign-off is in
record rel-7.

Checks on the first repair: ``signoff run signoff/celle_d2d.toml --only
slack,electrical`` passes slack (39 of 39, setup +21.0 ps, hold +4.0 ps) and
fails electrical on six pins over the 0.32 ns slew limit at SS, the worst
0.3463 ns at ``load_slew75958/A``. All six lie on the output nets of four
``SDFHx1`` flip-flops of ``g_link_stage[2].u_stage.u_beat`` that drive a
buffer 30 to 40 um away, which the repair rounds left, since they only resize
inverters and buffers. CI's checks of the top on this layout
(``check-floorplan-celle_d2d``, ``scripts/check_route.sh celle_d2d``,
``equiv-final-celle_d2d``, ``own-checks-selftest``, ``sim-scan-celle_d2d``,
``sim-reset``, ``sim-reset-selftest``) pass.
