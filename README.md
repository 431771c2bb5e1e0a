# Celle-D2D

Celle-D2D is a four-link die-to-die bridge for a chiplet GPU's compute die, in
the ASAP7 kit at 1.45 GHz. Requests from the fabric are hashed on their line
address onto one of four links, so every request to one address keeps its
order on one path. Each link is a hardened partition (`d2d_link`, placed four
times) that carries 512-bit flits over eight 64b/66b lanes at 25.78125 Gb/s,
with block lock, descrambling, Gray-coded lane buffers that are also the
receive credit, deskew on alignment markers, a CRC-32 chain, and a line store
of two 64x256 SRAMs. The top (`celle_d2d`) holds the fabric ports, the
broadcast egress bus, the response merge, write counters for 256 ordering
domains in four 64x64 two-port SRAMs, the fence unit and the register port.

![Routed top, layout top-34: four partitions on the north edge, top logic in the strip below, the counter memories under the supply columns](doc/layout_celle_d2d.png)

The design is **not signed off**: only a SIGNOFF PASS of the machine's
`signoff` command at both levels signs it off, and neither level has one.
The figures below come from layouts link-11 (partition) and top-34 (top)
of commit 09085c9, built by the committed flow; each names its run.
The partition's whole run (link-11) passes 26 checks, among them slack,
electrical, IR (0.17%), DRC, LVS, routing, power, coverage and the constraint
audit; it fails gate-level simulation on one testbench check (the errors run
with seed 2, which fails at RTL too) and is open on mutants (25 of 30 against
26). The top's whole run (top-34) passes 27 checks, among them
slack (setup +22.5 ps, hold +1.4 ps), electrical, IR (1.55% on VDD and
1.70% on VSS with the partitions' power), DRC, LVS, routing, power
(203.4 mW), clocks, mutants (28 of 30, 19 of 20 in control) and the
constraint audit; it fails gate-level simulation on the same testbench
check and is open on levels, which reads the partition's run. The project's own checks pass on both layouts but for the
core clock's insertion, 661.0 ps against 650 ps (run checks-7).

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Partition size | about 76,000 instances (synthesised logic) | 71,914 synthesised, 89,391 routed | link-11 | met; routed size by part in the specification |
| Top size | about 30,000 instances (synthesised logic) | 31,692 synthesised, 58,100 routed (hold cells, bus repeaters, port buffers, taps) | top-34 | met; routed size by part in the specification |
| `LANE_BUFFER_DEPTH` | 4 to 16, nearest the size | 16 | link-2 | set |
| core_clk setup and hold, partition (SS and FF, 5% OCV) | >= 0 | all 45 slack items pass (setup +29.6 ps, hold +2.0 ps) | link-11 sign-off | met |
| core_clk setup and hold, top (SS and FF) | >= 0 | all 39 slack items pass (setup +22.5 ps, hold +1.4 ps) | top-34 sign-off | met |
| Electrical rules, top | sign-off `electrical` | all 13 items pass | top-34 sign-off | met |
| Static IR | 1.0% partition, 2.0% top | 0.17% partition; top 1.55% VDD and 1.70% VSS at a counter memory, with the partitions at 35.2 mW each | link-11, top-34 sign-off | met |
| DRC | no class beyond a stock block's | passes at both levels | link-11, top-34 sign-off | met |
| Router violations | 0 | 0 at both levels | link-11, top-34 | met |
| Flat timing, top with the partitions (own check) | >= 0 in modes func and shift, SS and FF | all four sessions pass | top-34 (flat check) | met |
| core_clk insertion / skew (own check) | 650 ps / 120 ps | 661.0 ps / 74.1 ps flat at SS | checks-7 | insertion open |
| core_clk to a partition pin / inside it | 380 ps / 270 ps (derived in the specification) | up to 398.2 ps / 263.8 ps at SS | checks-7 | open at the pins, met inside |
| Lane and tx insertion / skew | 380 ps / 60 ps | 207.5 ps / 10.7 ps flat at SS | checks-7 | met |
| Gray bus bit delay / skew | 480 ps / 200 ps | 216.7 ps / 78.5 ps at SS, 100.8 ps / 37.8 ps at FF, all 72 buses flat | checks-7, handoff-2 | met |
| SLVT share | <= 35% | 6.6% partition, 13.5% top | checks-7 | met |
| `tx_cycles_per_flit` / `rx_cycles_per_flit` | <= 3.72 | 3.7120 / 3.7193 on streaming traffic | bench `workload` | met |
| Fence release | <= 6 cycles | 5 in every trial | bench `fences` | met |
| Coverage | 90% of lines and branches | passes at both levels | link-11 and top-34 sign-off | met |
| Gate-level simulation | sign-off `gatesim` | 22 of 24 at both levels: the errors run fails with seed 2 (at RTL too) | link-11, top-34 sign-off | open |
| Mutants | 26 of 30, 14 of 20 in control | partition 25 of 30 and 18 of 20; top 28 of 30 and 19 of 20 | link-11 and top-34 sign-off, mut-3 | open in the partition |
| Scan chains | <= 1,000 flops of one clock | 32 chains in the partition, 144 at the top, all shift | checks-7 | met |
| Control outputs after reset | no X or Z | 86 of 86 known, gate level and RTL | checks-7 | met |

## Status

Open, and listed in `signoff/pending`:

- Core clock insertion: 661.0 ps at SS at `u_link3`'s line store against
  650 ps; the end partitions' pins at 386.4 and 398.2 ps against the derived
  380 ps (checks-7). Three changes were tried (record top-31): stages sized
  for M6 with a double-width trunk (kept, 684.0 to 661.0 ps), the partition's
  memories a tree level up, and a trunk three times as wide (both reverted
  for setup and hold misses they caused).
- Mutants: the partition's draw catches 25 of 30 against 26, and 18 of 20
  in control logic against 14 (run mut-3). Of its five survivors, three fail
  assertions in RTL runs, which the mutant check does not simulate, and two
  are reached by no run, by the reasoning in run mut-3, which is not a proof.
- The errors run fails with seed 2 at RTL and on both netlists, in the
  credit check that run mut-3 added after a lane buffer overflow (far end 3
  keeps one credit); seeds 1 and 3 pass. Not yet traced to the design or the
  testbench. Both levels' gate-level checks carry it.
- A probe of run mut-3, not in the testbench: a link that comes up again
  while the error answers of requests queued at its failure are held by a
  stalled response port goes down again on a protocol error counted by the
  far end. The cause was not traced.
- With uniformly random line addresses the port accepts 0.728 writes a
  cycle against 0.808 with full groups, and 0.782 with streaming addresses
  (run rate-1): head-of-line blocking leaves the other links short of
  headers, and the scheduler then sends groups of one or two writes. Run
  rate-1 proposes two RTL changes (a third slot without a spare header, and
  eight staging credits), not made since the RTL is frozen. The rate figure
  is measured on streaming traffic.
- The testbench runs take 57 to 61 s in the sign-off bench check, over the
  40 s that it suggests.

Closed since the last release of this page: the top's IR (3.80% to 1.55%,
run ir-1: the partition abstract's supply pins and the counter memories'
places), the probe and sign-off hold correlation (the extraction's via
resistances, record top-26), the flat timing of both modes with the
partitions inside (records top-31 and checks-7), the strip's height and the
top's size by part (specification), and `make signoff`, the Gray report and
the hand-off views (runs gray-1 and handoff-1).

