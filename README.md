# hmb_engine

The HMB access engine caches an SSD controller's mapping table, which lives in
a 1 MB window of host DRAM, for four FTL lookup engines. Clients read and write
64-bit entries over valid/ready ports; 128-byte lines move to and from the host
over a 128-bit AXI4 master, and every line from the host is checked against an
on-chip CRC-32 and sequence tag before a client sees it. The block is flat, in
ASAP7 at 1.0 GHz, with 14 SRAM macros (2 tag, 8 data, 4 integrity).

A0 is the frozen design. B0 is A0 with two functional ECOs made as scripts on
A0's routed database: ECO1, a starvation cap in the arbiter, and ECO2, a
first-failure capture read through the register block. Both keep A0's
outline, pins, clock tree and the place of every A0 cell. B1 changes the
starvation cap from eight losses to four, on B0's routed layout in the wiring
layers alone.

**What is laid out.** The figures below come from commit c4f0bd2 (run
R37), whose A0 sources are this commit's. Its A0 is laid out and signed
off: `signoff` gives SIGNOFF PASS (29 checks) and the project's checks
pass. Run R38, one `make signoff` of 7293f34 from an empty build folder,
gave the same A0 with the same figures and views. The design is **not
signed off**. ECO1 of these sources was laid out in run R39 on R38's A0:
its patch adds 246 cells against the limit of 300 per ECO, and its sign-off
failed on setup (-17.4 ps on 8 endpoints) and 14 M2 rule markers beside new
flops, while the project's checks found a broken scan chain and three
spares too far from the arbiter (run record ECO1 within its cell limit, run
R39). Run R40 found the cause of each in the patch, the ECO session and the
ECO route, and this commit mends them, as shown on trials of ECO1 on the
flow's routed database (run record ECO1's scan chains, spares, session and
held wires, run R40). ECO1 has not been laid out again on A0 with these
mends, and the ECO route's change can alter A0's timing ECO, so A0 too must
be signed off again. The B0 and B1 layouts, figures and views in this
repository are therefore those of release 1.1, run R26 of commit af60449,
made on release 1.1's A0, and they still have the faults that the table
marks.

| fault found at release 1.1's ports | revisions of release 1.1 | mended in | laid out and signed off |
|---|---|---|---|
| 1. B1's forced grants take every freed fill-table entry, so a request parked on a full fill table waits while other ports stream | B1 | ECO1 patch | no (laid out in R39, not signed off) |
| 2. B1 livelocks once input stops: fills of one set's lines go on and no request is answered | B1 | ECO1 patch | no (laid out in R39, not signed off) |
| 3. a core and a register reset that overlap by an edge clear the AXI slices while the interconnect runs | A0, B0, B1 | A0 RTL | A0 (R37); not B0, B1 |
| 4. with every victim dirty and W 42, one write gets no fill for about 13,000 cycles | A0, B0, B1 | A0 RTL | A0 (R37); not B0, B1 |
| 5. a forced grant evicts a freshly filled line before its fill-woken slot replays | B0, B1 | ECO1 patch | no (laid out in R39, not signed off) |
| 6. line fills fall below 125 per 1000 cycles inside the host latency bound of 50 cycles | A0, B0, B1 | A0 RTL | A0 (R37); not B0, B1 |
| 7. `FIRST_FAIL` names the second line to fail when two final failures meet | B0, B1 | ECO2 patch | no (laid out in R39, not signed off) |

Each fault has its test in the testbench, which fails on the RTL before its
mend and passes at this commit on the revisions that it concerns (second
table below).

