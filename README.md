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

![Routed top, layout top-48: four partitions on the north edge, top logic in the 100 um strip below, the counter memories under the supply columns](doc/layout_celle_d2d.png)

Only a SIGNOFF PASS of the machine's `signoff` command signs a level off.

The partition of this commit is signed off and the top is not. Commit 4c2e546 changed
the link's credit rules (every flit spends its own credit, a credit flit
may stand inside a group, the block returns single credits in idle slots)
and gave the top two response lines per partition (six response beats),
and commits 510a9ae and ae49bf9 took the response buffer's registers off
`rsp_ready` (records rate-6 and rel-6); the partition's RTL is unchanged
since commit 4c2e546. Since commit bc797f3 the testbench takes the credit
loop at the pins and its `loop` run sweeps both directions (record rate-8).
With that testbench, partition layout link-17 has SIGNOFF PASS (run rel-8),
all 28 checks that apply passing, mutants 26 of 30 and 18 of 20.
The top's layout top-48 (strip of 100 um and placement density 0.45 since
commit f2c25da, record strip-1) had its checks in two runs rather than one
whole run: DRC fails on two M6 pads of the top grid at a partition's edge
(Status, `signoff/pending`), the function run passes bench (52 of 52), coverage,
gatesim (24 of 24) and mutants (28 of 30, 20 of 20), the goals miss the
die area (194,110 um2 against 167,000, since the strip grew to 100 um) and
the two rate goals, and every other check passes (setup +21.4 ps, hold +4.2 ps, IR 1.59%, LVS). Rows that name rel-5
give figures of layouts link-16 and top-44 (RTL of commit 1480945), in which
the partition had SIGNOFF PASS and the top SIGNOFF OPEN on its two rate
goals alone; they are not figures of the current RTL.

## Releases

Release 1.0 was declared at commit 58b0ed9 (run rel-3, both levels SIGNOFF
PASS). Its partition RTL has two defects, mended at commit 865cc78 (record
fn-2): completions taken from a good header flit were lost when the link
went down before they had left the completion queue, and a lane buffer
overflow during alignment could leave the lanes out of step. Its rate
criterion was judged on consecutive line addresses only.

