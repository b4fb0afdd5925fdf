# hmb_engine

The HMB access engine caches an SSD controller's mapping table, which lives in
a 1 MB window of host DRAM, for four FTL lookup engines. Clients read and write
64-bit entries over valid/ready ports; 128-byte lines move to and from the host
over a 128-bit AXI4 master, and every line from the host is checked against an
on-chip CRC-32 and sequence tag before a client sees it. The block is flat, in
ASAP7 at 1.0 GHz, with 14 SRAM macros (2 tag, 8 data, 4 integrity).

Release 1.1 has three revisions on one outline. A0 is the frozen design. B0
is A0 with two functional ECOs made as scripts on A0's routed database: ECO1,
a starvation cap in the arbiter, and ECO2, a first-failure capture read
through the register block. Both keep A0's outline, pins, clock tree and the
place of every A0 cell. B1 changes the starvation cap from eight losses to
four, and it is made on B0's routed layout in the wiring layers alone: four
spare XOR2 gates beside the arbiter are wired in, and no cell is added,
removed, moved or resized. Release 1.1's figures below come from run R26,
its run of record: one `make signoff` of commit af60449 from a fresh clone
with an empty build folder, which built and signed off A0, ECO1, B0 and B1
in 4 h 05 min.

Since release 1.1, eight faults found at its ports have been mended in the
RTL, the ECO patches and the testbench, and the specification, interface
and integration notes describe the mended design. Overlapping core and
register resets no longer clear the AXI master while the interconnect runs
(A0, B0, B1). ECO1 keeps a freshly filled way from forced grants, also when
a forced lookup allocates the fresh entry again (B0, B1). A fill-table
entry's turn is L + 14 cycles, so line fills hold 125 per 1000 cycles up to
the host read latency bound of 50 cycles (A0, B0, B1). Parked slots are
woken at a write response, ahead of the free of its tracker entry, and
freed entries are kept for the port with the replay priority, and in the
bench's trials at a full write-back tracker no request waits past the
response bound (A0, B0, B1). In ECO1 that keep also holds freed fill-table
entries and ways, so forced grants no longer starve a port parked on a full
fill table (B0, B1). ECO2 captures
the first line to fail its final re-read (B0, B1). **The mended design is
not laid out or signed off.** The layout, view and sign-off figures below
are release 1.1's, from run R26 of commit af60449, whose RTL has these
faults. The mended RTL's figures are in the second table (run records
Mends of four port faults, run R27, Three more port faults and the ECO
route, runs R32 to R34, and Kept fill-table entries and ways, run R35).

![B1's final layout from run R24 (which R26 rebuilt byte for byte) without the M8 and M9 straps: placed cells in blue, the 14 SRAM macros in grey along the south edge and at the centre, and the four spare gates and four flops that B1 rewired marked in yellow](runs/layout_b1.png)

## Targets and results

Run R26 is one `make signoff FLOW_CORES=11 SIGNOFF_ARGS=--record` of commit
af60449 in a fresh clone with an empty build folder, nothing else running:
the flow to GDS, A0's timing ECO on its routed database, ECO1 on A0, ECO2 on
ECO1 (B0) and the metal-only B1 on B0, and for each revision the hand-off
views (A0, B0 and B1), `signoff run` and the project's own checks (run
record Sign-off, run R26). `signoff` gives A0, ECO1, B0 and B1 each
**SIGNOFF PASS** (29, 29, 30 and 30 checks; `record` is not applicable in a
run that writes the figures), with `rebuilt` 4 of 4 on A0, B0 and B1
against the committed views, the project's checks pass on each, and the
make ended with exit code 0 after 4 h 05 min 25 s. Every final database,
netlist, DEF and SDC it built is equal byte for byte to those of R23
(release 1.0.1's run of record) for A0, ECO1 and B0 and of R24 (B1's first
stage) for B1, its views to the committed ones, and the figures it recorded
to those already in `runs/signoff.csv`. `signoff run --release` on R26's layouts after the make gives SIGNOFF PASS on A0 (30 checks), B0 (31) and B1 (31), with `rebuilt` 4 of 4 and `record` passing on each. The SRAMs have
typical views only, so every slack, the power and the IR drop are
estimates.

