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

![Routed top (run top-14): four partitions on the north edge, top logic in the strip below](doc/layout_celle_d2d.png)

![Routed partition (run link-9): lane slices in the north band, the line store memories in the south-east](doc/layout_d2d_link.png)

The design is **not signed off**. Both levels are routed to GDS with no
router violation, every testbench run passes at RTL and on both levels'
netlists, and the link rate and fence bound are met in the testbench. The
partition's last whole sign-off run (link-8) passed 21 checks, among them
slack, bench, gate-level simulation, coverage, power and IR in substance;
it missed on two scan port buffers (fixed in the layout of run link-9, not
yet run whole) and on mutants. The top's whole run of layout top-14 passed
22 checks (DRC, LVS, routing, clocks, bench, gate-level simulation,
coverage, power, goals among them); it misses setup by 8.0 ps on fabric
data inputs, IR (5.6% against 2%), the slew and port-buffer rules at its
PHY and scan ports, mutants and levels, and its constraint and exception
misses were fixed after it. The table gives each figure with the run
behind it.

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Partition size | about 76,000 placed instances; 152,000 cells locked | 81,189 placed, 90,759 routed | link-9 | near the estimate |
| Top size | about 30,000 placed instances; 60,000 cells locked | 45,110 placed, 58,472 routed | top-14 | under the limit |
| `LANE_BUFFER_DEPTH` | 4 to 16, nearest the size | 16 | link-2 | set |
| core_clk setup and hold, partition (SS and FF, 5% OCV) | >= 0 | all 45 slack items of the sign-off pass (setup +35.1 ps, hold +4.4 ps) | link-8 | met |
| core_clk setup and hold, top (SS and FF) | >= 0 | setup -8.0 ps at SS on 18 fabric data inputs, hold -5.3 ps on one scan input in mode shift | top-14 sign-off | open |
| Port skew and clock checks, top | sign-off `clocks` | passes | top-14 sign-off | met |
| Router violations | 0 | 0 at both levels | link-9, top-14 | met |
| `tx_cycles_per_flit` | <= 3.72 | 3.7120 on every link with streaming writes; 3.71 to 3.86 with random addresses, printed only | bench `workload`, link-8 and top-14 sign-off | met |
| `rx_cycles_per_flit` | <= 3.72 | 3.7193 with streaming reads | bench `workload`, link-8 and top-14 sign-off | met |
| Fence release | <= 6 cycles | 5 in every trial, counted from the completion's receive latency | bench `fences`, link-8 sign-off | met |
| Coverage | 90% of lines and branches | passes at both levels (about 99% of lines, 98% of branches) | link-8, top-14 sign-off | met |
| Mutants | 26 of 30, 14 of 20 in control | 20 of 30, 11 of 20 (partition) | link-8 | open |
| SLVT share | <= 35% | 5.9% partition, 15.4% top | checks-4 | met |
| core_clk insertion / skew | 650 ps / 120 ps | 668.6 ps / 70.0 ps flat at SS | checks-4 | insertion open |
| core_clk inside a partition | 200 ps (plan) | 289.5 ps at SS | checks-4 | open |
| Lane and tx insertion / skew | 380 ps / 60 ps | 237.4 ps / 7.0 ps flat | checks-4 | met |
| Gray bus bit delay / skew | 480 ps / 200 ps | 210.5 ps / 58.2 ps at SS, 101.3 ps / 26.6 ps at FF, all 72 buses flat | checks-4 | met |
| Static IR | 1.0% partition, 2.0% top | 0.18% partition; 5.6% on VDD at the top | link-8, top-14 (run of ir alone) | met in the partition, open at the top |
| Scan chains | <= 1,000 flops of one clock | 32 chains in the partition, 144 at the top | link-9, top-14 | met |
| Routed netlists equal to the RTL | proved | equiv check of both sign-off runs | link-8, top-14 sign-off | met |
| Control outputs after reset | no X or Z | 86 of 86 known, gate level and RTL | sim-1, make sim-reset-rtl | met (not rerun on the new layouts) |

## Status

