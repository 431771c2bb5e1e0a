eq-1: routed netlists against the RTL
=====================================

The equivalence targets of the routed levels and their self-test, listed in
``tools/README.rst`` with the settings of the job, compare the last netlist
of each level with the RTL in mode ``func``. ``scan_en`` and ``test_mode``
are held at 0, ``scan_in`` and ``scan_clk`` are free, and ``scan_out`` is
left out on both sides because the RTL ties it to 0 while the chains drive it
only in shift. The top is compared with the partition as a box.

Own layout at the merge of the request port reset fix
-----------------------------------------------------

Both levels were taken from synthesis to the repaired layout in this
checkout's build folder, with 6 threads, in 687 s (partition routed with
88,638 placed cells, top with 60,300). The proofs then read these netlists:

.. list-table::
   :header-rows: 1

   * - Level
     - ``final.v`` SHA-256
     - Result
     - Compare points
     - Wall time
     - Peak memory
   * - partition
     - ``0a6a7480c0ba``
     - proved
     - 2,093 (966 outputs, 530 memory pins, 597 register inputs)
     - 24 s
     - 2.2 GB
   * - top
     - ``1689d673f7eb``
     - proved
     - 8,970 (2,765 outputs, 5,380 box pins, 825 register inputs)
     - 7 s
     - 1.1 GB
   * - partition, damaged copy (self-test)
     - as above, with one gate's inputs swapped
     - not equivalent, as required
     - first difference at ``u_tx_path.u_egress_queue.u_line_low.u_macro.addr_in[0]``
     - 126 s
     -

The copies dropped 64,804 unconnected fill, decap and tap cells in the
partition and 222,091 at the top. The repair stage took out no hold buffers
in the partition and reported 285 to remove at the top, some of which it
kept.

Main checkout's layouts
-----------------------

The same targets were first run on the main checkout's build, whose layouts
were being redone during the run. They show both a pass and the proof's
failure on a netlist whose RTL had since changed:

.. list-table::
   :header-rows: 1

   * - Netlist (SHA-256)
     - RTL
     - Result
     - Wall time
   * - partition ``769df2f85adb``
     - before the lane buffer and staging credit changes
     - proved
     - 28 s
   * - top ``cecc263181dc``
     - the same
     - proved
     - 9 s
   * - top ``b0c3da0029e8``, rerouted with the scan clock change
     - the same
     - not equivalent at ``u_link0.scan_clk``
     - 49 s
   * - top ``b0c3da0029e8``
     - after the merge of the request port reset fix
     - not equivalent at ``req_ready``, whose fix came after the top's synthesis
     - 53 s
   * - partition ``769df2f85adb``
     - after the merge
     - not equivalent at the line store's ``wd_in[255]``, 1,568 registers
       without partner
     - about 220 s

Probes
------

Without the synthesis stages as a guide, the good partition gave no answer
after 817 s. With two inputs swapped on a gate in a register's next-state
cone (the first ``OAI21xp33`` of the partition) the proof gave no answer
after 880 s. The target fails there too, as not proved, but names no
difference. The self-test therefore damages a gate whose output reaches only
a memory's pins.

Unchecked
---------

* Shift mode (``scan_en`` or ``test_mode`` at 1), the chains and every
  ``scan_out`` bit, including the 128 bits at the top that pass through the
  partitions. The scan shift simulation runs the chains, but no proof does.
* Glitches on clocks and resets and the clock domain crossings, since the job
  runs with the pulse guard off, as the synthesis proof does.
* The memories and, at the top, the partitions are compared at their pins
  only.
* A fault in a register's next-state cone ends as no answer, not as a
  counterexample, and takes about 15 minutes to do so.
* The proof depends on the synthesis stages as a guide. A repair that
  rebuilds cones beyond what they describe can leave it undecided, which
  fails the target.