| target | specification | A0, R26 (af60449) | B0, R26 (af60449) | B1, R26 (af60449) | state |
|---|---|---|---|---|---|
| read hit latency, uncontended | at most 6 cycles | 6 cycles | 6 cycles | 6 cycles | met (bench, goals) |
| read hits | 1000 per 1000 cycles | 1000 | 1000 | 1000 | met |
| write hits | 500 per 1000 cycles | 500 | 500 | 500 | met |
| line fills, host latency 24 cycles | 125 per 1000 cycles | 125 | 125 | 125 | met |
| write-backs, host latency 24 cycles | 125 per 1000 cycles | 125 | 125 | 125 | met |
| forward progress | every request answered | `test=starve`: 36 trials, each wait under its bound | ECO1's directed runs: no port waits more than eight losses; but a forced grant can evict a line just filled, and the starved read of R27's bench waits 3,151 cycles against a bound of 3,151 | directed tests 1 to 9 of B1; monitor: no port sees more than six grants to others; the starved read waits 3,049 cycles against a bound of 3,049 | not met in B0 and B1 (R27); mended in the RTL, not laid out |
| setup, `clk` 1.0 ns | SS, 30 ps uncertainty, 5% and 10% derates | +6.1 ps (flow alone -25.1 ps, fixed by the ECO stage) | +3.8 ps (ECO1 alone +3.1 ps) | +3.9 ps; the four rewired D pins +83 to +152 ps | met |
| hold | SS, TT and FF | +27.0 / +16.1 / +5.5 ps | +27.1 / +16.8 / +5.5 ps | +27.1 / +16.8 / +5.5 ps | met |
| slew | Liberty's 320 ps | no pin over | no pin over | no pin over | met |
| clock-pin slew, port skew | 60 ps at TT, 50 ps | 39.5 ps; 35.2 ps at SS | 39.5 ps; 35.2 ps at SS | 39.5 ps; 35.1 ps at SS | met |
| cells | about 50,000 (sign-off's bar: 1.5 times the 100,000 planned) | 45,021 counted by sign-off; 57,972 placed | 45,595 counted by sign-off; 58,239 placed | 45,595; 58,239 placed | met |
| ECO size | at most 300 cells added or moved per ECO | | ECO1 130 added, 0 moved; ECO2 170 added (124 by the patch, 46 by the ECO session), 0 moved | 0 added, removed, moved or resized; 4 spares used, 13 nets rerouted | met (goals) |
| frozen | clock tree, placement, pins, pin order, outline; B1 also base layers | | ECO1 and ECO2 pass `frozen` against the revision before | `frozen` passes against B0 with base layers; masks M1 to M5 and V1 to V4 changed | met |
| outline | 336.96 x 211.41 um die | unchanged | unchanged; LEF abstract equal to A0's | unchanged; LEF abstract equal to A0's | met |
| routing, DRC, LVS | M1 to M7, no marker | 0 router markers; drc (on the deck's window sample), lvs and routing pass | 0 router markers; drc (same sample), lvs and routing pass | 0 router markers; drc (same sample), lvs and routing pass | met |
| SLVT share | at most 25% of cells | 10.6% of 57,972 cells | 10.6% of 58,239 cells | 10.6% of 58,239 cells | met (`make layout-checks`) |
| power | from the workload at TT | 79.0 mW | 79.1 mW | 79.1 mW | measured |
| static IR drop | 2.5% per rail | 1.59% VDD, 1.59% VSS (11.2 mV) | 1.59% VDD, 1.59% VSS (11.2 mV) | 1.59% (11.2 mV) | met |
| bench coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | 100% of lines, 99.8% of branches | 99.7% of lines, 99.3% of branches | met |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | met |
| gate-level simulation | every run passes on both netlists | 24 of 24 | 24 of 24 | 24 of 24 | met |
| RTL match | final netlist equals the RTL | `rtl` and `equiv` pass; `rtl` rests on random cycles for 548 of 26,291 points | `rtl` and `equiv` pass; `rtl` rests on random cycles for 548 of 26,384 points | `rtl` and `equiv` pass; `rtl` rests on random cycles for 549 of 26,380 points | met |
| scan, reset | every chain shifts; no X after reset | 8 chains, 8,092 flops; reset-x passes | 8 chains, 8,123 flops; reset-x passes; FIRST_FAIL register testbench passes | 8 chains, 8,123 flops; reset-x passes; cap proof at four losses passes | met |
| hand-off views | LEF, Liberty at SS/TT/FF equal a fresh build | `views/a0`, `rebuilt` 4 of 4; all 1,162 model figures within the check | `views/b0`, `rebuilt` 4 of 4; all 1,162 model figures within the check | `views/b1`, `rebuilt` 4 of 4; all 1,162 model figures within the check | met |
| release | `signoff run --release` | SIGNOFF PASS, 30 checks, `rebuilt` 4 of 4, on R26's layout | SIGNOFF PASS, 31 checks, `rebuilt` 4 of 4, on R26's layout; ECO1 (not shipped) not run in R26 (30 checks on R23's) | SIGNOFF PASS, 31 checks, `rebuilt` 4 of 4, `record` 20 of 20, on R26's layout | met |
| CI time | 20 minutes | 646 s for the landing of af60449 | | | met |
| run time | at most 5 h for `make signoff` of A0, ECO1, B0 and B1 | 4 h 05 min for all four (R26) | | | met (once, on one machine) |

The mended RTL of this commit, whose A0 sources are those of d86a173 and whose
patches are those of 9f9c771: the bench on A0, B0 and B1 and the function
checks there (run R35), each
fault's test run on the RTL before its mend and after it, and flows of
earlier forms of the mended A0 to placement and global route:

| target | specification | mended RTL | RTL before the mend | state |
|---|---|---|---|---|
| AXI4 through overlapping resets | the master clears only in a chip reset | `chip_reset +overlap` passes on A0, B0 and B1 | release 1.1 fails on all three (a VALID withdrawn) | met (bench) |
| forward progress, forced eviction | every request answered within the bound of the design decisions | the starved read of `starve +progress` and the fresh-entry rounds of `+progress_part=fresh` pass on B0 and B1 | release 1.1 fails the first on B0 and B1; 2fa813a fails the second on B1 (3,151 cycles against 3,151 after 27 rounds), and the bench does not reach that case on B0 | met (bench) |
| forward progress, full write-back tracker | the same | `starve +tracker` (every victim dirty, L 24 and 40 at W 42, and L 24 at W 60 with 12,000 cycles of traffic) passes on A0, B0 and B1; in scratch trials up to W 100, before the write-back start hold, the longest wait is 473 cycles on B1 (bound 1,228) | 2fa813a: a write waits 4,188 cycles against 1,170 (A0, L 24, W 42), 3,985 on B0; 38e3542: a B1 write waits 9,562 cycles against 1,188 at W 60 | met (bench) |
| forward progress, full fill table with forced grants | the same | test 20 (`latency +eco +lone_port`: every way dirty, three ports streaming write misses, port 1 one request at a time) passes on B0 and B1; port 1's longest wait 92, 100 and 100 cycles on B0 and 117, 117 and 116 on B1 (writes at L 24, W 24, reads at L 24, W 24, writes at L 44, W 40; bounds 1,152, 1,152 and 1,508) | c414e6b's B1 fails: a read waits 9,690 cycles; the write at L 44 waits 11,987 (scratch copy); the write at L 24 passes there (119), and c414e6b's B0 passes | met (bench) |
| line fills inside the host latency bound | 125 per 1000 cycles up to L 50, with every victim dirty and with every victim clean | 125.0 up to L 50 on A0, B0 and B1, dirty and clean (fill turn L + 14; 123.1 at L 51) | 2fa813a: 117.65 at L 50 dirty, 121.2 clean; B1 123.35 at L 47 | met (bench) |
| write-backs in the workload | 125 per 1000 cycles | 125 on A0, B0 and B1 | 38e3542: 124.75 on B1 (a two-cycle slip of the write channel inside the window) | met (bench) |
| `FIRST_FAIL` order | first line to fail its final re-read | order case passes on B0 and B1 | release 1.1 reads 0xc0001901 for 0xc0001900 | met (bench) |
| bench coverage, mutants | 90%; 85% of 30, 70% of 20 | A0 (`make test-function`): 99.5% of lines, 98.9% of branches, 30 of 30 and 18 of 20; survivors 105 and 109 of the control draw are the changes of `proof-tag-enable` and `proof-whole-line`. B0 (the same function checks of `hmb_engine_eco2.toml`): 99.5% of lines, 99.0% of branches, 30 of 30 and 18 of 20; survivor 107 is the tag-enable change again, and survivor 94 (the keep never taken) fails the rule of `eco-proof-keep`. B1 (`hmb_engine_b1.toml`): 99.5%, 98.8%, 30 of 30 and 19 of 20 (survivor 107); test 20 kills 94 there | | met |
| setup of the mended A0's flow | release 1.1: +0.7 to +4.4 ps at placement, +28.2 ps at global route (R17) | R34 (38e3542, before the write-back start hold and the tracker keep's final form): +3.57 ps at placement before repair, +3.5 ps after; at global route +25.6 ps, TNS 0, hold +10.0 ps, overflow 0 (after the tree's repair -0.4 ps); R33 (9c75b09): -27.88 ps before repair, +0.2 ps after | R29 (edf8bd0's RTL): +11.0 ps at placement, +14.3 ps at global route | met at global route; detailed route not run |
| layout and sign-off of A0, ECO1, B0 and B1 | SIGNOFF PASS | not run on this RTL. R30 (2fa813a) stopped at the route check of A0's timing ECO with one marker on a clock net that keeps its non-default rule; the ECO route now routes such a net once more without the rule, and on R30's database that net then routed with 0 markers and the route check passed (R32) | | open |

## State

Closed:

* **A port parked on a full fill table is no longer starved by forced
  grants** (run record Kept fill-table entries and ways, run R35). In ECO1
  the keep of freed tracker entries now also counts parks for a full fill
  table or no way, and while a port holds it every allocating lookup of
  another port is retried, forced ones included, so B0 and B1 keep freed
  fill-table entries and ways for the parked port. Test 20 (`latency +eco
  +lone_port`) fails on c414e6b's B1 (9,690 cycles against 1,152) and passes
  on B0 and B1, every run of the A0, B0 and B1 benches passes, the function
  checks pass on all three (bench RTL time 16.6, 23.8 and 19.7 s against
  40 s), `eco-proof-keep` proves the keep rule on ECO1's tag pipeline with a
  must-fail copy, `make model` passes with the wider keep in its B0 copies,
  and the change was reviewed by reading and scratch runs (design review,
  Review of the kept entries). A0 is unchanged.
* **Three more port faults are mended in the RTL and the testbench** (run
  record Three more port faults and the ECO route, runs R32 to R34): line
  fills at 125 per 1000 cycles up to L 50 (`review +fill_rate`, now
  asserted up to 50 on every revision), a write starved at a full
  write-back tracker (`starve +tracker`, with trials at W 42 and 60), and a
  filled line evicted by a second forced lookup (`starve +progress
  +progress_part=fresh`, B0 and B1). Each test fails on the RTL before its
  mend (the fresh-entry case fails on B1 and is not reached on B0) and
  passes after it, and every run of the A0, B0 and B1 benches passes at
  this commit. The mends were reviewed by reading against the
  specification, with runs at the ports (design review, Review of the
  three mends); its high finding, B1's starved write at W 56 and 60, led to
  the tracker keep for the port with the replay priority, and its medium
  ones to the write-back start hold and the pipeline model's new slot
  rules. The proofs, the ECO proofs and the Murphi models pass on these
  sources, and `make model` and its thirteen mutants pass.

* **Four port faults of release 1.1 are mended in the RTL and the
  testbench** (record Mends of four port faults, run R27). The bench has one
  test per fault, each attached to an existing run: `chip_reset +overlap`,
  the starved read of `starve +progress`, `review +fill_rate` and the order
  case of `latency +eco` (alone with `+first_fail_order`). With the same
  bench, each fails on release 1.1's RTL and passes on the mended RTL, and
  every run of the A0, B0 and B1 benches passes. The function checks of A0
  pass, the proofs, the ECO proofs and checker testbench, the register
  testbench and both Murphi models pass on the mended sources. The changes
  were reviewed by reading against the requirements and the specification
  (design review, Review of the four mends), and the findings that needed a
  figure were measured.
* **One AXI checker for every revision.** The bench's checker now allows,
  on A0, B0 and B1 alike, the one AR or AW a channel that the slice still
  held behind another when a core reset came (it counts as issued before the
  reset), and W beats one burst ahead of their AW while an earlier AW waits
  for AWREADY, as the interface allows. `make eco-checker-b1` feeds it six
  hand-made sequences, four of which must fail.
* **Release 1.1 has its run of record**, R26: one `make signoff` of
  af60449 from a fresh clone with an empty build folder and `--record`,
  nothing else running, builds A0, ECO1, B0 and B1 and gives SIGNOFF PASS
  on each, the project's checks pass on each, and `rebuilt` compares the
  views built in that run with `views/a0`, `views/b0` and `views/b1`, 4 of
  4 on each (run record Sign-off, run R26). `signoff run --release` on R26's build folder after the make, at af60449, gives SIGNOFF PASS on A0 (30 checks), B0 (31) and B1 (31), with `rebuilt` 4 of 4 and `record` comparing the recorded figures on each (run record Sign-off, run R26, Release runs).
* **Run time**: the make of four revisions took 4 h 05 min 25 s in R26,
  against the aim of 5 h. The flow took 1 h 59 min, A0's timing ECO 33
  min, ECO1 and B0 29 and 28 min, B1's stage 9 min and its sign-off step 27
  min. The machine ran the same work faster than in R23 (detailed route
  36,911 s of user time against 41,082 s), so the share of the gain that
  comes from the make's new order (ECO syntheses beside the flow, route
  checks beside the final reports) was not measured (run record Sign-off,
  run R26, Run time).
* **B1 signs off** in R26, and before it on R24's layout, which R26 rebuilt
  byte for byte: `signoff run` gives SIGNOFF
  PASS with 30 checks, `frozen` passes with base layers, clock tree,
  placement, pins, pin order and outline kept against B0, and the goals hold
  no cell added, removed, moved or resized (13 nets rerouted). Scan shift
  through all 8 chains (8,123 flops), four-state reset simulation, the cap
  proof at four losses and its must-fail copy, and the layout checks, with
  the spare check knowing B1's four spares, pass on it. The B1 stage is the
  metal-only mode of the ECO patch: the synthesized change, one XOR2 per
  port on bit 2 of the loss counter, is mapped onto the nearest free spares
  of that function, pins are rewired, and only the changed nets are routed
  with every other wire held (record B1, the metal-only ECO).
* **`signoff run --release` passed on B1** before the run of record too
  (R24's layout, 31 checks, `record` comparing B1's figures of R24).
* **The B1 stage repeats** (R25): built twice side by side from R23's B0,
  all 24 files of the stage came out equal, and equal to R24's.
* **The B1 change was reviewed by reading before its RTL went into the
  patch**, and
  its eight findings, with the test that covers each, are in the design
  review. The B1 testbench has directed tests 1 to 9 of the specification's
  B1 table, the arbiter monitor at four losses with its must-fail copy, and
  the mutant draws on the patched design clear their bars (29 of 30, 19 of
  20).
* **Hold census** of B0 and B1 (R23, R24): 4,842 hold buffers, 48% at input
  ports and 37% on scan links, 847 of them (846 on B1) on paths that meet
  hold without them (record Hold buffers of B0 and B1 by cause).

* **Release 1.0.1 has its run of record**, R23: one `make signoff` of
  2541461 from a fresh clone with an empty build folder and `--record`,
  nothing else running, gives SIGNOFF PASS on A0, ECO1 and B0, the
  project's checks pass on each, and B0's `rebuilt` compares the views
  built in that run with `views/b0`, 4 of 4. `signoff run --release` on
  R23's build folder, at commit 3feb81f (2541461 with R23's record figures
  and its notes), gives SIGNOFF PASS on A0 (30 checks), ECO1 (30) and B0
  (31, `rebuilt` 4 of 4), with `record` comparing R23's figures (run record
  Sign-off, run R23, Release runs).
