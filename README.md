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

![Routed top, layout top-42: four partitions on the north edge, top logic in the strip below, the counter memories under the supply columns](doc/layout_celle_d2d.png)

Only a SIGNOFF PASS of the machine's `signoff` command signs a level off.
Every figure below comes from run rel-4, one `make signoff` from a clean
clone of commit 71c4d0e (layouts link-15 and top-42), unless its row names
another run. In that run the partition's whole sign-off passed 24 checks and
failed four (clocks, sdc, constrained and exceptions) on one cause: its
timing audit at SS was stopped by the default one-hour time-out. With the
partition's patience raised to 3 (commit a26245f), those four checks
ran alone (rel-4a) and had not ended 68 minutes into their three-hour
allowance when that run was stopped for the end of the session. The top's whole run was stopped
unfinished, since it could not end before the end of the session; in a
partial run of its layout checks (rel-4b) 12 checks (LVS and slack among them) pass and electrical
fails on the slew at each partition's `scan_out[19]` pin (0.3355 ns against
0.32 ns), which `signoff/pending` lists. Neither level has a
SIGNOFF PASS from this RTL yet. Later commits change only the `overrun` run
and its self-test, which are outside the sign-off list, the partition's
patience, the pending list and documents.

## Releases

Release 1.0 was declared at commit 58b0ed9 (run rel-3, both levels SIGNOFF
PASS). Its partition RTL has two defects, mended at commit 865cc78 (record
fn-2): completions taken from a good header flit were lost when the link
went down before they had left the completion queue, and a lane buffer
overflow during alignment could leave the lanes out of step. Its rate
criterion was judged on consecutive line addresses only.

