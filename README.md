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

![Routed top, layout top-40: four partitions on the north edge, top logic in the strip below, the counter memories under the supply columns](doc/layout_celle_d2d.png)

The design is **not signed off**: only a SIGNOFF PASS of the machine's
`signoff` command at both levels signs it off, and neither level has one.
Every figure below comes from run rel-1, one `make signoff` from a clean
clone of commit b2a9589 (layouts link-14 and top-40), unless its row names
another run. The partition's whole run passes 26 checks, gate-level
simulation (24 of 24) and mutants (26 of 30) among them, and fails only on
its pending row for mutants, which the run found stale; the row is removed,
and the partition needs a whole run without it. The top's whole run (rel-1, run again by hand in the same clone after a full disk stopped the first one) passes 26 checks, among them slack (setup +22.4 ps, hold +7.9 ps), IR (1.55% and 1.69%), DRC, LVS, routing, power (202 mW), coverage, gate-level simulation (24 of 24), mutants and the constraint checks; it is open on levels, which reads the partition's run. It fails electrical at one pin, the wire of `u_link3/rsp_data[152]` at 334.2 ps against 320 ps. The flow buffers such a wire beside the partition pin since commit a651766; on that layout (top-41) sign-off's electrical check alone passes 13 of 13 and the flat timing check passes, but no whole run has been made of it. The own checks pass on layouts link-14 and top-40 (run checks-10).

## Release 1.0

Release 1.0 is declared at commit b2a9589, the commit of run rel-1, with the
documents brought up to that run at the commit of this page; the release
note is `doc/release.rst`. It is not signed off. Of the three exit criteria,
the Gray report (worst bit 181.9 ps, skew 53.1 ps, run handoff-3) and the
workload run (3.7120 and 3.7193 cycles per flit, fences in 5 cycles) are met;
sign-off at every level is not.

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Partition size | about 76,000 instances (synthesised logic) | 71,772 synthesised, 91,273 routed | rel-1 | met; routed size by part in the specification |
| Top size | about 30,000 instances (synthesised logic) | 31,692 synthesised, 55,386 routed (hold cells, bus repeaters, port buffers, taps) | rel-1 | met; routed size by part in the specification |
| `LANE_BUFFER_DEPTH` | 4 to 16, nearest the size | 16 | link-2 | set |
| core_clk setup and hold, partition (SS and FF, 5% OCV) | >= 0 | all 45 slack items pass (setup +21.8 ps, hold +3.5 ps) | rel-1 | met |
| core_clk setup and hold, top (SS and FF) | >= 0 | all 39 slack items pass (setup +22.4 ps, hold +7.9 ps) | rel-1 | met |
| Static IR | 1.0% partition, 2.0% top | partition 0.22%; top 1.55% on VDD and 1.69% on VSS, with the partitions at 35.0 mW each | rel-1 | met |
| DRC, LVS, electrical, routing | sign-off checks | partition: all pass; top: DRC, LVS and routing pass, electrical fails at one pin (334.2 ps against 320 ps; fixed in the flow since, layout top-41, electrical alone 13 of 13) | rel-1 | open at the top |
| Flat timing, top with the partitions (own check) | >= 0 in modes func and shift, SS and FF | all four sessions pass | checks-10 | met |
| core_clk insertion / skew (own check) | 650 ps / 120 ps | 617.3 ps / 60.0 ps flat at SS | checks-10 | met |
| core_clk to a partition pin / inside it | 390 ps / 260 ps (derived in the specification) | up to 364.2 ps / 247.5 ps at SS (259.5 ps alone) | checks-10 | met |
| Lane and tx insertion / skew | 380 ps / 60 ps | 207.6 ps / 11.2 ps flat at SS | checks-10 | met |
| Gray bus bit delay / skew | 480 ps / 200 ps | 181.9 ps / 53.1 ps at SS, 84.3 ps / 25.0 ps at FF, all 72 buses flat | checks-10, handoff-3 | met |
| SLVT share | <= 35% | 8.4% partition, 16.0% top | checks-10 | met |
| `tx_cycles_per_flit` / `rx_cycles_per_flit` | <= 3.72 | 3.7120 / 3.7193 on streaming traffic | rel-1 bench | met |
| Fence release | <= 6 cycles | 5 in every trial | rel-1 bench | met |
| Coverage | 90% of lines and branches | passes at both levels | rel-1 | met |
| Gate-level simulation | sign-off `gatesim` | partition 24 of 24; top 24 of 24 | rel-1 | met |
| Mutants | 26 of 30, 14 of 20 in control | partition 26 of 30 and 18 of 20; top passes (survivors 7, 28 and 106 of the draws) | rel-1 | met |
| Scan chains | <= 1,000 flops of one clock | 32 chains in the partition, 144 at the top, all shift | rel-1 | met (scan shift on the same layouts in the working build) |
| Control outputs after reset | no X or Z | 86 of 86 known after release (reset run on the same layouts in the working build) | rel-1 | met |

## Status

Open, and listed in `signoff/pending`:

- Levels: the top's levels check reads the partition's last whole run,
  which failed on its stale pending row alone. A whole run of the partition
  without that row, then of the top, closes it.
- Electrical at the top: in run rel-1 the wire of `u_link3/rsp_data[152]`
  reached 334.2 ps at SS against 320 ps. The repair stage now buffers a
  partition output pin's long wire beside the pin (commit a651766, layout
  top-41); sign-off's electrical check alone passes there (13 of 13) and
  the flat timing check passes, but a whole run is still to be made.

Open and not in `signoff/pending`, since no sign-off check measures them:

- With uniformly random line addresses the port accepts 0.728 writes a
  cycle against 0.808 with full groups, and 0.782 with streaming addresses
  (run rate-1): head-of-line blocking leaves the other links short of
  headers, and the scheduler then sends groups of one or two writes. Run
  rate-1 proposes two RTL changes (a third slot without a spare header, and
  eight staging credits), not made. The rate figure is measured on
  streaming traffic.
- The line store holds at most about 19 of its 64 lines, since the 16
  header credits bound it (record top-35). Mutant 19, an upper line store
  macro enabled in every idle cycle, writes only free slots for that reason
  and survives; 9, 13 and 25 survive as well, each with no effect at the
  ports by the reasoning in `runs/top-35.rst`, which is not a proof. In the
  control draw 95 and 98 survive. 95 changes no output, and 98 and 25 show
  at the ports only when an init flit waits for transmit FIFO room past the
  sent guard or its spacing, which needs a stopped transmit clock (record
  mut-5). RTL assertions catch 95 and 98 in every run and 25 with the FIFO
  held full, but the sign-off strips assertions.
- The testbench runs take 55 s in the partition's bench check, over the
  40 s that it suggests.

Closed since the last version of this page (record top-35): the core clock
insertion (661.0 to 617.3 ps: the root buffer before each level's test mux
taken out), the errors run's failure with seed 2 (the check took a far end
holding one credit with a read answer waiting as not out of credits; a read
answer takes two), a defect in the egress queue found by testbench run
`recovery_held` (after a link came up again with error answers still held,
the scheduler sent queued writes in the new epoch and a header flit with
one data flit short; fixed in the RTL, and the errors run now covers it),
two repair rounds in the layout flow, and the shift clock's lead at the
partitions' pins.

RTL freeze was declared at commit 9cb9101. Since then the RTL has changed in
assertions (runs mut-3 and mut-5) and in one line of the egress queue (the fix above,
commit 2e9bc04). `runs/table.rst` lists the layouts, and `runs/*.rst`
records each run that decided something; `runs/signoff/` keeps excerpts of
the sign-off runs.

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