* **The ECO stages repeat.** Each of A0's timing ECO, ECO1 and ECO2 was
  built twice side by side from one start (`make eco-repeat`), and every
  database, netlist, DEF, SPEF, SDC and GDS came out equal byte for byte
  (the GDS and SPEF but for their dates). The differences of R21 came from
  timer pins sorted by their addresses, SDC derates written in the timer's
  own order, set iteration in the patch and the order of the Liberty timing
  groups, each now fixed at its cause (record Repeat tests of the ECO
  stages).
* **ECO1's `rtl` check is conclusive.** Its last ABC call needs about 187 s,
  and a time-out of about 180 s killed it on a loaded machine, which the
  check then reported as 57 unpaired RTL registers. With `patience = 3` two
  runs side by side on a loaded machine pass, where one of three passed
  before, and ECO1's release run on R22's layout passes. In R23 it passed
  in the normal run (2,217 s) and in the release run (3,366 s).
* **B0 is signed off** by R23, and before it by R20. ECO1 was made on A0's routed database and
  ECO2 on ECO1's, each as a script: the patched RTL is synthesized, the changed
  registers' cones are copied in beside their unit, new flops hang on existing
  clock leaves and join the existing scan chains, and only the changed nets
  are routed. ECO1 added 130 cells and ECO2 170, neither moved a cell, and
  `frozen` passes on both (clock tree, placement, pins, pin order, outline).
  `signoff` gives ECO1 and B0 SIGNOFF PASS; scan shift through all 8 chains
  (8,123 flops in B0), four-state reset simulation, the ECO1 proof, the
  FIRST_FAIL register testbench and the layout checks pass on them.