RTL freeze is declared at commit 9cb9101. Since then only assertions have
changed in the RTL (run mut-3 and the lane buffer's sampled reset), and both
levels synthesise to the same netlists. The test command (`make ci`) was
rehearsed from a clean clone (run ci-3): all 30 steps passed in 53 minutes on
8 cores. `runs/table.rst` lists the layouts, and `runs/*.rst` records each
run that decided something; `runs/signoff/` keeps excerpts of the sign-off
runs.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. Synthesis, place and route, simulation and
equivalence use the team's tools; `tools/README.rst` gives their versions and
which one runs each step. Open tools draw the pictures (OpenROAD), stream
the GDS (KLayout) and run the testbench in CI (Verilator).

## Use

    make ci                 # the test command: what CI runs (CI_CORES=N sets its core budget)
    make signoff            # both levels to GDS, both whole sign-off runs, own checks and simulations
    make bench              # every testbench run
    make bench-resets       # reset runs beyond the sign-off bench (and -selftest)
    make bench-rate         # request port stall counts, outside CI
    make synth              # both levels
    make place-d2d_link     # floorplan and placement (also cts-, route-, gds-)
    make check-floorplan-d2d_link
    make own-checks         # flat timing, clock trees, Gray pointers, Vt, utilization
    make own-checks-selftest
    make gray-report        # every Gray bus of both routed levels, build/handoff/gray_report.rst
    make handoff            # hand-off views of both levels in build/handoff, each read back
    make gray-report-selftest handoff-selftest
    make model              # protocol model checks, outside CI
    make model-selftest     # the models with one rule broken, which must fail
    make sim                # scan shift of both levels, reset run of the top
    make sim-selftest       # the same checks on broken inputs, which must fail
    signoff run signoff/d2d_link.toml

The test command runs its steps side by side within the core budget, all of
the machine's cores unless `CI_CORES` says otherwise, and writes a record of
each step's threads, start and duration to `build/ci/record.txt`. `make
signoff` runs its steps one after the other for several hours and writes
`build/signoff_summary.txt` with the commit, each step's verdict and each
level's sign-off lines. Its runs renew `runs/signoff.csv`. Only one whole
sign-off run should go on a machine at a time.

The equivalence targets of both levels' synthesized and routed netlists, and
the routed proof's self-test, are listed in `tools/README.rst`.

`build/` is where every result goes; make it a link to a folder outside the
checkout if the checkout is small. A stage is redone only when the content of
its inputs changes.

## Hand-off

`make handoff` reads the routed layouts of both levels and writes, for the
top and for the partition, the GDS, the LEF abstract, Liberty at SS, TT and
FF, the final netlist, SPEF under each corner's name (the kit has one set of
extraction rules) and the SDC of each mode into `build/handoff/`, with the
Gray report beside them. It never rebuilds a layout and fails when one is
missing. The SDC files are written by the timer from the committed
constraints, so their port reference pins stand resolved and they need no
part of the sign-off installation. Each view is read back once, and the
hand-off SDC must time the netlist as the committed constraints do (run
handoff-1). The views come from layouts that are not signed off.
