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

![Routed top (run top-22): four partitions on the north edge, top logic in the strip below](doc/layout_celle_d2d.png)

![Routed partition (run link-10): lane slices in the north band, the line store memories in the south-east](doc/layout_d2d_link.png)

The design is **not signed off**. The partition's whole sign-off run of
layout link-10 passed 26 checks and is open only on mutants (25 of 30
caught against 26). The top's whole run of layout top-22 passed 24 checks,
among them slack, clocks, the constraint audit (sdc, constrained,
exceptions), mutants, LVS, routing and power; it failed gate-level
simulation (an assertion armed by a random start, since fixed), IR (3.80%
against 2% with the partitions' power) and DRC (the widened M7 straps broke
the M7 width rule, since narrowed). The committed flow builds layout top-25,
which adds buffers at the PHY ports and the narrower straps. A run of slack
and electrical on top-25 passes electrical and leaves one fabric input
2.6 ps short of hold; top-24, the same route before the last repair, passes
DRC, gate-level simulation, LVS and routing in a run of checks alone, with
the strip's IR at 2.36%. The table gives each figure with the run behind it.

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Partition size | about 76,000 placed instances; 152,000 cells locked | 81,242 placed, 89,391 routed | link-10 | near the estimate |
| Top size | about 30,000 placed instances; 60,000 cells locked | 49,455 placed, 56,471 routed (with 4,232 PHY port buffers) | top-25 | under the limit |
| `LANE_BUFFER_DEPTH` | 4 to 16, nearest the size | 16 | link-2 | set |
| core_clk setup and hold, partition (SS and FF, 5% OCV) | >= 0 | all 45 slack items pass (setup +29.6 ps, hold +2.0 ps) | link-10 sign-off | met |
| core_clk setup and hold, top (SS and FF) | >= 0 | all slack items pass in top-22 (setup +0.2 ps, hold +5.1 ps); top-25: setup +5.7 ps, hold -2.6 ps on one fabric input | top-22 sign-off, top-25 run of slack | open on top-25 |
| Port skew and clock checks, top | sign-off `clocks` | passes | top-22 sign-off | met |
| Electrical rules, top (slew, capacitance, port buffers) | sign-off `electrical` | passes | top-25 run of electrical | met on top-25 (top-22 missed the PHY port rule) |
| Router violations | 0 | 0 at both levels | link-10, top-22 to top-25 | met |
| DRC | no class beyond a stock block's | partition passes; top-22 fails M7.W.2 (200 markers); top-24, with M7 straps of 0.544 um, passes | link-10, top-22 sign-off, top-24 run of checks | met on top-24 |
| `tx_cycles_per_flit` | <= 3.72 | 3.7120 on every link with streaming writes; 3.71 to 3.86 with random addresses, printed only | bench `workload`, link-10 and top-22 sign-off | met |
| `rx_cycles_per_flit` | <= 3.72 | 3.7193 with streaming reads | bench `workload`, link-10 and top-22 sign-off | met |
| Fence release | <= 6 cycles | 5 in every trial, counted from the completion's receive latency | bench `fences`, link-10 sign-off | met |
| Coverage | 90% of lines and branches | passes at both levels | link-10, top-22 sign-off | met |
| Mutants | 26 of 30, 14 of 20 in control | partition 25 of 30 and 18 of 20; top 28 of 30 and 19 of 20 | run mut-3 | open in the partition |
| SLVT share | <= 35% | 6.6% partition, 15.9% top | checks-5 | met |
| core_clk insertion / skew | 650 ps / 120 ps | 684.0 ps / 83.4 ps flat at SS on top-25 (649.6 ps / 57.9 ps on top-22) | checks-6, checks-5 | insertion open on top-25 |
| core_clk to a partition pin / inside it | 380 ps / 270 ps (derived in the specification) | up to 405.7 ps / 267.0 ps at SS | checks-6 | open at the pins, met inside |
| Lane and tx insertion / skew | 380 ps / 60 ps | 207.5 ps / 10.7 ps flat | checks-5 | met |
| Gray bus bit delay / skew | 480 ps / 200 ps | 216.7 ps / 78.5 ps at SS, 100.8 ps / 37.8 ps at FF, all 18 buses of the partition and 72 flat | gray-1 (layouts link-10 and top-25) | met |
| Static IR | 1.0% partition, 2.0% top | partition passes; top 3.80% at the partitions (top-22 whole run), 2.36% in the strip alone (top-24) | link-10, top-22, top-24 | met in the partition, open at the top |
| Scan chains | <= 1,000 flops of one clock | 32 chains in the partition, 144 at the top, all shift | sim-3 | met |
| Routed netlists equal to the RTL | proved | equiv check of both levels | link-10, top-22 sign-off | met |
| Control outputs after reset | no X or Z | 86 of 86 known, gate level and RTL | sim-3 | met |