Layouts: partition run link-9 and top run top-14, from commit b6acf71 and
the commits before it named in their records (later commits change the
top's constraints, the feed-point generator and the testbench, not these
layouts); `runs/table.rst` lists every
run, and `runs/*.rst` records each run that decided something. Whole
sign-off runs: partition link-8 and top-14, in `runs/signoff.csv` with
excerpts in `runs/signoff/`. Own checks of these layouts: run checks-4.

Closed: specification, interfaces and the review table (`doc/`); protocol
models of the link and the write counters (`make model`); full-size RTL of
both levels with the init-exchange rules of review row W5 and the request
port's input register; unit benches; the self-checking top-level testbench
(twelve runs, link rate on streaming traffic, the fence figure from the
completion's receive latency); synthesis and equivalence; constraints of
both modes; floorplans, grids, scan, clock trees, routing, repair and GDS
of both levels; the partition's timing, power and IR at sign-off; coverage
at both levels; Gray pointers, lane and transmit trees and Vt shares.

Open, and listed in `signoff/pending`:

- Mutants: the partition's draw catches 25 of 30 against 26, and 18 of 20 in
  control logic against 14 (run mut-2, which gives the survivors and what
  was read about each). The partition's five survivors show no effect at
  the ports or are reached by no run, by the reasoning recorded there,
  which is not a proof. The top's draw passes at 28 of 30 and 16 of 20 in
  the mutant check alone (run mut-2).
- The top's fabric data inputs: the request port's input register is
  clocked before the mean arrival of the port registers at SS and after it
  at FF, so the hold cells that FF needs cost setup at SS (-8.0 ps at
  sign-off, run top-14).
- The top's electrical rules: 3,836 PHY pass-through ports reach a
  partition pin with no buffer at the top (buffers there took the layout
  over its cell limit, run top-8), and the partitions' scan outputs reach
  up to 514 ps of slew on the top's wires against 320 ps.
- The top's IR drop: 5.6% on VDD at a counter memory near the south edge
  against 2%; the grid below the M7 straps is too sparse in the strip.
- The core clock's insertion (668.6 ps against 650 ps at the top, 289.5 ps
  inside a partition against the plan's 200 ps), and the flat top's hold
  in mode shift on functional data pins (checks-4).
- With uniformly random line addresses the in-order request port leaves
  links without work (head-of-line blocking, 0.70 writes a cycle against
  0.81), which the specification states; the rate figure is measured on
  streaming traffic.
- The twelve testbench runs took 56 s together in the last whole runs, and
  the checks of runs mut-1 and mut-2 add about a quarter and then 3% to
  the simulated time, over the 40 s that the sign-off suggests for its
  gate-level and mutant runs.
- The locked cell limits are twice the specification's estimates
  (`limits_cells`).

RTL freeze is not declared: the top's fabric input timing and its grid may
still call for changes. The test command (`make ci`) was last run from a
clean clone at commit 470230e (run ci-1: 27 of 29 steps; the two early top
runs are fixed since and passed alone).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. Synthesis, place and route, simulation and
equivalence use the team's tools; `tools/README.rst` gives their versions and
which one runs each step. Open tools draw the pictures (OpenROAD), stream
the GDS (KLayout) and run the testbench in CI (Verilator).

## Use

    make ci                 # the test command: what CI runs
    make bench              # every testbench run
    make synth              # both levels
    make place-d2d_link     # floorplan and placement (also cts-, route-, gds-)
    make check-floorplan-d2d_link
    make own-checks         # flat timing, clock trees, Gray pointers, Vt, utilization
    make own-checks-selftest
    make model              # protocol model checks, outside CI
    make model-selftest     # the models with one rule broken, which must fail
    make sim                # scan shift of both levels, reset run of the top
    make sim-selftest       # the same checks on broken inputs, which must fail
    signoff run signoff/d2d_link.toml

The equivalence targets of both levels' synthesized and routed netlists, and
the routed proof's self-test, are listed in `tools/README.rst`.

`build/` is where every result goes; make it a link to a folder outside the
checkout if the checkout is small. A stage is redone only when the content of
its inputs changes.
