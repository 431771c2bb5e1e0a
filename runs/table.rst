Run table
=========

Every run that reached a stage worth recording, in order. Slack is core_clk
setup and hold at the slow corner (hold at the fast corner from the clock
tree on), in ps. Overflow is global-route overflow after repair, DRC the
router's count at the end, area the core area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - link-1
     - partition
     - placement
     - +42.1
     - 0
     - -51.0
     - not run
     - not run
     - 19,966
     - `link-1: core sized before the scan swap <link-1.rst>`_
   * - link-2
     - partition
     - placement
     - +37.2
     - 0
     - -51.7
     - not run
     - not run
     - 22,639
     - same record
   * - top-1
     - top
     - placement
     - -350.0
     - -176,518
     - +21.7
     - not run
     - not run
     - 142,407
     - `top-1: placed timing of the top <top-1.rst>`_
   * - top-2
     - top
     - placement
     - +43.3
     - 0
     - -5.1
     - not run
     - not run
     - 142,407
     - same record
   * - link-3
     - partition
     - GDS, sign-off
     - +15.8
     - 0
     - +7.9
     - 0
     - 0
     - 22,639
     - `link-3: first route and sign-off of the partition <link-3.rst>`_
   * - link-4
     - partition
     - GDS
     - -2.3
     - -4.6
     - +5.0
     - 0
     - 0
     - 22,639
     - same record
   * - top-3
     - top
     - placement
     - -501.6
     - -87,750
     - +16.7
     - not run
     - not run
     - 142,407
     - `top-3: port buffers on pass-through pins <top-3.rst>`_
   * - top-4
     - top
     - global route (failed in detailed route)
     - -400.5
     - -177,499
     - -254.4
     - 156,937
     - not run
     - 142,407
     - `top-4: partition pins without access <top-4.rst>`_
   * - link-6
     - partition
     - GDS, sign-off
     - +35.3
     - 0
     - +7.2
     - 0
     - 0
     - 22,639
     - `link-6: clock slew, hold cells and the partition's insertion <link-6.rst>`_
   * - top-5
     - top
     - GDS
     - -136.5
     - not kept
     - -9.0
     - 5,976 before repair
     - 0
     - 163,215
     - `top-5: the top routes without violations <top-5.rst>`_
   * - link-7
     - partition
     - GDS, sign-off
     - +16.6
     - 0
     - +4.4
     - 782 before repair
     - 0
     - 22,639
     - `link-7: the rate changes routed and signed off <link-7.rst>`_
   * - top-6
     - top
     - GDS, sign-off
     - -108.8
     - -2,198.5
     - +3.4
     - 351 tracks over the adjusted capacity, none over the real one
     - 0
     - 163,215
     - `top-6: the top's clock root, and the request port's input paths <top-6.rst>`_
   * - top-7
     - top
     - GDS, sign-off
     - -117.9
     - -18,622.5
     - +8.8
     - not recorded
     - 0
     - 163,215
     - `top-7: the top laid out for its first whole sign-off <top-7.rst>`_
   * - top-8
     - top
     - GDS
     - -32.0
     - -10,744.3
     - +5.2
     - not recorded
     - 0
     - 163,215
     - `top-8: the request port's input register, and PHY port buffers at the top <top-8.rst>`_
   * - link-8
     - partition
     - GDS, sign-off
     - +29.7
     - 0
     - +5.6
     - not recorded
     - 0
     - 23,101
     - `link-8: the init-exchange rules and a passing bench <link-8.rst>`_
   * - top-9
     - top
     - GDS
     - +5.0
     - 0
     - +7.9
     - not recorded
     - 0
     - 163,215
     - `top-9: timing met at the top, over the cell limit by hold cells <top-9.rst>`_
   * - top-10
     - top
     - GDS
     - -17.8
     - -27.5
     - +5.1
     - not recorded
     - 0
     - 163,215
     - `top-9: timing met at the top, over the cell limit by hold cells <top-9.rst>`_ (the skew bound tried there)
   * - top-11
     - top
     - GDS, partial sign-off
     - +10.2
     - 0
     - +3.5
     - not recorded
     - 0
     - 163,215
     - `top-11: chains along the clock gates, the top under its cell limit <top-11.rst>`_
   * - pins-1
     - top
     - repair stage, routing check
     - +11.1
     - 0
     - +8.5
     - 40 tracks over the adjusted capacity, none over the real one
     - 0
     - 163,215
     - `pins-1: partition pins carry their own edge wiring <pins-1.rst>`_
   * - link-9
     - partition
     - GDS
     - +9.2
     - 0
     - +1.8
     - not recorded
     - 0
     - 23,101
     - `top-14: the top on the partition of run link-9 <top-14.rst>`_ (partition built for it)
   * - top-12
     - top
     - GDS
     - -29.3
     - -224.0
     - +7.6
     - not recorded
     - 0
     - 163,215
     - `top-14: the top on the partition of run link-9 <top-14.rst>`_
   * - top-13
     - top
     - GDS
     - -2.9
     - -2.9
     - +8.0
     - not recorded
     - 0
     - 163,215
     - `top-14: the top on the partition of run link-9 <top-14.rst>`_
   * - top-14
     - top
     - GDS, sign-off
     - -4.5
     - -19.1
     - +8.4
     - not recorded
     - 0
     - 163,215
     - `top-14: the top on the partition of run link-9 <top-14.rst>`_
   * - link-10
     - partition
     - GDS, sign-off
     - +21.7
     - 0
     - +5.8
     - not recorded
     - 0
     - 23,101
     - `link-10: the partition with sign-off timing in its repair stage <link-10.rst>`_
   * - top-20
     - top
     - GDS
     - -5.7
     - not recorded
     - +4.9
     - not recorded
     - 0
     - 62,834
     - `top-22: sign-off timing in the repair stage, the strip's grid, and the scan exits <top-22.rst>`_
   * - top-21
     - top
     - GDS
     - +10.5
     - not recorded
     - -7.1
     - not recorded
     - 0
     - 62,834
     - `top-22: sign-off timing in the repair stage, the strip's grid, and the scan exits <top-22.rst>`_
   * - top-22
     - top
     - GDS, sign-off
     - +16.8
     - not recorded
     - -10.7
     - 972 edges, all with free tracks
     - 0
     - 62,834
     - `top-22: sign-off timing in the repair stage, the strip's grid, and the scan exits <top-22.rst>`_
   * - top-23
     - top
     - repair stage, checks
     - +15.4
     - not recorded
     - -2.4
     - 237 edges, all with free tracks
     - 0
     - 62,834
     - `top-23: PHY port buffers in the north gap, and hold repair behind the input buffers <top-23.rst>`_
   * - top-24
     - top
     - GDS, checks
     - +8.6
     - not recorded
     - +0.4
     - 356 edges, all with free tracks
     - 0
     - 62,834
     - `top-25: M7 straps within the width rule, and the top's repair targets <top-25.rst>`_
   * - top-25
     - top
     - repair stage, checks
     - +8.6
     - not recorded
     - +0.4
     - 356 edges, all with free tracks
     - 0
     - 62,834
     - `top-25: M7 straps within the width rule, and the top's repair targets <top-25.rst>`_
   * - link-11
     - partition
     - repair stage, whole sign-off
     - +25.3
     - 0
     - +3.3
     - not recorded
     - 0
     - 89,391
     - `top-26: extraction as sign-off extracts, the drop at its cause, the trunk <top-26.rst>`_
   * - top-26
     - top
     - repair stage, checks
     - +16.2
     - 0
     - +5.5
     - not recorded
     - 0
     - 57,603
     - `top-26: extraction as sign-off extracts, the drop at its cause, the trunk <top-26.rst>`_
   * - link-12
     - partition
     - repair stage (reverted)
     - +25.4
     - 0
     - +4.4
     - not recorded
     - 0
     - 88,816
     - `top-27 to top-31: the insertion limit, and the scan ports in mode shift <top-31.rst>`_
   * - top-27
     - top
     - route (reverted)
     - -94.0
     - not recorded
     - -1.8
     - not recorded
     - 0
     - not recorded
     - `top-27 to top-31: the insertion limit, and the scan ports in mode shift <top-31.rst>`_
   * - top-28
     - top
     - repair stage (reverted)
     - +3.5
     - 0
     - -39.5
     - not recorded
     - 0
     - not recorded
     - `top-27 to top-31: the insertion limit, and the scan ports in mode shift <top-31.rst>`_
   * - top-31
     - top
     - repair stage, checks
     - +16.2
     - 0
     - +5.4
     - 266 edges, all with free tracks
     - 0
     - 57,925
     - `top-27 to top-31: the insertion limit, and the scan ports in mode shift <top-31.rst>`_
   * - top-34
     - top
     - repair stage, whole sign-off
     - +16.2
     - 0
     - +5.4
     - 266 edges, all with free tracks
     - 0
     - 58,100
     - `top-27 to top-31: the insertion limit, and the scan ports in mode shift <top-31.rst>`_
   * - link-13
     - partition
     - repair stage
     - +17.8
     - 0
     - +3.5
     - not read
     - 0
     - not read
     - `top-35 to top-40: core clock insertion, two repair rounds and the shift clock <top-35.rst>`_
   * - top-35
     - top
     - repair stage
     - +2.8
     - 0
     - -4.5
     - not read
     - 0
     - not read
     - `top-35 to top-40: core clock insertion, two repair rounds and the shift clock <top-35.rst>`_
   * - top-36
     - top
     - second repair round
     - +2.8
     - 0
     - +3.1
     - not read
     - 0
     - not read
     - `top-35 to top-40: core clock insertion, two repair rounds and the shift clock <top-35.rst>`_
   * - top-38
     - top
     - repair stage, stopped
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - `top-35 to top-40: core clock insertion, two repair rounds and the shift clock <top-35.rst>`_
   * - link-14
     - partition
     - repair stage
     - +20.5
     - 0
     - +5.1
     - not read
     - 0
     - 91,273
     - `top-35 to top-40: core clock insertion, two repair rounds and the shift clock <top-35.rst>`_
   * - top-37
     - top
     - second repair round
     - +9.9
     - 0
     - +7.7
     - not read
     - 0
     - not read
     - `top-35 to top-40: core clock insertion, two repair rounds and the shift clock <top-35.rst>`_
   * - top-39
     - top
     - second repair round
     - +23.4
     - 0
     - +8.6
     - not read
     - 0
     - not read
     - `top-35 to top-40: core clock insertion, two repair rounds and the shift clock <top-35.rst>`_
   * - top-40
     - top
     - second repair round, own checks
     - +23.4
     - 0
     - +8.6
     - not read
     - 0
     - 55,386
     - `top-35 to top-40: core clock insertion, two repair rounds and the shift clock <top-35.rst>`_
   * - rel-1 (link-14, top-40)
     - both
     - make signoff from a clean clone, whole sign-off runs
     - +21.8 / top slack passes
     - 0
     - +3.5 / top slack passes
     - not read
     - 0
     - 91,273 / 55,386
     - `rel-1: make signoff from a clean clone of commit b2a9589 <rel-1.rst>`_
   * - top-41
     - top
     - second repair round, electrical alone, flat timing
     - +23.4
     - 0
     - +8.6
     - not read
     - 0
     - not read
     - `rel-1: make signoff from a clean clone of commit b2a9589 <rel-1.rst>`_
   * - rel-2 (link-14, top-41)
     - both
     - make signoff from a clean clone, whole sign-off runs, own checks
     - +21.8 / +22.2
     - 0
     - +3.5 / +7.9
     - not read
     - 0
     - 91,273 / 55,386
     - `rel-2: make signoff from a clean clone of commit f7a28bf <rel-2.rst>`_
   * - rel-2b (top-41)
     - top
     - whole sign-off run, SIGNOFF PASS
     - +22.2
     - 0
     - +7.9
     - not read
     - 0
     - 55,386
     - `rel-2: make signoff from a clean clone of commit f7a28bf <rel-2.rst>`_
   * - rel-3 (link-14, top-41)
     - both
     - make signoff in one piece from a clean clone, SIGNOFF PASS at both levels, own checks, hand-off views
     - +21.8 / +22.2
     - 0
     - +3.5 / +7.9
     - not read
     - 0
     - 91,273 / 55,387
     - `rel-3: make signoff in one piece from a clean clone of commit 58b0ed9 <rel-3.rst>`_
   * - drc-1 (link-14, top-41)
     - both
     - sign-off DRC on further window draws, seeds 2 to 9 and 2 to 3
     - not read
     - not read
     - not read
     - not read
     - 0
     - 
     - `drc-1: DRC on further window draws of the release layouts <drc-1.rst>`_
   * - rel-4 (link-15, top-42)
     - both
     - make signoff from a clean clone; partition 24 checks pass and the timing audit stops at its time-out; top's whole run stopped unfinished
     - +31.5 / +17.0
     - 0
     - +3.3 / +5.7
     - not read
     - 0 / not run
     - 91,259 / 54,976
     - `rel-4: make signoff from a clean clone of commit 71c4d0e <rel-4.rst>`_
   * - link-16
     - partition
     - routed and repaired, scan output buffers beside their pins; views
     - +26.6
     - 0
     - +4.8
     - not read
     - 0
     - 90,145
     - `rel-5: layouts link-16 and top-44, and the whole sign-off of both levels <rel-5.rst>`_
   * - top-43
     - top
     - routed and repaired; sign-off slack and electrical alone pass but the pending row; own flat timing fails setup by 8.5 ps
     - -7.5
     - -375.4
     - +8.9
     - not read
     - 0
     - 54,804
     - `rel-5: layouts link-16 and top-44, and the whole sign-off of both levels <rel-5.rst>`_
   * - top-44
     - top
     - top-43 repaired again at a 20 ps setup target; sign-off slack and electrical alone; own checks
     - +7.5
     - 0
     - +8.9
     - not read
     - 0
     - 54,580
     - `rel-5: layouts link-16 and top-44, and the whole sign-off of both levels <rel-5.rst>`_
   * - rel-5 (link-16, top-44)
     - both
     - whole sign-off runs in the working tree: partition SIGNOFF PASS, top SIGNOFF OPEN on its two pending rate goals alone; own checks, simulations, hand-off views
     - +32.5 / +16.5
     - 0
     - +2.8 / +1.4
     - not read
     - 0 / 0
     - 90,145 / 54,580
     - `rel-5: layouts link-16 and top-44, and the whole sign-off of both levels <rel-5.rst>`_
   * - link-17
     - partition
     - routed and repaired, RTL of commit 4c2e546 (per-flit credits); views
     - +35.3
     - 0
     - +6.8
     - not read
     - 0
     - 88,533
     - `rel-6: layouts link-17 and top-47 of the per-flit credit rules <rel-6.rst>`_
   * - top-45
     - top
     - routed and repaired, RTL of commit 4c2e546; setup missed from ``rsp_ready`` into the second response line
     - -42.0
     - -547.7
     - -1.4
     - not read
     - not read
     - 66,961
     - `rel-6: layouts link-17 and top-47 of the per-flit credit rules <rel-6.rst>`_
   * - top-46
     - top
     - routed and repaired, RTL of commit 510a9ae; setup missed from ``rsp_ready`` into the response credit counter
     - -11.3
     - -30.1
     - +3.4
     - not read
     - not read
     - 63,645
     - `rel-6: layouts link-17 and top-47 of the per-flit credit rules <rel-6.rst>`_
   * - top-47
     - top
     - RTL of commit ae49bf9; 3,436 hold buffers at route, the first repair round's detailed route left 83 shorts and extraction stopped
     - -238.4 (global route)
     - not read
     - not read
     - not read
     - 83 shorts
     - 54,916 (placed)
     - `rel-6: layouts link-17 and top-47 of the per-flit credit rules <rel-6.rst>`_
   * - top-48
     - top
     - RTL of commit ae49bf9 on a 100 um strip at density 0.45 (commit f2c25da), repaired with the far-load rule of commit c3fe763; routed and repaired
     - +14.7
     - 0
     - +6.5
     - 25 edges at the first global route, 5,403 after its repair (all with free tracks)
     - 0
     - 61,919
     - `strip-1: the top's strip height and placement density, and layout top-48 <strip-1.rst>`_