## Status

Whole sign-off runs: partition link-10 (layout of commit 299dac3) and top
top-22 (layout of commit 13fc700), in `runs/signoff.csv` with excerpts in
`runs/signoff/`. Own checks of these layouts: run checks-5, and run
checks-6 for flat timing and clocks on top-25; scan shift and
reset runs: sim-3. The committed flow builds layout link-10 unchanged and
top-25 (commit 442ba23), on which runs of checks alone were made (records
top-23 and top-25). `runs/table.rst` lists the earlier runs, and
`runs/*.rst` records each run that decided something.

Closed: specification, interfaces and the review table (`doc/`); protocol
models of the link and the write counters (`make model`); full-size RTL of
both levels; unit benches; the self-checking top-level testbench (twelve
runs); synthesis and equivalence; constraints of both modes; floorplans,
grids, scan, clock trees, routing, repair and GDS of both levels; the
partition's timing, electrical rules, power, IR, DRC and LVS at sign-off;
coverage at both levels; the top's mutants; Gray pointers, lane and transmit
trees and Vt shares (checks-5, on layout top-22).

The repair stage times the routed layout one corner and mode a session, as
sign-off does (`flow/eco_probe.tcl`), and takes its hold, slew and
hold-buffer decisions from those sessions; `make probe-final-LEVEL` repeats
them on the repaired layout.

Open, and listed in `signoff/pending`:

- Mutants: the partition's draw catches 25 of 30 against 26, and 18 of 20
  in control logic against 14 (run mut-3). Of its five survivors, three fail
  assertions in RTL runs, which the mutant check does not simulate, and two
  are reached by no run, by the reasoning in run mut-3, which is not a proof.
- A probe of run mut-3, not in the testbench: a link that comes up again
  while the error answers of requests queued at its failure are held by a
  stalled response port goes down again on a protocol error counted by the
  far end. The cause was not traced.
- The top's IR drop: 3.80% at the partitions in the whole run of top-22,
  which counts their 35.2 mW each; runs of checks alone take the partitions
  at 0 W and read the strip alone (2.36% on top-24, whose M7 straps keep the
  width rule). The grid is not yet sized for both within that rule.
- The top's DRC: top-22 broke M7.W.2 with 2.176 um straps; with the straps
  back to 0.544 um, top-24 passes DRC in a run of checks; top-25 (141 more
  delay cells and a few repeaters on the same route) has no DRC run.
- One fabric input of top-25 misses hold by 2.6 ps at FF (sign-off's hold
  on such paths reads 6 to 13 ps below the repair stage's probes); the flat
  timing check reads -8.2 ps there (checks-6).
- Core clock insertion on top-25: 684.0 ps at SS against 650 ps, at a top
  counter memory; the partitions' latest sinks read 636.0 to 668.0 ps, and
  the pins 373.7 to 405.7 ps against the derived 380 ps (checks-6). The
  specification derives the split and finds the trunk 15 ps short of it.
- The flat top's hold in mode shift at the scan ports: `scan_clk` reaches the
  top's flip-flops 468 ps after the partitions' on average at SS, and the
  tester's one window misses hold by 306.5 ps into the top's chains and by
  156.7 ps at `u_link3`'s chain outputs (checks-6). No flip-flop path joins
  the two levels in mode shift.
- With uniformly random line addresses the port accepts 0.728 writes a
  cycle against 0.808 with full groups, and 0.782 with streaming addresses
  (run rate-1): head-of-line blocking leaves the other links short of
  headers, and the scheduler then sends groups of one or two writes. Run
  rate-1 proposes two RTL changes (a third slot without a spare header, and
  eight staging credits), not made since the RTL is frozen. The rate figure
  is measured on streaming traffic.
- The twelve testbench runs took 47 s together in the partition's last
  whole run, over the 40 s that the sign-off suggests for its gate-level and
  mutant runs.
- The locked cell limits are twice the specification's estimates
  (`limits_cells`).

RTL freeze is declared at commit 9cb9101. Its last change arms the
partition's assertions after four reset edges in a row, for the gate-level
reset run that failed from a random start; the synthesized netlists did not
change. Later RTL changes need a reason from a report, a review or a
failing test. The test command (`make ci`) was rehearsed from a clean clone
of commit aff59f0 (run ci-3): all 30 steps passed in 53 minutes on 8 cores,
against 71 minutes on 15 cores one step after another (run ci-2).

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