![A0's final layout from run R37 without the M8 and M9 straps: placed cells in blue, the 14 SRAM macros in grey along the south edge and at the centre](runs/layout_a0_r37.png)

## Targets and results

A0's column is run R37 (run record Layout of the mended RTL): the flow to
GDS (`make final FLOW_CORES=11`), A0's timing ECO in two passes on the
routed database (`make eco-a0`) and `make signoff-a0 SIGNOFF_ARGS=--record`,
which builds the views, runs `signoff run` and the project's checks. R38's
`make signoff` gave every figure of that column again. The
B0 and B1 columns are release 1.1's run of record R26 (one `make signoff
FLOW_CORES=11 SIGNOFF_ARGS=--record` of af60449 from an empty build folder,
run record Sign-off, run R26), which gave SIGNOFF PASS on ECO1 (29 checks),
B0 (30) and B1 (30), and `signoff run --release` SIGNOFF PASS on B0 and B1
(31 checks each). The SRAMs have typical views only, so every slack, the
power and the IR drop are estimates.

| target | specification | A0, R37 (c4f0bd2) | B0, R26 (af60449, release 1.1) | B1, R26 (af60449, release 1.1) | state |
|---|---|---|---|---|---|
| read hit latency, uncontended | at most 6 cycles | 6 cycles | 6 cycles | 6 cycles | met (bench, goals) |
| read hits | 1000 per 1000 cycles | 1000 | 1000 | 1000 | met |
| write hits | 500 per 1000 cycles | 500 | 500 | 500 | met |
| line fills, host latency 24 cycles | 125 per 1000 cycles | 125 | 125 | 125 | met |
| write-backs, host latency 24 cycles | 125 per 1000 cycles | 125 | 125 | 125 | met |
| faults at the ports | none with input that the documents allow | faults 3, 4 and 6 mended | faults 3 to 7 | faults 1 to 7 | met on A0; not met on B0 and B1 |
| setup, `clk` 1.0 ns | SS, 30 ps uncertainty, 5% and 10% derates | +12.7 ps | +3.8 ps | +3.9 ps | met |
| hold | SS, TT and FF | +28.7 / +16.6 / +8.6 ps | +27.1 / +16.8 / +5.5 ps | +27.1 / +16.8 / +5.5 ps | met |
| slew | Liberty's 320 ps | no pin over | no pin over | no pin over | met |
| clock-pin slew, port skew | 60 ps at TT, 50 ps | 36.1 ps; 26.4 ps at SS | 39.5 ps; 35.2 ps at SS | 39.5 ps; 35.1 ps at SS | met |
| cells | about 50,000 (sign-off's bar: 1.5 times the 100,000 planned) | 45,995 counted by sign-off; 59,259 placed | 45,595 counted by sign-off; 58,239 placed | 45,595; 58,239 placed | met |
| ECO size | at most 300 cells added or moved per ECO | | release 1.1: ECO1 130 added, ECO2 170 added, 0 moved. This commit's ECO1: 246 cells added by the patch, 0 moved, and `eco_cells` met at sign-off (R39); ECO2 184 added (R39, not signed off) | release 1.1: 0 added, removed, moved or resized | met by ECO1 (R39) |
| frozen | clock tree, placement, pins, pin order, outline; B1 also base layers | | release 1.1: ECO1 and ECO2 pass `frozen` | release 1.1: passes with base layers | met in release 1.1 |
| outline | 336.96 x 211.41 um die | unchanged | unchanged | unchanged | met |
| routing, DRC, LVS | M1 to M7, no marker | 0 router markers; drc (on the deck's window sample), lvs and routing pass | 0 router markers; drc (on the deck's window sample), lvs and routing pass | the same | met |
| SLVT share | at most 25% of cells | 12.0% of 59,259 cells | 10.6% of 58,239 cells | 10.6% of 58,239 cells | met |
| power | from the workload at TT | 78.9 mW | 79.1 mW | 79.1 mW | measured |
| static IR drop | 2.5% per rail | 1.58% VDD, 1.58% VSS (11.1 mV) | 1.59% VDD, 1.59% VSS (11.2 mV) | 1.59% (11.2 mV) | met |
| bench coverage | 90% of lines and branches | 99.5% of lines, 98.9% of branches | release 1.1: 100% of lines, 99.8% of branches; this commit: 99.5%, 99.0% | release 1.1: 99.7%, 99.3%; this commit: 99.5%, 98.8% | met |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | release 1.1: 29 of 30, 19 of 20; this commit: 30 of 30, 19 of 20 | release 1.1: 29 of 30, 19 of 20; this commit: 30 of 30, 19 of 20 | met |
| gate-level simulation | every run passes on both netlists | 24 of 24 | 24 of 24 | 24 of 24 | met |
| RTL match | final netlist equals the RTL | `rtl` and `equiv` pass; `rtl` rests on random cycles for 553 of 26,348 points | `rtl` and `equiv` pass; `rtl` rests on random cycles for 548 of 26,384 points | `rtl` and `equiv` pass; 549 of 26,380 points on random cycles | met |
| scan, reset | every chain shifts; no X after reset | 8 chains, 8,110 flops; reset-x passes | 8 chains, 8,123 flops; reset-x passes; FIRST_FAIL register testbench passes | 8 chains, 8,123 flops; reset-x passes; cap proof at four losses passes | met |
| hand-off views | LEF, Liberty at SS/TT/FF equal a fresh build | `views/a0`, `rebuilt` 4 of 4; all 1,157 model figures within the check | `views/b0`, release 1.1's, `rebuilt` 4 of 4 in R26 | `views/b1`, release 1.1's, `rebuilt` 4 of 4 in R26 | met on A0; B0 and B1 are release 1.1's |
| release | `signoff run --release` | not run on R37 | SIGNOFF PASS, 31 checks, on R26's layout | SIGNOFF PASS, 31 checks, on R26's layout | open for A0 |
| CI time | 20 minutes | 479 s for the landing of c05a92a | | | met |
| run time | at most 5 h for `make signoff` of A0, ECO1, B0 and B1 | not run at this commit; 4 h 05 min for release 1.1 (R26) | | | open |

The mended RTL of this commit in the bench, with each fault's test run on
the RTL before its mend and after it (runs R27, R32 to R35 and R37):

| target | specification | this commit | RTL before the mend | state |
|---|---|---|---|---|
| AXI4 through overlapping resets | the master clears only in a chip reset | `chip_reset +overlap` passes on A0, B0 and B1 | release 1.1 fails on all three (a VALID withdrawn) | met (bench) |
| forward progress, forced eviction | every request answered within the bound of the design decisions | the starved read of `starve +progress` and the fresh-entry rounds of `+progress_part=fresh` pass on B0 and B1 | release 1.1 fails the first on B0 and B1; 2fa813a fails the second on B1 (3,151 cycles against 3,151 after 27 rounds), and the bench does not reach that case on B0 | met (bench) |
| forward progress, full write-back tracker | the same | `starve +tracker` (every victim dirty, L 24 and 40 at W 42, and L 24 at W 60 with 12,000 cycles of traffic) passes on A0, B0 and B1 | 2fa813a: a write waits 4,188 cycles against 1,170 (A0, L 24, W 42), 3,985 on B0; 38e3542: a B1 write waits 9,562 cycles against 1,188 at W 60 | met (bench) |
| forward progress, full fill table with forced grants | the same | test 20 (`latency +eco +lone_port`) passes on B0 and B1; port 1's longest wait 92, 100 and 100 cycles on B0 and 117, 117 and 116 on B1 (bounds 1,152, 1,152 and 1,508) | c414e6b's B1 fails: a read waits 9,690 cycles; the write at L 44 waits 11,987 (scratch copy); the write at L 24 passes there (119), and c414e6b's B0 passes | met (bench) |
| line fills inside the host latency bound | 125 per 1000 cycles up to L 50, with every victim dirty and with every victim clean | 125.0 up to L 50 on A0, B0 and B1, dirty and clean | 2fa813a: 117.65 at L 50 dirty, 121.2 clean | met (bench) |
| `FIRST_FAIL` order | first line to fail its final re-read | order case passes on B0 and B1 | release 1.1 reads 0xc0001901 for 0xc0001900 | met (bench) |
| bench coverage, mutants | 90%; 85% of 30, 70% of 20 | A0 (R35, same sources): 99.5%, 98.9%, 30 of 30, 18 of 20; B0 (R37): 99.5%, 99.0%, 30 of 30, 19 of 20; B1 (R37): 99.5%, 98.8%, 30 of 30, 19 of 20; every survivor is the change of a proof's must-fail copy | | met |
| layout and sign-off of ECO1, B0 and B1 | SIGNOFF PASS, at most 300 cells per ECO | ECO1 laid out (R39): 246 cells, SIGNOFF FAIL with 26 checks passed (setup -17.4 ps, 14 M2 markers, the pending row of `eco_cells`), scan chain 3 broken; ECO2 and B1 laid out on it, not signed off. ECO1's patch at this commit on the flow's routed database (R40, not A0's layout): 246 cells, 8 whole chains, spares within 15.2 um | | open |

## State

Closed:

* **A0 of c4f0bd2** (whose RTL is this commit's): the flow to GDS with no router marker, A0's timing ECO in two passes on the routed database (`make eco-a0`) and `make signoff-a0` in run R37 give SIGNOFF PASS with 29 checks and `rebuilt` 4 of 4 against `views/a0`, and scan shift (8 chains, 8,110 flops), four-state reset simulation, the proofs with their must-fail copies and the layout checks pass. Faults 3, 4 and 6 are mended in this layout. The first ECO pass left hold at FF 2.5 ps short on the scan links behind a clock gate that it had upsized, which the second pass repairs with the first pass's own extraction (run record Layout of the mended RTL, runs R36 and R37).
* **A0 from a clean checkout**: R38's `make signoff` of 7293f34 built A0
  from an empty build folder, with the flow on 11 threads and `make eco-a0`,
  and `signoff-a0` gave SIGNOFF PASS with every figure and view of R37 and
  the project's checks passing (run record Sign-off from a clean checkout,
  run R38).
* **Release 1.1** (run R26 of af60449, its run of record): one `make
  signoff` from an empty build folder built and signed off A0, ECO1, B0 and
  B1 in 4 h 05 min, with `rebuilt` 4 of 4 on each revision, and `signoff run
  --release` passed on A0, B0 and B1. Its B0 and B1 are the ones delivered
  today, with faults 3 to 7 (B0) and 1 to 7 (B1).
* **The mends and their tests**: each of the seven faults has a test in the
  project's testbench that fails on the RTL before its mend and passes at
  this commit on every revision it concerns, and every run of the A0, B0 and
  B1 benches passes. The proofs, the ECO proofs (the cap at eight and four
  losses, the keep of ECO1's tag pipeline) and their must-fail copies, and
  the Murphi and pipeline models pass on these sources (runs R27 and R32 to
  R35).
* **B1 is metal-only**: in release 1.1, four spare XOR2 gates beside the
  arbiter are wired in and no cell is added, removed, moved or resized; the
  B1 stage repeats byte for byte (R25).
* **The ECO stages repeat** byte for byte from one start (`make
  eco-repeat`, R22 and R25, on release 1.1's layouts).

Open:

* **ECO1 fits its ECO budget; its layout on A0 is not yet rebuilt with
  the mends of its sign-off misses.** ECO1 holds the filled ways by set
  (Fresh ways in the specification), keeps A0's reservation, result and
  allocation as nets that its terms join, and the patch adds 246 cells, 30
  flops and 216 gates, with 81 gates of A0 removed. R39's layout of it on
  R38's A0 failed sign-off on setup (-17.4 ps on 8 endpoints into the
  clock-gate enables of the fill table) and 14 M2 rule markers beside the
  new `held_set` and `held_way` flops, and the project's checks found scan
  chain 3 broken and three arbiter spares 21.5 to 23.0 um from the arbiter's
  centre. At this commit:
  * the patch leaves a moved net its scan loads and places each new flop by
    its own unit; on the flow's routed database (R40) all 8 chains run
    whole and the farthest arbiter spare stands 15.2 um from the centre;
  * the ECO session repairs and places again until its placed timing
    reaches 5 ps, up to six rounds, and stops where setup or hold is still
    negative; on the flow's routed database it reached +4.9 ps after five
    rounds and no more in the sixth, so a layout of ECO1 may still end
    short of the 5 ps aimed for;
  * the ECO route releases held nets beside the upper-layer pins and
    obstructions of new, moved or resized cells, which the router never
    judges, and its route check fails where one is left that close.
  None of this has been laid out on A0 and signed off yet: ECO1, B0 and B1
  are not signed off, so faults 1, 2, 5 and 7 are mended only in the patches
  and in R39's unsigned layouts, and the delivered B0 and B1 are release
  1.1's. ABC neither proved the patch equal to ECO1's netlist nor found a
  difference in 300 s; sign-off's `equiv` and `rtl` passed on R39's layout.
  The `[frozen]` except list of ECO2 still names release 1.1's cells, since
  ECO2's patch on the new ECO1 has not run.
* **A0 must be signed off again.** The ECO route now also releases held
  nets beside resized cells, and in the first pass of A0's timing ECO of
  R40 it released 10 nets beside resized clock gates, so A0's layout can
  differ from R37's, whose figures and views this repository holds.
* **A0 has no release run at this commit** (`signoff run --release`), and
  no `make signoff` of one commit has built all four revisions since
  release 1.1.
* **Forward progress in B0 and B1 rests on an argument and the bench.**
  ECO1 keeps freed fill-table entries, ways and tracker entries for a port
  from its third park with the replay priority, but any lookup of that port
  that hits or waits for a fill ends the keep while its parked replay may
  still wait, and the keep can sit with one port while another holds the
  replay priority (design review, Review of the kept entries). The `starve`
  runs, the tracker trials and test 20 bound the waits seen, not all inputs.
  The pipeline model takes the keep at the first counted park, not the
  third, and has no held ways; it shows that the keep is
  safe and ends, not that it is needed. Test 20's write at L 24, W 24 does
  not fail on c414e6b's B1 in this bench (one of 18 scratch trials did), so
  only its read and its write at L 44 show the fault. Whether A0, which has
  no cap, can be held for good by such a split of its tracker keep was not
  decided; it ended in every run.
* **The keep costs fill rate where ports contend for one set.** While a
  port holds it, other ports' misses are retried in every set. In the
  review's scratch trials with every miss in one set, B1 made 1,411 fills
  against 1,435 before the mend; `review +fill_rate`, whose misses spread
  over the sets, keeps 125.0 up to L 50 on B0 and B1.
* **The rule for the cycle after a fill-woken write rests on the bench.**
  The pipeline model also passes with looser rules, so neither limit of the
  rule has a model mutant (model notes).
* **The host latency bound at QUEUE_DEPTH 2** is about 42 cycles, as the
  specification derives; the fill-rate traffic at that depth gives 125.0 at
  L 40 and 119.4 at L 45 (a scratch build, not a bench run).
* **The host must accept AW and W without waiting for R beats**, because a
  fill beat can wait for the W channel through its victim copy (interface
  and integration notes); the bench's hosts do, and no test shows the stop
  with a host that does not.
* The B1 livelock on five to twelve lines of one set with a newest-first
  host was not reproduced by the bench or by about 23,000 scratch trials on
  release 1.1; the starved read, which fails there, is the test of that fault.
* **B1 costs nine masks** (M1 to M5, V1 to V4) in release 1.1. A route held
  to M3 was not tried.
* **ECO1's `rtl` under load.** When its time-out strikes, the check prints
  only the 57 RTL registers without partner, not a time-out; `patience = 3`
  leaves more room (release 1.1).
* **Run time on a slower machine.** The aim of 5 h for `make signoff` was
  met once, in R26 (4 h 05 min); at R23's speed the make was estimated at
  about 5 h 15 min. At this commit A0's timing ECO runs twice, which adds the
  second pass (15 min in R37).
* Known weaknesses: the Liberty models' hold requirements are not compared
  with the block; each output's model has only the latest clock-to-output;
  `drc` runs its deck on 150 of 748 windows; `rtl` rests on random cycles for
  about 550 points of the integrity write data, and on release 1.1's ECO1
  and B0 it notes 361 points always X in the RTL's random cycles, which
  four-state simulations did not reproduce; the patch's own ABC proof stops
  after 300 s and leaves the proof to sign-off; the patch builds logic from
  the fewest cells that match by signature, with no regard to depth, and
  the functional ECO session's repair sees its own estimate, 14 to 38 ps
  more hopeful than the placed timing on ECO1 (R40), and closes the rest by
  rounds whose widened sizing margins resized 188 start cells in that trial,
  each of whose nets is then routed again; the ECO session times the held nets that its global route releases
  with their old wires.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; macros, clock gates and reset synchronizers behind wrappers |
| `tb/` | self-checking top-level testbench and behavioural macro models |
| `model/` | Python reference model, Murphi protocol models |
| `tests/cases/` | inputs for the reference model, CRC vectors |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, pins, scan, placement, clock tree and routing scripts on OpenROAD-flow-scripts, and the layout checks |
| `verif/` | scan shift simulation of the final netlist, four-state reset simulation, formal proofs on the client port and the data banks |
| `eco/` | B0 and B1 patches (`eco1.patch`, `eco2.patch`, `b1.patch`), their proofs, register testbench and checker testbench, and the spares that B1 uses |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | run table, run records, layout picture and report excerpts |

## Tools

The project needs the `signoff` command (version 1.6d), which is the
project's sign-off: only its SIGNOFF PASS signs the design off. It also needs
Verilator 5, Icarus Verilog 12 or later, Yosys with read_slang, SymbiYosys with Yices 2, OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, KLayout, Python 3.11, and rumur for the
Murphi models.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test: all bench runs, signoff's lock, design, bench, coverage and mutant checks, the reference model's cases, the formal proofs and their must-fail variants, B1's cap proof, checker rule and monitor with their must-fail copies, ECO1's keep proof and its must-fail copy, synthesis through global placement with its checks, and `signoff run --early` on the placed database; `.ci/run` starts these steps side by side (725 s in CI at a911e6e) |
| `make sim TEST=workload` | one testbench run |
| `make model` | both Murphi models (outside CI) |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow in `build/flow`, each stage restarting from the first whose inputs changed |
| `make eco` | the ECO stage on a routed database (`ECO_FROM` to `ECO_VARIANT`): repairs timed as sign-off times them, a route of the changed nets with every other wire held, and a new final database in `build/flow` |
| `make eco-a0` | A0's timing ECO: `make eco` on the flow's database (variant `eco_first`), then again on that pass's routed database with its own extraction (variant `eco`, the A0 layout) |
| `make eco-layout-eco1`, `make eco-layout-eco2` | the B0 functional ECOs: the patch of each revision's changed cones into the routed database of the one before, the ECO session with every start cell locked, and a route of the changed nets |
| `make eco-layout-b1` | B1, metal-only on B0's routed database: the changed logic on free spares, pins rewired, no cell added, removed, moved or resized, a route of the changed nets, and `make eco-masks`, the layers whose shapes changed |
| `make signoff` | A0 (the flow to GDS on 11 threads and `make eco-a0`), then ECO1, B0 and B1 on it, every ECO stage on 7 threads; for each revision the hand-off views where kept, the full `signoff run`, the scan, reset and proof checks and `make layout-checks`, and at the end each step's exit code and verdict lines (outside CI; 4 h 05 min in R26 for all four). An ECO patch over the limit of 300 cells goes on only where its size stands in `signoff/pending`. `SIGNOFF_REVISIONS=a0` builds and signs off A0 alone |
| `make eco-repeat REPEAT_STAGE=eco1` | one ECO stage (`eco`, `eco1`, `eco2` or `b1`) built twice side by side from the start in `build/flow`, and every result file compared (`make eco-repeat-selftest` feeds the comparison two bad copies) |
| `make verif` | scan shift simulation of the final netlist, the four-state reset simulation and `make proofs` |
| `make proofs` | the proofs behind mutant survivors 24 and 101, the earlier survivor 29 and survivor 109 of the control draw at ed789f3, the data-bank change proof, and their five must-fail variants (about 2 minutes) |
| `make hold-census` | the hold buffers of a database by the cause of their worst path |
| `make views` | GDS, netlist, SPEF, SDC, LEF abstract and Liberty models of one revision, each model checked against the block's own timing |
| `make eco-sim-eco1`, `make eco-sim-eco2`, `make eco-sim-b1` | the bench on a copy of the sources with the B0 or B1 patches applied, with the arbiter monitor |
| `make eco-proof-eco1`, `make eco-regs-eco2`, `make eco-proof-b1` | the proofs of the starvation cap at eight and at four losses and the FIRST_FAIL register testbench on those copies, each with a `-bad` variant; `make eco-monitor-b1-bad` runs the B1 bench on the B0 arbiter, which the monitor must stop |
| `make eco-proof-keep`, `make eco-proof-keep-bad` | the keep of ECO1's tag pipe (B0 and B1 leave the tag pipe as it is): after the third park of a port with the replay priority for a full fill table, no open way or a full tracker, no lookup of another port allocates a fill-table entry, and one that would gets a retry (k-induction, about 20 s); the `-bad` copy counts full-tracker parks alone, as A0 does, and must fail. `make eco-checks-eco1` runs both, in `make test` and ECO1's sign-off |
| `make eco-checker-b1` | the B1 AXI checker on six hand-made sequences (a late AR in a core reset, W beats ahead of their AW), four of which must fail |
| `make eco-patch-metal-selftest`, `make eco-masks-selftest` | the metal-only patch on a spare reach of 1 um and on ECO1 (which needs flops), and the mask report on a moved fill cell, each of which must fail |
| `make layout-picture` | a PNG of a final GDS without the M8 and M9 straps, with `LAYOUT_MARK` instances marked |
| `make layout-checks` | clock insertion and skew per corner, SLVT share, ECO spares, and outline and pins on the final database |
| `make layout-checks-selftest` | feeds each layout check a damaged input, which must fail |

CI runs `.ci/run`, which starts the prerequisites of `make test` side by side and fails if any fails.