Commit 71c4d0e, with both mends, is the candidate for release 1.1
(`doc/release.rst`), and is not declared a release. Neither level has a
SIGNOFF PASS from this RTL (run rel-4), and the workload figures miss exit
criterion 3 with uniformly random line addresses (3.8114 and 3.7967 core
cycles a flit against 3.72), for which the top's two rate goals stand in
`signoff/pending`. The Gray report is within its limits at SS and FF (worst
bit 187.9 ps, skew 48.9 ps, record checks-8).

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; clocks, sdc, constrained and exceptions stopped at the audit's time-out, not ended in 68 minutes alone | rel-4, rel-4a | not met |
| Sign-off, top | SIGNOFF PASS | whole run stopped unfinished; in a partial run 12 checks (LVS and slack among them) pass and electrical fails at the partitions' `scan_out[19]` (slew 0.3355 ns against 0.32) | rel-4, rel-4b | not met |
| Partition size | about 76,000 instances (synthesised logic) | 71,709 synthesised, 91,259 routed | rel-4 | met; routed size by part in the specification |
| Top size | about 30,000 instances (synthesised logic) | 31,692 synthesised, 54,976 routed (bus repeaters, port buffers, hold cells, scan buffers) | rel-4 | met; routed size by part in the specification |
| `LANE_BUFFER_DEPTH` | 4 to 16, nearest the size | 16 | link-2 | set |
| core_clk setup and hold, partition (SS and FF, 5% OCV) | >= 0 | all 45 slack items pass (setup +31.5 ps, hold +3.3 ps) | rel-4 | met |
| core_clk setup and hold, top (SS and FF) | >= 0 | all 39 slack items pass (setup +17.0 ps, hold +5.7 ps) | rel-4b | met |
| Static IR | 1.0% partition, 2.0% top | partition 0.20% at 35.94 mW; top not run on top-42 | rel-4 | partition met; top open |
| DRC, LVS, electrical, routing | sign-off checks | partition: all pass (DRC on sign-off's 49 of 242 windows); top: LVS passes, electrical fails at the partitions' `scan_out[19]` pins (in `signoff/pending`), DRC and routing not run on top-42 | rel-4, rel-4b | partition met; top open |
| Flat timing, top with the partitions (own check) | >= 0 in modes func and shift, SS and FF | all four sessions pass | checks-8 | met |
| core_clk insertion / skew (own check) | 650 ps / 120 ps | 615.8 ps / 66.3 ps flat at SS | checks-8 | met |
| core_clk to a partition pin / inside it | 390 ps / 260 ps (derived in the specification) | up to 373.8 ps / 242.5 ps at SS (254.3 ps alone) | checks-8 | met |
| Lane and tx insertion / skew | 380 ps / 60 ps | 218.1 ps / 9.8 ps flat at SS | checks-8 | met |
| Gray bus bit delay / skew | 480 ps / 200 ps | 187.9 ps / 48.9 ps at SS, 86.3 ps / 21.7 ps at FF, all 72 buses flat | checks-8 | met |
| SLVT share | <= 35% | 7.4% partition, 14.4% top | checks-8 | met |
| `tx_cycles_per_flit` / `rx_cycles_per_flit` | <= 3.72 | 3.8114 / 3.7967 on the slowest link over consecutive and random lines (3.7120 / 3.7193 on consecutive lines alone) | rel-4 bench | not met; in `signoff/pending` |
| Fence release | <= 6 cycles | 5 in every trial | rel-4 bench | met |
| Coverage | 90% of lines and branches | partition 99.1% / 98.1%; top not run on this RTL | rel-4 | partition met; top open |
| Gate-level simulation | sign-off `gatesim` | partition 24 of 24; top not run on this RTL | rel-4 | partition met; top open |
| Mutants | 85% of 30, 70% of 20 in control | partition 26 of 30 and 18 of 20; top not run on this RTL | rel-4 | partition met; top open; survivors under Status |
| Scan chains | <= 1,000 flops of one clock | 32 chains in the partition, 144 at the top (longest 963), all shift | checks-8 | met |
| Control outputs after reset | no X or Z | 86 of 86 known after release | checks-8 | met |

## Status

`signoff/pending` holds three rows: the top's electrical check and its two
rate goals.

In layout top-42 the slew at each partition's `scan_out[19]` pin, and at the
input of the buffer that the repair stage puts beside it, is 0.3355 ns
against the 0.32 ns limit at SS and TT in both modes (rel-4b, 8 pins). The
partition's timing view gives that output 278 ps of transition at the
smallest load of its table (44.4 fF, the pin's own capacitance) and about
11 ps more for each further fF, so the top's short wire and buffer take it
over the limit. The partition's own sign-off, with its port load, passes
(rel-4). A stronger driver at that pin inside the partition, and a new
layout of both levels, would mend it; neither is made.

The workload run's figures are the slowest link over its windows of
consecutive and of uniformly random line addresses: 3.8114 core cycles a
flit to transmit and 3.7967 to receive (rel-4), over the 3.72 of
requirement 3. With consecutive
lines alone the links meet it (3.7120 and 3.7193). The request port issues
in order, so a request whose link has no header, line or staging credit
holds every request behind it, also those for other links, which then run
short of headers and send groups of one or two writes (record rate-1, where
the port took 0.728 writes a cycle against 0.808 with full groups). Record
rate-1 proposes two RTL changes (a third slot without a spare header, and
eight staging credits); neither is made, and neither is shown to reach 3.72.

Sign-off of both levels from this RTL is open. The partition's four audit
checks need a whole run with the raised patience (alone they had not
ended after 68 minutes when run rel-4a was stopped), and the top's whole run, stopped in rel-4, must run to its end.
Until then the top's bench, coverage, gate-level, mutant, power, IR, DRC,
routing, audit, levels and goals checks have not run on this RTL, and the
two rate rows have not been seen against the top's goals check.

Open and not in `signoff/pending`, since no sign-off check measures them:

- Mutant survivors. In the partition (rel-4), 9, 13, 19 and 25 of the
  all-modules draw and 94 and 97 of the control draw, the same mutants as
  95 and 98 of rel-3 under new numbers. None shows at the ports under
  stimulus that the specification allows, by the reasoning and cycle traces
  of records mut-3, top-35 and mut-5, which are not proofs. Each has an RTL
  assertion of the intended behaviour that catches it in RTL runs (25 only
  with the transmit FIFO held full), but sign-off's mutant check strips
  assertions, so they count as survivors there. The top's mutants have not
  run on this RTL (7 and 28 survived in rel-3).
- Testbench weaknesses: the reference model accepts either `fence_error`
  value for writes to a link around its failure, so lost-write flags are
  judged exactly only in the cases that check them (record mut-4); nothing
  checks that the scheduler reports `init_sent` within the 32-cycle sent
  guard, nor that an end comes up only after sending an init flit with the
  acknowledge set (record mut-5). A write that the top counted and the
  partition answered with status 1 is also reported lost at its domain's
  next fence. The `overrun` run, which shows lanes aligned out of step after
  a lane buffer overflow, finds the defect only at `MARKER_INTERVAL` 1024
  in most draws (at 64 to 127 the next marker shows the wrong alignment
  before the link comes up), and it is outside the sign-off list, so
  sign-off's mutants and gate-level runs do not run it (record fn-2).
- The testbench runs took 132 s in the partition's bench check (rel-4),
  against 59 s in rel-3 and the 40 s that sign-off suggests. The workload
  run's random windows and the errors run's completion cases add simulated
  time, and other runs loaded the machine during the first part of that
  check. Sign-off repeats the runs for gate-level runs and mutants, so the
  partition's whole run took 120 minutes against 66 in rel-3.
- CI passed from a clean clone at commit 305fff5 (record ci-5, 32 steps) in
  63 minutes against an aim of 30. The longer `errors` and `workload` runs
  and the new `overrun` run add to it; CI has not been run on this commit
  here.

Closed since the last version of this page: the two partition defects of
record fn-2 (completions lost at a link down, lanes out of step after an
overflow), with cases that fail on the RTL of commit b65f1e8 and pass with
the mend; the workload figures now judge the random windows too.

RTL freeze was declared at commit 9cb9101. Since then the RTL has changed in
assertions (runs mut-3 and mut-5), in one line of the egress queue (commit
2e9bc04, a defect found by the testbench run `recovery_held`), and in the
decoder's completion queue and in deskew (commit 865cc78, record fn-2).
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
    make bench-resets       # reset and overrun runs beyond the sign-off bench (and -selftest)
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
handoff-1). In the clean clone of run rel-4, `make handoff gray-report
HANDOFF_THREADS=2` built them from layouts link-15 and top-42 and read each
back with no failure, in 7 minutes. Those layouts have no SIGNOFF PASS yet.
