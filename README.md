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

![Placed top: four partitions on the north edge, top logic in the strip below](doc/layout_celle_d2d.png)

The design is **not signed off**. Both levels are at full size on their
designed floorplans; the partition routes with no router violation and
reaches GDS; the top is placed, and its routing is the open work. The table
below says what is met and what is not, and the figures come from the runs
named in it, on the commit given under Status.

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Partition size | about 76,000 placed instances | 75,932 placed (before clock tree), 94,847 routed | link-2, link-4 | met at placement |
| Top size | about 30,000 placed instances | 48,651 placed | top placement after port buffers | over: repeaters on the 450 um buses |
| `LANE_BUFFER_DEPTH` | 4 to 16, nearest the size | 16 | link-2 | set |
| core_clk setup, partition (SS, 5% OCV, 20 ps) | >= 0 | -2.3 ps routed | link-4 | open |
| core_clk hold, partition (FF) | >= 0 | +5.0 ps routed | link-4 | met in the flow |
| core_clk setup, top, placed | within 5% (-35 ps) | +23.1 ps to -287.6 ps between placements | top-3, top-5 | open |
| Router violations, partition | 0 | 0 | link-4 | met |
| `tx_cycles_per_flit` | <= 3.72 | 3.8114 (make bench), 3.7259 (signoff bench run) | bench `workload` | open |
| `rx_cycles_per_flit` | <= 3.72 | 3.7189 (make bench), 3.7327 (signoff bench run) | bench `workload` | open |
| Fence release | <= 6 cycles | 5 from the registered completion; the bench prints 0 (make bench) and -1 (signoff bench run) from its own estimate of that edge, which assumes the 9 ns receive budget | top unit bench `counter_fence_tb`, bench `fences` | met |
| SLVT share | <= 35% | 6.9% partition, 14.7% top, routed | checks-2 | met |
| core_clk insertion / skew | 650 ps / 120 ps; 360 ps to and 200 ps inside a partition | 641.9 ps / 66.6 ps flat at SS; up to 380 ps to and 262 ps inside a partition | checks-2 | open |
| Lane and tx insertion / skew | 380 ps / 60 ps | 281.3 ps / 7.6 ps flat | checks-2 | met |
| Gray bus bit delay / skew | 480 ps / 200 ps | 201.0 ps / 36.8 ps at SS, 94.6 ps / 17.1 ps at FF, all 72 buses flat | checks-2 | met |
| Static IR | 1.0% partition, 2.0% top | not run (power needs a passing bench) | | open |
| Scan chains | <= 1,000 flops of one clock | 32 chains in the partition, longest 895; 12 own chains at the top | link-2, top placement | met |
| Scan shift, gate level | every chain shifts by its listed length | 32 of 32 partition chains, 140 of 140 top chains (128 through the partitions), routed netlists | sim-1 | met |
| Control outputs after reset | no X or Z | 86 of 86 known on the routed netlists; the RTL run stops on assertions that see the partitions' reset still X | sim-1 | met at gate level, open on RTL |

## Status

Figures are from the working tree at the commit that adds this table's last
change; `runs/table.rst` lists every run with its stage, slack, overflow, DRC
count and area, and `runs/*.rst` records each run that decided something.

Closed: specification and interfaces (`doc/`), full-size RTL of both levels,
unit benches of every unit, the self-checking top-level testbench with a
far-end link model and a reference model (ten of twelve runs pass),
synthesis of both levels proved equal to the RTL, constraints of both modes,
floorplans, grids, scan swap and stitching, placement of both levels, clock
tree, routing and GDS of the partition.

Open, and listed in `signoff/pending`: the link rate figures and the `loop`
run; the partition's last setup miss; the top's placed timing, which moves
with the placement, and its routing; the whole sign-off at the top; the
flat timing and the core_clk shares of each level that the own checks report
(run checks-2, where the Gray report, the lane and transmit trees and the
Vt shares are met); IR drop; coverage and mutants, which need every bench
run to pass.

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

`build/` is where every result goes; make it a link to a folder outside the
checkout if the checkout is small. A stage is redone only when the content of
its inputs changes.