* **Release 1.0**: `signoff run --release` gave SIGNOFF PASS on A0 (30
  checks) and on B0 (31 checks, `rebuilt` 4 of 4 against `views/b0`) on
  R20's layouts.
* **A0 is signed off** by R23, and before it by R20 and R19. The flow alone ends at
  setup -25.1 ps, hold -3.9 ps and 38 slew pins; the ECO stage on the routed
  database repairs all three with 114 cells and routes only the changed
  nets, with 0 markers and every other wire held. Scan shift, four-state
  reset simulation, proofs, clock insertion and skew, SLVT share, spares,
  outline and pins pass on it.
* RTL of every unit at full size, frozen at 49f7166 with two changes after
  the proposed freeze, each with its reason: a directed starvation test found
  that five lines of one set livelock with a short host latency, so slots
  woken by their own fill now go first and a port whose parked replay parks
  again holds the replay priority; and R11's failing setup came from R-stage
  select registers that fanned out over the data row, so each data macro has
  its own, which `make proof-banks` shows to be output-equivalent.
* The testbench passes its twelve runs, with coverage and both mutant draws
  above their bars. Survivor 24 of the full draw and survivor 101 of the
  control draw each have a formal proof with a must-fail copy (`make proofs`,
  in CI).
* Specification, interface, review table (with the B0 and B1 reviews and
  the forward-progress row), reference model and both Murphi models. The
  Murphi models and the pipeline model were not run again for B1.
