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

![Routed top (run top-7): four partitions on the north edge, top logic in the strip below](doc/layout_celle_d2d.png)

![Routed partition (run link-7): lane slices in the north band, the line store memories in the south-east](doc/layout_d2d_link.png)

The design is **not signed off**. Both levels are routed to GDS with no
router violation. The partition's whole sign-off run (link-7) passes
placement, grid, size, structure, design, crossings, equivalence, LVS, DRC,
routing, RTL, slack (45 of 45 items, both modes, SS and FF), corners,
constraints and exceptions; the link rate, and with it coverage, mutants,
power and IR, is still open. The top routes cleanly but misses setup on the
fabric inputs of its request port and is over its cell limit. The table
below says what is met and what is not; each figure names the run that made
it, and the runs are at the commit given under Status.

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Partition size | about 76,000 placed instances | 80,358 placed (before the clock tree), 90,350 routed | link-7 | met at placement |
| Top size | about 30,000 placed instances; 60,000 cells locked | 43,820 placed, 61,065 routed | top-6 | over: hold repair on the fabric inputs |
| `LANE_BUFFER_DEPTH` | 4 to 16, nearest the size | 16 | link-2 | set |
| core_clk setup and hold, partition (SS and FF, 5% OCV) | >= 0 | all 45 slack items of the sign-off pass; flow's own +16.6 ps setup, +4.4 ps hold | link-7 | met |
| core_clk setup, top, routed | >= 0 | -108.8 ps (fabric inputs into the request port) | top-6 | open |
| Router violations | 0 | 0 at both levels | link-7, top-6 | met |
| `tx_cycles_per_flit` | <= 3.72 | 3.7120 on every link with streaming writes (make bench and the top's sign-off bench run); 3.71 to 3.86 with random addresses, printed only | bench `workload` | met |
| `rx_cycles_per_flit` | <= 3.72 | 3.7193 with streaming reads (make bench and the top's sign-off bench run) | bench `workload` | met |
| Fence release | <= 6 cycles | 5 from the registered completion (top unit bench); 3 in the testbench, counted from the edge that the specification's receive latency gives | `counter_fence_tb`, bench `fences` | met; the receive latency is open (see below) |
| SLVT share | <= 35% | 7.5% partition, 16.0% top, routed | checks-3 | met |
| core_clk insertion / skew | 650 ps / 120 ps | 641.9 ps / 66.6 ps flat at SS on the top of run top-4's build; not valid on the later top (run checks-3) | checks-2, checks-3 | open |
| core_clk inside a partition | 200 ps (plan) | 269.4 ps at SS | checks-3 | open |
| Lane and tx insertion / skew | 380 ps / 60 ps | 269.9 ps / 10.4 ps flat | checks-3 | met |
| Gray bus bit delay / skew | 480 ps / 200 ps | 230.4 ps / 47.7 ps at SS, 105.7 ps / 21.8 ps at FF, all 72 buses flat | checks-3 | met |
| Static IR | 1.0% partition, 2.0% top | not run (power needs a passing workload run) | | open |
| Scan chains | <= 1,000 flops of one clock | 32 chains in the partition, longest 895; 140 at the top | link-2, sim-1 | met |
| Routed netlists equal to the RTL | proved in mode func, scan outputs excluded | both levels proved (24 s and 7 s); a damaged partition copy is found unequal | eq-1 | met |
| Scan shift, gate level | every chain shifts by its listed length | 32 of 32 partition chains, 140 of 140 top chains | sim-1 | met |
| Control outputs after reset | no X or Z | 86 of 86 known, gate level and RTL | sim-1, make sim-reset-rtl | met |

## Status

The figures are from the layouts of runs link-7 and top-7, built from the
commit that adds this table; `runs/table.rst` lists every run with its
stage, slack, overflow, router violations and area, and `runs/*.rst`
records each run that decided something. The whole sign-off runs of the
partition (link-7) and the top (top-7) are recorded in `runs/signoff.csv`,
with excerpts in `runs/signoff/`. The top's run passed DRC, LVS,
equivalence, parasitics, size and placement; its timing audit ran past the
tool's default hour and is not judged yet.

Closed: specification, interfaces and the review table (`doc/`); protocol
models of the link and the write counters (`make model`, cut down as the
specification says); full-size RTL of both levels; unit benches of every
unit; the self-checking top-level testbench (all twelve runs pass);
synthesis and the routed netlists of both levels proved equal to the RTL;
constraints of both modes; floorplans, grids, scan, clock trees, routing,
repair and GDS of both levels with no router violation; the partition's
timing at sign-off; the Gray pointers, lane and transmit trees and Vt
shares (own checks); scan shift and four-state reset simulations.

Open, and listed in `signoff/pending`:

- Mutants: the partition's draw catches 25 of 30 against 26, and 18 of 20 in
  control logic against 14, the top's 25 of 30 and 17 of 20 (run mut-1,
  which gives the survivors and why).
  Power and IR have not run since every testbench run passes.
  Coverage passes at both levels in sign-off runs of the coverage check
  alone: 99.1% of lines and 98.3% of branches at the top, 99.1% and 98.0%
  in the partition. The twelve runs take 43 to 60 s together in the
  sign-off bench runs, with the machine's load, over the 40 s that the
  sign-off asks for.
- The top's setup on its fabric inputs (-117.9 ps): the request port puts
  the address hash and the ready logic between the pins and its registers,
  which the port budgets, counted from a 640 ps mean clock arrival with 5%
  derates, cannot carry. An input stage in the request port is the cure.
- The core clock's share inside a partition (269 ps against the plan's
  200 ps) and to the partition pins (up to 400 ps against 360 ps); the whole
  insertion last measured 641.9 ps (checks-2) against 650 ps.
- Shift-mode hold of the flat top, where the partitions take `scan_clk`
  ahead of the top's registers (checks-2).
- Two init-exchange rules that the protocol model added to the
  specification are not in the RTL yet (review row W5), and the model with
  two faults at once leaves two cases open.
- The testbench's `fence_release_cycles` counts from the edge that the
  specification's receive latency gives (the ninth core edge after the lane
  write) and prints 3, where the unit bench measures 5 from the registered
  completion. A probe of the block's signals in a debug build of the fences
  run saw the top register the completion on the seventh edge in the two
  trials it printed, which gives 5; the specification and the block differ
  by two edges.
- At the top: `scan_clk` and the PHY pass-through ports need buffers, the
  partition abstract's edge shapes give router-check markers that the flat
  DRC does not confirm, and the partitions' RTL assertions fire in
  gate-level runs from a random start.
- The locked cell limits are twice the specification's estimates
  (`limits_cells`).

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
