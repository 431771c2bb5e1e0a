rate-2: request port and flit rates over twelve starts of the workload run
=========================================================================

The workload run was started twelve times (``+seed=1`` to ``+seed=12``, with
``+verilator+seed`` equal) with ``+window=20000``, so its streaming windows
are 20,000 core cycles and its random-address windows 10,000, as in record
rate-1. The binary was the sign-off bench of the partition's function run
``so-fn-pat6`` (commit 7791cf4's testbench and RTL). Conditions are the
workload run's own: far ends at +100, -100, +50 and 0 ppm answering reads
after 20 ns, lanes skewed 0 to 3 blocks, markers every 1,024 flit slots, one
request offered a cycle. All twelve runs ended BENCH PASS.

.. list-table::
   :header-rows: 1

   * - Start
     - Writes a cycle, streaming / random
     - Reads a cycle, streaming / random
     - Slowest link transmit, streaming / random
     - Slowest link receive, streaming / random
   * - 1
     - 0.774 / 0.731
     - 0.752 / 0.718
     - 3.7155 / 3.7609
     - 3.7158 / 3.8031
   * - 2
     - 0.779 / 0.714
     - 0.756 / 0.727
     - 3.7154 / 3.7836
     - 3.7158 / 3.7777
   * - 3
     - 0.779 / 0.740
     - 0.751 / 0.711
     - 3.7154 / 3.7482
     - 3.7165 / 3.7955
   * - 4
     - 0.779 / 0.739
     - 0.750 / 0.725
     - 3.7154 / 3.7580
     - 3.7168 / 3.8038
   * - 5
     - 0.779 / 0.736
     - 0.757 / 0.712
     - 3.7155 / 3.7559
     - 3.7158 / 3.8132
   * - 6
     - 0.777 / 0.738
     - 0.751 / 0.722
     - 3.7154 / 3.7573
     - 3.7161 / 3.8014
   * - 7
     - 0.770 / 0.733
     - 0.751 / 0.722
     - 3.7155 / 3.7658
     - 3.7158 / 3.7769
   * - 8
     - 0.779 / 0.725
     - 0.754 / 0.725
     - 3.7155 / 3.7637
     - 3.7158 / 3.7676
   * - 9
     - 0.771 / 0.720
     - 0.750 / 0.724
     - 3.7154 / 3.7701
     - 3.7175 / 3.7806
   * - 10
     - 0.780 / 0.731
     - 0.751 / 0.721
     - 3.7154 / 3.7680
     - 3.7161 / 3.7865
   * - 11
     - 0.777 / 0.730
     - 0.750 / 0.725
     - 3.7154 / 3.7829
     - 3.7165 / 3.7637
   * - 12
     - 0.778 / 0.726
     - 0.755 / 0.724
     - 3.7154 / 3.7937
     - 3.7158 / 3.7676

Over the twelve starts the port accepted 0.770 to 0.780 writes a cycle on
consecutive lines and 0.714 to 0.740 on uniformly random lines, and 0.750 to
0.757 and 0.711 to 0.727 reads. Rate-1's single figures (0.782 and 0.728)
came from one window of one run; the specification and the README now give
these ranges. No start met 3.72 core cycles a flit on random lines in either
direction (transmit 3.7482 to 3.7937, receive 3.7637 to 3.8132); every start
met it on consecutive lines (at most 3.7155 and 3.7175). The figures of
sign-off come from the default window of 2,000 cycles with the first start
(3.8114 and 3.7967 in rel-5).

Each run took 91 s or so of wall time at 61 us of simulated time.