Commit 1480945, with both mends and the new layouts, is the candidate for release 1.1 (`doc/release.rst`), and is not declared a release: the top's whole run ends SIGNOFF OPEN on its two rate goals, which stand in `signoff/pending`, since the workload figures miss exit criterion 3 with uniformly random line addresses (the size of the miss is under Status). Every other check of both levels passes. The Gray report is within its limits at SS and FF (worst bit 199.7 ps, skew 65.6 ps, record rel-5).

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | link-17 (current RTL), testbench of commit bc797f3: SIGNOFF PASS, 28 checks pass | rel-8 | met |
| Sign-off, top | SIGNOFF PASS | top-48 (current RTL), in two runs, not one whole run: the layout, logic and timing run passes 20 checks and fails DRC (rule M6.W.3, 4 marker edges at partition u_link0's west edge, Status); the function run: bench 52 of 52, coverage, gatesim 24 of 24 and mutants pass; goals fail on the die area (194,110 um2 against 167,000) and on the two rate rows of `signoff/pending`. rel-5 (top-44): SIGNOFF OPEN on the two rate rows of `signoff/pending` alone | rel-8 | **not met** |
| Partition size | about 76,000 instances (synthesised logic) | 71,429 synthesised (sign-off's count), 88,533 routed (link-17) | rel-7 | met; routed size by part in the specification (rel-5) |
| Top size | about 30,000 instances (synthesised logic) | 36,665 synthesised at commit ae49bf9, 4,900 more than in rel-5 for the second response line of each partition; 61,919 routed (top-48, 906.6 x 214.1 um) | strip-1 | over the estimate by 22%, for function |
| Top die area (outline goal) | <= 167,000 um2 | 194,110 um2, 906.6 x 214.1 um (top-48, 100 um strip) | rel-8 | **not met**, Status; in `signoff/pending` |
| `LANE_BUFFER_DEPTH` | 4 to 16, nearest the size | 16 | link-2 | set |
| core_clk setup and hold, partition (SS and FF, 5% OCV) | >= 0 | all 45 slack items pass (setup +46.5 ps, hold +3.2 ps, link-17) | rel-7 | met |
| core_clk setup and hold, top (SS and FF) | >= 0 | all 39 slack items pass (setup +21.4 ps, hold +4.2 ps, top-48) | rel-7 | met |
| Static IR | 1.0% partition, 2.0% top | partition 0.18% on VDD and 0.17% on VSS at 35.5 mW (link-17); top 1.48% on VDD and 1.59% on VSS at 209.6 mW (top-48) | rel-8 | met |
| DRC, LVS, electrical, routing | sign-off checks | partition link-17: all pass (DRC on sign-off's 49 of 242 windows); top-48: LVS, electrical and routing pass, DRC fails on rule M6.W.3 (4 marker edges on sign-off's 401 of 2,002 windows) | rel-8 | partition met; top **not met** (DRC) |
| Flat timing, top with the partitions (own check) | >= 0 in modes func and shift, SS and FF | all four sessions pass (func SS setup +5.8 ps, func FF hold +1.6 ps) | rel-5 | met |
| core_clk insertion / skew (own check) | 650 ps / 120 ps | 639.9 ps / 91.1 ps flat at SS | rel-5 | met |
| core_clk to a partition pin / inside it | 390 ps / 260 ps (derived in the specification) | up to 381.4 ps / 259.9 ps in place at SS; 272.7 ps in the partition alone | rel-5 | in place met; alone **not met** (Status) |
| Lane and tx insertion / skew | 380 ps / 60 ps | 215.1 ps / 9.9 ps flat at SS | rel-5 | met |
| Gray bus bit delay / skew | 480 ps / 200 ps | 199.7 ps / 65.6 ps at SS, 93.2 ps / 31.8 ps at FF, all 72 buses flat | rel-5 | met |
| SLVT share | <= 35% | 6.4% partition, 14.5% top | rel-5 | met |
| `tx_cycles_per_flit` / `rx_cycles_per_flit` | <= 3.72 | 3.7329 / 3.8045 on the slowest link over consecutive and random lines (3.7120 / 3.7193 on consecutive lines alone), bench of commit ae49bf9; 3.8114 / 3.7967 in rel-5 | rate-6 | not met, bounds under Status; in `signoff/pending` |
| Full rate while the credit loop fits the buffer (requirement 6) | <= 3.72 at loops up to 40.96 ns, taken at the pins | consecutive lines, read delays 4 to 12 ns: every link whose loop fits at most 3.7148 in transmit (loops up to 40.5 ns) and 3.7151 in receive (up to 40.8 ns); past the buffer up to 3.9031 (loops 42.2 to 46.2 ns); bench run `loop` passes | rate-8 | met |
| Fence release | <= 6 cycles | 5 in every trial | rel-5 bench | met |
| Coverage | 90% of lines and branches | partition 99.1% / 98.1% (rel-8); top 99.2% / 98.2% (rel-5) | rel-8, rel-5 | met |
| Gate-level simulation | sign-off `gatesim` | partition 24 of 24; top 24 of 24 (top-48) | rel-8 | met |
| Mutants | 85% of 30, 70% of 20 in control | partition 26 of 30 and 18 of 20; top 28 of 30 and 20 of 20 | rel-8 | met; survivors under Status |
| Scan chains | <= 1,000 flops of one clock | 32 chains in the partition, 144 at the top (longest 963), all shift, none ends on a synchroniser's first stage | rel-5 | met |
| Control outputs after reset | no X or Z | 86 of 86 known after release | rel-5 | met |

## Status

`signoff/pending` holds four rows: the top's two rate goals, its die area and its DRC.

The top's outline goal (167,000 um2, four partitions at 68% in a row over
the strip) is missed: layout top-48 is 906.6 x 214.1 um, 194,110 um2, since
the strip below the partitions grew from 70 to 100 um in commit f2c25da
(record strip-1). The 70 um strip met the outline, but there the top
overflowed 2,975 gcell edges at its first global route and ended with 83
shorts. The goal was first read in run rel-8. A top that routes on the
smaller strip (fewer wires across its busiest cut, or the strip's logic
placed differently) is not made.

Requirement 3 asks for a flit every 3.72 core cycles on every link in each
direction, and requirement 6 for that rate while the credit loop fits the
buffer (40.96 ns). Since commit 4c2e546 every flit spends its own credit, a
credit flit may stand inside a group, the block returns single credits in
idle slots and the top takes six response beats from each partition
(record rate-6). Since commit bc797f3 the bench takes each link's loop at
the pins, as the specification's budget splits it, the far end's share and
the block's, each from a flit's arrival at one end to the arrival of the
flit that returns its credit (record rate-8). The figures below come from
the workload run's windows of record rate-8 (20 starts, far ends reading 4
to 12 ns after a flit's arrival); a link is judged where its own loop fits
the buffer.

- Consecutive lines: every judged link meets 3.72 in both directions (at
  most 3.7148 in transmit at loops up to 40.5 ns, 3.7151 in receive up to
  40.8 ns). Past the buffer the rate held up to a 10 ns read delay and fell
  at 12 ns, to 3.8988 in transmit and 3.9031 in receive, at loops of 42.2
  to 46.2 ns, where the far end's share was 26.6 to 31.2 ns against its
  18.7 ns of the budget and the block's at most 20.5 ns against its 22 ns.
  The sender's own figure (its outstanding credits times its flit interval)
  put those receive windows at 38.9 to 40.4 ns, since it leaves out the far
  end's wait to return credits in its header flits; records rate-6 and
  rate-7 judged by that figure and listed them as a miss. The bench's
  `loop` run sweeps both directions at read delays of 4 to 10 ns and judges
  every link whose loop fits; it fails on the RTL of commit e569cdf in
  three of three starts and passes on this RTL.
- Uniformly random lines: the judged links take up to 3.7398 core cycles a
  flit in transmit and 3.8038 in receive. The bench's own figures, in the
  workload run's windows of 2,000 cycles, are 3.7329 and 3.8045 for commit
  4c2e546 (3.8114 and 3.7967 in rel-5).

On random lines the request port issues in order, so a request whose link
has no header, line or staging credit holds every request behind it, also
those for other links, which then run short of headers and send smaller
groups (record rate-1). No write or read rate is promised beyond the flit
rate; the specification's Request port section gives typical figures
(0.807 writes and 0.811 reads a cycle on consecutive lines at the workload
run's read delay). Record rate-1 proposes two RTL changes (a third slot
without a spare header, and eight staging credits); neither is made.

The top of the current RTL is laid out but not signed off. Its first
layouts, top-45 and top-46, missed setup from `rsp_ready` into the response
buffer by 42.0 and 11.3 ps; both paths are registered since commit ae49bf9
(record rel-6). On the 70 um strip, layout top-47 overflowed 2,975 gcell
edges at its first global route, lost setup on the global routes (-578.8
ps before repair), took 3,436 hold buffers and ended with 83 shorts. The
routed top-46 carries 2,138 horizontal wires across its busiest cut, where
the strip was sized for 1,322 (record strip-1). With a 100 um strip and a
density of 0.45, layout top-48 (906.6 x 214.1 um) overflowed 25 edges at
its first global route and routed with no violation; the repair rounds end
at +14.7 ps setup and +6.5 ps hold in the flow's own timing.
Sign-off's electrical check first failed on six pins over the slew limit
(0.3463 ns against 0.32 ns), all behind weak scan flip-flops of the link
stages that drive a buffer 30 to 40 um away; since commit c3fe763 the repair
rounds give such a flop a buffer beside it for its far loads, and the check
passes (records strip-1 and rel-7).

Sign-off's DRC fails on layout top-48 (run rel-8, `signoff/pending`): rule
M6.W.3 flags two M6 pads of 0.544 x 0.576 um at x = 1.216 to 1.760 um, y =
204.3 and 208.6 um. There the top grid joins its west-edge M5 strap to the
M7 strap that runs over partition `u_link0`'s west edge, and the partition's
outline keeps the M6 strap out, so only the pads of the via stack are left.
The deck ran on 401 of the die's 2,002 windows, so the same pads may stand
at other partition edges; whether top-44, whose DRC passed in rel-5 on the
windows drawn there, had them was not looked at. The grid script is not changed yet; the mend (no M5 to M7
stack inside a partition's outline, or pads wide enough to pass) needs a new
top layout and its sign-off.

The partition's own clock check fails on its share alone: in layout link-16
the line store memory `u_line_low`'s clock pin, the tree's latest sink, is
272.7 ps after the partition's `core_clk` pin at SS when the partition is
timed alone, against the 260 ps share that the specification derives for it
(record rel-5). In place, with the top's tree driving the pin, the latest
sink in every partition is 258.5 to 259.9 ps after the pin and the block's
latest sink 639.9 ps, inside the 650 ps limit, and both levels' slack
passes. Moving the memory's clock pin to an earlier net of the partition's
tree needs a new partition layout and sign-off of both levels; it is not
made.

Open and not in `signoff/pending`, since no sign-off check measures them:

- The unit benches under `tests/unit`, outside CI and sign-off, were
  written for the credit rules before commit 4c2e546. The far-end model's
  own bench was brought to the new rules; the transmit path's bench, whose
  two credit checks were changed, ran seed 1 for over 40 minutes without
  ending and was stopped, so it is a listed miss, not investigated.
- Every `make` call that reaches the partition's views redoes the
  partition's second repair round and its views, with the same output,
  though no input changed (record rel-6); naming `build/d2d_link/eco.odb`
  with `make -o` avoids it. The cause in the flow's make rules is not found.

- Mutant survivors. In the partition (rel-8, as in rel-5), 9, 13, 19 and 25
  of the all-modules draw and 94 and 97 of the control draw, the same as in
  rel-4 and as 95 and 98 of rel-3. Mutant 27 (a bit of the egress queue's
  pop count that no input reaches) was proved equivalent by sign-off in
  rel-5 and rel-8; in CI (record ci-6) and in runs rel-6 and rel-7 that
  proof did not end within its CPU limit, the mutant counted as a survivor,
  and the partition's mutant check failed at 25 of 30. None shows at the ports under stimulus that
  the specification allows, by the reasoning and cycle traces of records
  mut-3, top-35 and mut-5, which are not proofs. Each has an RTL assertion
  of the intended behaviour that catches it in RTL runs (25 only with the
  transmit FIFO held full), but sign-off's mutant check strips assertions,
  so they count as survivors there. At the top (rel-5) 7 and 28 of the all-modules draw survive, the places of 7 and 28 in rel-3.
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
- The testbench runs took 206 s in the partition's bench check (rel-8),
  against 164 s in rel-7, 59 s in rel-3 and the 40 s that sign-off
  suggests. The loop run's eight long windows, the workload run's random
  windows and the errors run's completion cases add simulated time.
  Sign-off repeats the runs for gate-level runs and mutants, and the
  testbench builds took most of the partition's whole run (234 minutes in
  rel-8 beside two runs of the top, against 66 in rel-3).
- CI leaves out the partition's mutant check, which the partition's whole
  sign-off keeps (record ci-6). CI at commit 7791cf4 failed on it alone:
  25 of 30 caught, since sign-off's own proof of mutant 27 (a bit of the
  egress queue's pop count that no input reaches) did not end within its
  34 s CPU limit there, while here it ended within it in every run and
  the check caught 26 of 30. Whether the check passes in CI's environment
  is open. The top's mutant check, which CI keeps, draws over the
  partition's RTL too. The test command passed all 32 steps in 82 minutes
  in a fresh clone of commit 1bdbb3b here (record ci-6), against an aim of
  30; its longest step is the top's function run (78 minutes).

Closed since the last version of this page: the top of the current RTL
routes again, on a 100 um strip at a placement density of 0.45, with
sign-off's slack and electrical checks passing (records strip-1 and
rel-7); the partition's whole sign-off of link-17 ran to its end (rel-7).

RTL freeze was declared at commit 9cb9101. Since then the RTL has changed in
assertions (runs mut-3 and mut-5), in one line of the egress queue (commit
2e9bc04, a defect found by the testbench run `recovery_held`), and in the
decoder's completion queue and in deskew (commit 865cc78, record fn-2), and
in the link's credit rules and the top's response buffer (commits 4c2e546,
510a9ae and ae49bf9, record rate-6).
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
handoff-1). In run rel-5, `make handoff gray-report HANDOFF_THREADS=2`
built them from layouts link-16 and top-44 and read each back with no
failure, in 8 minutes. The partition's layout has SIGNOFF PASS, and the top's SIGNOFF OPEN on its two rate goals alone.