* Hand-off views of A0, B0 and B1: LEF abstract and Liberty models at SS, TT
  and FF, kept in `views/a0`, `views/b0` and `views/b1` and compared with a
  fresh build by sign-off (`rebuilt`). Integration notes
  (`doc/integration.rst`) with the figures of all three and the masks that
  B1 costs.
* B0 RTL and testbench as patches (`eco/`), with directed tests; the mutant
  draws on the patched designs clear their bars (ECO1 29 of 30 and 19 of 20,
  B0 29 of 30 and 19 of 20), after a new B0 test caught a survivor that
  counted every fill as a failure.

Open:

* **The mended design is not laid out or signed off.** Its last layout
  attempt, R30 (`make signoff FLOW_CORES=8 SIGNOFF_ARGS=--record` of
  2fa813a), routed the flow with 0 markers but stopped at the route check
  of A0's timing ECO: one M2 spacing marker between the clock net
  `u_miss_ctrl.g_buffer_slot[6].slot_clk_part1`, whose gate the ECO had
  upsized and the legalizer had put against the row-end tap, and VSS. The
  ECO route now clears the non-default rule of a net still in a marker
  before its last session; on R30's database that net then routed with 0
  markers and the route check passed (R32), but no full ECO stage has run
  with it. Since R30 the RTL has changed (three more mends and the
  write-back start hold), so the flow, A0's timing ECO, ECO1, B0, B1, their
  views and every sign-off run are the next work, followed by the release
  runs. The [frozen] except lists of ECO1 and ECO2 name cells of release
  1.1's netlist and must be written again from the new patch reports. The
  ECO patches were sized from syntheses of the changed modules alone (ECO1
  about 190 generic cells over A0's, ECO2 about 150), not from a patch on a
  routed database.
* **Setup margin of the mended RTL.** R34 placed 38e3542 at +3.57 ps before
  repair, against R29's +10.98 ps; R33, nearly the same netlist, placed at
  -27.88 ps. The worst path is the write-back copy position into a data
  macro's write data, which none of the mends touches, and it swings by
  30 ps between placements. At global route R34 reads +25.6 ps with TNS 0
  and hold +10.0 ps; detailed routing and the final RTL's flow were not
  run.
* **The host latency bound at QUEUE_DEPTH 2** is about 42 cycles, as the
  specification derives; the fill-rate traffic at that depth gives 125.0 at
  L 40 and 119.4 at L 45 (a scratch build, not a bench run).
* **Forward progress in B0 and B1 rests on an argument and the bench.**
  ECO1 keeps freed fill-table entries, ways and tracker entries for a port
  from its third park with the replay priority, but any lookup of that port
  that hits or waits for a fill ends the keep while its parked replay may
  still wait, and the keep can sit with one port while another holds the
  replay priority (design review, Review of the kept entries). The `starve`
  runs, the tracker trials and test 20 bound the waits seen, not all inputs.
  The pipeline model takes the keep at the first counted park, not the
  third, and has no fresh entries or held ways; it shows that the keep is
  safe and ends, not that it is needed. Test 20's write at L 24, W 24 does
  not fail on c414e6b's B1 in this bench (one of 18 scratch trials did), so
  only its read and its write at L 44 show the fault. Whether A0, which has
  no cap, can be held for good by such a split of its tracker keep was not
  decided; it ended in every run.
* **The keep costs fill rate where ports contend for one set.** While a
  port holds it, other ports' misses are retried in every set, also while a
  fill-table entry is free and the kept port waits for a way. In the
  review's scratch trials with every miss in one set, B1 made 1,411 fills
  against 1,435 before the mend; `review +fill_rate`, whose misses spread
  over the sets, keeps 125.0 up to L 50 on B0 and B1.
* **The rule for the cycle after a fill-woken write rests on the bench.**
  The pipeline model also passes with looser rules (a lookup after every
  write, or while fill-woken slots are presented), so neither limit of the
  rule has a model mutant (model notes).
* **The host must accept AW and W without waiting for R beats**, because a
  fill beat can wait for the W channel through its victim copy (interface
  and integration notes); the bench's hosts do, and no test shows the stop
  with a host that does not.
* The B1 livelock on five to twelve lines of one set with a newest-first
  host was not reproduced by the bench or by about 23,000 scratch trials on
  release 1.1; the starved read, which fails there, is the test of that fault.
* **B1 costs nine masks** (M1 to M5, V1 to V4). The router was free to use
  M4 and M5 for the 13 changed nets, and a route held to M3, which would
  leave V3 to M5 alone, was not tried.
* **ECO1's `rtl` under load.** When the time-out above strikes, the check
  prints no time-out, only the 57 RTL registers without partner
  (`m_axi_araddr[6:0]`, the AR and AW skid data, slot index bit 2 and other
  registers that synthesis holds constant or merges), which the RTL still
  has; `patience = 3` leaves more room, and the registers were left in the
  RTL.
* **Run time on a slower machine.** The aim of 5 h was met once, in R26
  (4 h 05 min), on a machine that ran the same work faster than in R23,
  where three revisions took 5 h 13 min. At R23's speed the make of four
  revisions was estimated at about 5 h 15 min (record Run time of make
  signoff), so the margin depends on the machine. Starting each ECO stage
  once the previous stage's database and SPEF exist would save about 22 min
  more and was not written. The flow itself was left as it is, so that its
  databases do not change.
* The 448 bytes by which R23's final databases of the flow and of A0's ECO
  differ from R20's and R22's (lists of object ids; the netlists, DEF and
  SPEF written from them are equal) were not traced to their cause. R26's
  databases are equal to R23's.
* Slew before detailed route: the flow's own final database still has 38
  slew pins (and setup -25.1 ps); the scripted ECO stage on the routed
  database removes them, not the stages before detailed route.
* ECO1 and ECO2 put every new cell on free sites beside its unit. B1 uses
  four of the 32 spare gates beside `u_arbiter`; the other 60 spares stay
  free and tied.
* Known weaknesses: the Liberty models' hold requirements are not compared
  with the block (the model's is 8.2 ps smaller at `client3_rsp_ready` at SS
  on R17e); each output's model has only the latest clock-to-output; `drc`
  runs its deck on 150 of 748 windows; `rtl` rests on random cycles for about
  550 points of the integrity write data, and on ECO1 and B0 it notes 361
  points (`m_axi_wlast`, `m_axi_awaddr` bits) always X in the RTL's random
  cycles, which four-state simulations of A0 and ECO1 did not reproduce (no
  port shows X after reset while its valid is high), so why the check finds
  them on ECO1 and B0 and not on A0 is not known; the patch's own ABC proof
  stops after 300 s of wall clock on both ECOs and leaves the proof to
  sign-off; the ECO session times the held
  nets that its global route releases with their old wires (about 3 ps
  lost after routing on ECO1 and B0).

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
| `make eco` | the ECO stage on the routed database: repairs timed as sign-off times them, a route of the changed nets with every other wire held, and a new final database in `build/flow` variant `eco` |
| `make eco-layout-eco1`, `make eco-layout-eco2` | the B0 functional ECOs: the patch of each revision's changed cones into the routed database of the one before, the ECO session with every start cell locked, and a route of the changed nets |
| `make eco-layout-b1` | B1, metal-only on B0's routed database: the changed logic on free spares, pins rewired, no cell added, removed, moved or resized, a route of the changed nets, and `make eco-masks`, the layers whose shapes changed |
| `make signoff` | A0 (the flow to GDS and the ECO stage), then ECO1, B0 and B1 on it, every ECO stage on 7 threads; for each revision the hand-off views where kept, the full `signoff run`, the scan, reset and proof checks and `make layout-checks` (outside CI; 4 h 05 min in R26 for all four); `SIGNOFF_REVISIONS=a0` builds and signs off A0 alone |
| `make eco-repeat REPEAT_STAGE=eco1` | one ECO stage (`eco`, `eco1`, `eco2` or `b1`) built twice side by side from the start in `build/flow`, and every result file compared (`make eco-repeat-selftest` feeds the comparison two bad copies) |
| `make verif` | scan shift simulation of the final netlist, the four-state reset simulation and `make proofs` |
| `make proofs` | the proofs behind mutant survivors 24 and 101, the earlier survivor 29 and survivor 109 of the control draw at ed789f3, the data-bank change proof, and their five must-fail variants (about 2 minutes) |
| `make hold-census` | the hold buffers of a database by the cause of their worst path |
| `make views` | GDS, netlist, SPEF, SDC, LEF abstract and Liberty models of one revision, each model checked against the block's own timing |
| `make eco-sim-eco1`, `make eco-sim-eco2`, `make eco-sim-b1` | the bench on a copy of the sources with the B0 or B1 patches applied, with the arbiter monitor |
| `make eco-proof-eco1`, `make eco-regs-eco2`, `make eco-proof-b1` | the proofs of the starvation cap at eight and at four losses and the FIRST_FAIL register testbench on those copies, each with a `-bad` variant; `make eco-monitor-b1-bad` runs the B1 bench on the B0 arbiter, which the monitor must stop |
| `make eco-proof-keep`, `make eco-proof-keep-bad` | the keep of ECO1's tag pipe (B0 and B1 leave the tag pipe as it is): after the third park of a port with the replay priority for a full fill table, no open way or a full tracker, no lookup of another port allocates a fill-table entry, and one that would gets a retry (k-induction, 4 s); the `-bad` copy counts full-tracker parks alone, as A0 does, and must fail. `make eco-checks-eco1` runs both, in `make test` and ECO1's sign-off |
| `make eco-checker-b1` | the B1 AXI checker on six hand-made sequences (a late AR in a core reset, W beats ahead of their AW), four of which must fail |
| `make eco-patch-metal-selftest`, `make eco-masks-selftest` | the metal-only patch on a spare reach of 1 um and on ECO1 (which needs flops), and the mask report on a moved fill cell, each of which must fail |
| `make layout-picture` | a PNG of a final GDS without the M8 and M9 straps, with `LAYOUT_MARK` instances marked |
| `make layout-checks` | clock insertion and skew per corner, SLVT share, ECO spares, and outline and pins on the final database |
| `make layout-checks-selftest` | feeds each layout check a damaged input, which must fail |

CI runs `.ci/run`, which starts the prerequisites of `make test` side by side and fails if any fails.
