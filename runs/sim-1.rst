sim-1: scan shift and reset runs on the layout netlists
=======================================================

The scan shift check and the reset check of ``scripts/sim.mk`` ran with
``SIM_LAYOUT`` set to the build folder of the main checkout, on these
inputs (the date is the file's, the checksum the start of its SHA-256):

.. list-table::
   :header-rows: 1

   * - File
     - Written
     - SHA-256
   * - ``celle_d2d/final.v``
     - 17:52:13
     - ``d447056e831d``
   * - ``celle_d2d/scan_chains.txt``
     - 17:49:24
     - ``cda33f5f1274``
   * - ``d2d_link/final.v``
     - 17:37:28
     - ``769df2f85adb``
   * - ``d2d_link/scan_chains.txt``
     - 16:26:59
     - ``ca1f8b547bf5``

Both routed netlists were written after their chain lists, so both checks
took them. The simulator ran on 4 threads, and the wall times below include
compilation.

A rerun at 18:07, after the top had been placed again (``place.v`` at
18:06:02, ``e0fcbaeb7190``, chain list at 18:05:35, ``ea9853f699f1``), took the
placed top because its routed netlist was now older than the chain list. It
gave the same verdicts: 140 of 140 top chains in 8.3 s, 86 of 86 control
outputs known in 4.5 s, and both self-tests passed with the simulator's build
held to 4 threads.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``sim-scan-d2d_link``
     - 32 of 32 chains pass: 15 ``core_clk`` chains of 884 and 895 flops,
       the ``tx_clk`` chain of 577, 16 lane chains of 703 and 704
     - 4.1 s
   * - ``sim-scan-celle_d2d``
     - 140 of 140 chains pass: 128 through the four partitions, 12 own
       chains of 983 and 992 flops
     - 9.0 s
   * - ``sim-reset``
     - 86 of 86 control outputs known in all 200 core cycles after the last
       release; the data outputs ``rsp_data`` and ``rsp_hdr`` were unknown
       in every sample and are not judged
     - 5.6 s
   * - ``sim-reset-rtl``
     - fails: 40 assertion failures, then 86 of 86 control outputs known
     - 1.4 s
   * - ``sim-scan-selftest``
     - rejects all five bad inputs
     - 12.4 s
   * - ``sim-reset-selftest``
     - rejects all three bad inputs
     - 9.9 s

Every control output was unknown for the first one to four samples of the
reset, so the reset run does see X where the netlist holds it::

   ok   u_link0.sts_init: 3 samples unknown during reset, ends at 1
   ok   req_ready: 4 samples unknown during reset, ends at 1

Self-tests
----------

.. list-table::
   :header-rows: 1

   * - Bad input
     - What the check printed
   * - partition netlist, chain 5 at place 100 on ``scan_en``
     - ``chain scan_out[5]: length 895, inverting 1: FAIL does not shift (1058 of 1854 samples known)``
   * - partition netlist, chain 9 bypassing place 99
     - ``chain scan_out[9]: length 895, inverting 1: FAIL measured 894 inverting 0``
   * - chain list with places 10 to 41 of chain 3 reversed
     - ``FAIL shifts by its length, but 18 of its listed flip-flops hold the wrong bit, first at place 11``
   * - no netlist
     - ``scan shift of d2d_link: FAIL, build/sim/scan_bad/none.v is missing``
   * - time-out of 1 s
     - ``simulation exited 124 after 1 s`` and ``FAIL, the simulation did not finish``
   * - top netlist, ``cfg_ack`` register fed from its own QN
     - ``X    cfg_ack: first at 22.080 ns, in 200 samples after release``
   * - no netlist, time-out of 1 s
     - ``FAIL, ... is missing`` and ``FAIL, the simulation timed out``

In the worktree's own build, which holds no layout, ``sim-scan-d2d_link``
stopped with ``build/d2d_link/place.v is missing``.

An earlier run on the same machine read a routed top netlist written at
10:54 against a chain list rewritten at 11:06 by a later placement. All 140
chains shifted by their listed lengths, but in each of the 12 own chains
about 500 of the 992 listed flops held the wrong bit, so the check failed
those chains. The length alone does not show a chain list that belongs to
another placement, which is why a routed netlist is taken only when it is
newer than the list.

RTL reset run
-------------

The RTL run exits 1. Five assertions in each partition fail at the first two
``core_clk`` edges (0.345 and 1.035 ns)::

   rx_decode.sv:622 completions_bounded   rx_decode.sv:623 staging_bounded
   egress_queue.sv:316 down_within_count  tx_scheduler.sv:586 outstanding_bound
   rsp_mux.sv:97 credits_bounded

The partition's ``core_reset`` register, fed from the top's reset stages,
is still X at those edges (it reads 1 from 1.74 ns on). ``disable iff
(reset)`` with an X reset leaves the assertion enabled, and a property over
X counters is false. The two-state testbench never starts from X and cannot
show this. The assertions need a disable condition that holds while the
reset is unknown. Until then ``sim-reset-rtl`` stays in CI as a failing
step.

Not checked
-----------

* Shift timing: cells switch in zero time. A race in a clock tree could only
  shorten a chain, which fails the check; an SDF run with 20 ps of
  clock-to-output on every scan flop gave the same scan outputs on the
  placed partition.
* Capture mode, and shift with the functional clocks running.
* Internal state after reset, and the payload bits of ``phy<n>_tx_data<k>``
  (only the sync headers count as controls).
* Resets other than all at once, and a reset of one link alone.
