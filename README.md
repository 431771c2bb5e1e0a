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

![Routed top, layout top-41: four partitions on the north edge, top logic in the strip below, the counter memories under the supply columns](doc/layout_celle_d2d.png)

Only a SIGNOFF PASS of the machine's `signoff` command signs a level off.
Every figure below comes from run rel-3, one `make signoff` from a clean
clone of commit 58b0ed9 (layouts link-14 and top-41), unless its row names
another run. In that one run both levels have SIGNOFF PASS (the partition
with 28 checks, the top with 29, the lock check among them at both), and the
own checks and simulations pass.

## Release 1.0

Release 1.0 is declared at commit 58b0ed9, the commit of run rel-3, with the
documents brought up to that run at the commit of this page; the release
note is `doc/release.rst`. It replaces two earlier declarations: at commit
b2a9589 (run rel-1), which was not signed off, and at commit 6665c70, whose
two levels passed in separate runs (rel-2 and rel-2b) rather than in one
`make signoff`. Of the three exit criteria, sign-off at every level is met
(rel-3), the Gray report is within its limits at SS and FF (worst bit
181.9 ps, skew 53.1 ps, rel-3), and the workload run meets its rate and
fence bound (3.7120 and 3.7193 cycles per flit, fences in 5 cycles, rel-3).

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | rel-3 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | rel-3 | met |
| Partition size | about 76,000 instances (synthesised logic) | 71,772 synthesised, 91,273 routed | rel-3 | met; routed size by part in the specification |
| Top size | about 30,000 instances (synthesised logic) | 31,692 synthesised, 55,387 routed (bus repeaters, port buffers, hold cells, scan buffers) | rel-3 | met; routed size by part in the specification |
| `LANE_BUFFER_DEPTH` | 4 to 16, nearest the size | 16 | link-2 | set |
| core_clk setup and hold, partition (SS and FF, 5% OCV) | >= 0 | all 45 slack items pass (setup +21.8 ps, hold +3.5 ps) | rel-3 | met |
| core_clk setup and hold, top (SS and FF) | >= 0 | all 39 slack items pass (setup +22.2 ps, hold +7.9 ps) | rel-3 | met |
| Static IR | 1.0% partition, 2.0% top | partition 0.22%; top 1.55% on VDD and 1.69% on VSS, with the partitions at 35.0 mW each | rel-3 | met |
| DRC, LVS, electrical, routing | sign-off checks | all pass at both levels; DRC also on further draws of windows, together 201 of 242 in the partition and 564 of 1,729 at the top | rel-3, drc-1 | met |
| Flat timing, top with the partitions (own check) | >= 0 in modes func and shift, SS and FF | all four sessions pass | rel-3 | met |
| core_clk insertion / skew (own check) | 650 ps / 120 ps | 617.3 ps / 60.0 ps flat at SS | rel-3 | met |
| core_clk to a partition pin / inside it | 390 ps / 260 ps (derived in the specification) | up to 363.8 ps / 247.5 ps at SS (259.5 ps alone) | rel-3 | met |
| Lane and tx insertion / skew | 380 ps / 60 ps | 207.6 ps / 11.2 ps flat at SS | rel-3 | met |
| Gray bus bit delay / skew | 480 ps / 200 ps | 181.9 ps / 53.1 ps at SS, 84.3 ps / 25.0 ps at FF, all 72 buses flat | rel-3 | met |
| SLVT share | <= 35% | 8.4% partition, 16.0% top | rel-3 | met |
| `tx_cycles_per_flit` / `rx_cycles_per_flit` | <= 3.72 | 3.7120 / 3.7193 on streaming traffic | rel-3 bench | met |
| Fence release | <= 6 cycles | 5 in every trial | rel-3 bench | met |
| Coverage | 90% of lines and branches | partition 99.1% / 98.1%, top 99.2% / 98.2% | rel-3 | met |
| Gate-level simulation | sign-off `gatesim` | partition 24 of 24; top 24 of 24 | rel-3 | met |
| Mutants | 85% of 30, 70% of 20 in control | partition 26 of 30 and 18 of 20; top 28 of 30 and 20 of 20 | rel-3 | met; survivors under Status |
| Scan chains | <= 1,000 flops of one clock | 32 chains in the partition, 144 at the top, all shift | rel-3 | met |
| Control outputs after reset | no X or Z | 86 of 86 known after release | rel-3 | met |

## Status

`signoff/pending` is empty: no sign-off check is open at either level, and
`make signoff` gives SIGNOFF PASS at both levels in one run (rel-3).

Open and not in `signoff/pending`, since no sign-off check measures them:

- With uniformly random line addresses the port accepts 0.728 writes a
  cycle against 0.808 with full groups, and 0.782 with streaming addresses
  (run rate-1): head-of-line blocking leaves the other links short of
  headers, and the scheduler then sends groups of one or two writes. Run
  rate-1 proposes two RTL changes (a third slot without a spare header, and
  eight staging credits), not made. The rate figure is measured on
  streaming traffic.
- Mutant survivors. In the partition, 9, 13, 19 and 25 of the all-modules
  draw and 95 and 98 of the control draw; at the top, 7 and 28. None shows
  at the ports under stimulus that the specification allows, by the
  reasoning and cycle traces of records mut-3, top-35 and mut-5, which are
  not proofs. Each has an RTL assertion of the intended behaviour that
  catches it in RTL runs (25 only with the transmit FIFO held full), but
  sign-off's mutant check strips assertions, so they count as survivors
  there. The line store holds at most about 19 of its 64 lines, since the
  16 header credits bound it (record top-35), which is why 19 writes only
  free slots. Survivor 106 of the top has a port-level test in the
  counters run (record mut-4), which the top's control draw catches (runs
  fn-1 and rel-3).
- Testbench weaknesses found while writing those tests: the reference model
  accepts either `fence_error` value for writes to a link around its
  failure, so lost-write flags are judged exactly only in the cases that
  check them (record mut-4); nothing checks that the scheduler reports
  `init_sent` within the 32-cycle sent guard, nor that an end comes up only
  after sending an init flit with the acknowledge set (record mut-5). A
  write that the top counted and the partition answered with status 1 is
  also reported lost at its domain's next fence.
- The testbench runs take 59 s in the partition's bench check and 65 s in
  the top's, over the 40 s that sign-off suggests (rel-3). No run stands
  out (2.9 to 10.0 s each, record rel-3), and sign-off repeats them for
  gate-level runs and mutants, which is why the function runs are the
  longest steps of CI.
- CI passes from a clean clone (record ci-5, commit 305fff5, 32 steps) in
  63 minutes against an aim of 30; the partition's function run is now the
  last step to end.

Closed since the last version of this page: `make signoff` in one piece at
both levels (rel-3), with the lock check compared at both, and gate-level
runs of the counters case added for survivor 106.

RTL freeze was declared at commit 9cb9101. Since then the RTL has changed in
assertions (runs mut-3 and mut-5) and in one line of the egress queue
(commit 2e9bc04, a defect found by the testbench run `recovery_held`).
`runs/table.rst` lists the layouts, and `runs/*.rst` records each run that
decided something; `runs/signoff/` keeps excerpts of the sign-off runs.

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
    python3 scripts/size_by_part.py celle_d2d build/celle_d2d/final.def   # routed size by part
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
handoff-1). Run rel-3 built them in its clean clone from the signed-off
layouts link-14 and top-41.
