# hmb_engine

The HMB access engine caches an SSD controller's mapping table, which lives in
a 1 MB window of host DRAM, for four FTL lookup engines. Clients read and write
64-bit entries over valid/ready ports; 128-byte lines move to and from the host
over a 128-bit AXI4 master, and every line from the host is checked against an
on-chip CRC-32 and sequence tag before a client sees it. The block is flat, in
ASAP7 at 1.0 GHz, with 14 SRAM macros (2 tag, 8 data, 4 integrity).

Release 1.0.1 has two revisions on one layout. A0 is the frozen design. B0
is A0 with two functional ECOs made as scripts on A0's routed database: ECO1,
a starvation cap in the arbiter, and ECO2, a first-failure capture read
through the register block. Both keep A0's outline, pins, clock tree and the
place of every A0 cell. Release 1.0.1 is release 1.0's design with ECO
stages that repeat exactly; its figures below come from run R23, one `make
signoff` of commit 2541461 from a fresh clone with an empty build folder.

![final layout of B0 from run R23, from the flow's final report: SRAM macros along the south edge, M8 and M9 power straps over the routed core](runs/layout_r23_b0.png)

## Targets and results

Run R23 is one `make signoff FLOW_CORES=11` of commit 2541461 in a fresh
clone with an empty build folder, nothing else running, with `--record`: the
flow to GDS, A0's timing ECO on its routed database, ECO1 on A0 and ECO2 on
ECO1, and for each revision the hand-off views (A0 and B0), `signoff run`
and the project's own checks (run record Sign-off, run R23). `signoff`
gives A0, ECO1 and B0 each **SIGNOFF PASS** (29, 29 and 30 checks; `record`
is not applicable in a run that writes the figures), with `rebuilt` 4 of 4
on A0 and B0 against the committed views, the project's checks pass on
each, and the make ended with exit code 0 after 5 h 13 min. Its ECO1 and
B0 netlists and DEF are equal byte for byte to those of the repeat tests
(R22), and its flow netlist and DEF to R20's. The SRAMs have typical views
only, so every slack, the power and the IR drop are estimates.

| target | specification | A0, R23 (2541461) | B0, R23 (2541461) | state |
|---|---|---|---|---|
| read hit latency, uncontended | at most 6 cycles | 6 cycles | 6 cycles | met (bench, goals) |
| read hits | 1000 per 1000 cycles | 1000 | 1000 | met |
| write hits | 500 per 1000 cycles | 500 | 500 | met |
| line fills, host latency 24 cycles | 125 per 1000 cycles | 125 | 125 | met |
| write-backs, host latency 24 cycles | 125 per 1000 cycles | 125 | 125 | met |
| forward progress | every request answered | `test=starve`: 36 trials, each wait under its bound | ECO1's directed runs: no port waits more than eight losses | met (bench) |
| setup, `clk` 1.0 ns | SS, 30 ps uncertainty, 5% and 10% derates | +6.1 ps (flow alone -25.1 ps, fixed by the ECO stage) | +3.8 ps (ECO1 alone +3.1 ps) | met |
| hold | SS, TT and FF | +27.0 / +16.1 / +5.5 ps | +27.1 / +16.8 / +5.5 ps | met |
| slew | Liberty's 320 ps | no pin over | no pin over | met |
| clock-pin slew, port skew | 60 ps at TT, 50 ps | 39.5 ps; 35.2 ps at SS | 39.5 ps; 35.2 ps at SS | met |
| cells | about 50,000 (sign-off's bar: 1.5 times the 100,000 planned) | 45,021 counted by sign-off; 57,972 placed | 45,595 counted by sign-off; 58,239 placed | met |
| ECO size | at most 300 cells added or moved per ECO | | ECO1 130 added, 0 moved; ECO2 170 added (124 by the patch, 46 by the ECO session), 0 moved | met (`eco_cells` goals) |
| frozen | clock tree, placement, pins, pin order, outline | | ECO1 and ECO2 pass `frozen` against the revision before | met |
| outline | 336.96 x 211.41 um die | unchanged | unchanged; LEF abstract equal to A0's | met |
| routing, DRC, LVS | M1 to M7, no marker | 0 router markers; drc (on the deck's window sample), lvs and routing pass | 0 router markers; drc (same sample), lvs and routing pass | met |
| SLVT share | at most 25% of cells | 10.6% of 57,972 cells | 10.6% of 58,239 cells | met (`make layout-checks`) |
| power | from the workload at TT | 79.0 mW | 79.1 mW | measured |
| static IR drop | 2.5% per rail | 1.59% VDD, 1.59% VSS (11.2 mV) | 1.59% VDD, 1.59% VSS (11.2 mV) | met |
| bench coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | 100% of lines, 99.8% of branches | met |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | met |
| gate-level simulation | every run passes on both netlists | 24 of 24 | 24 of 24 | met |
| RTL match | final netlist equals the RTL | `rtl` and `equiv` pass; `rtl` rests on random cycles for 548 of 26,291 points | `rtl` and `equiv` pass; `rtl` rests on random cycles for 548 of 26,384 points | met |
| scan, reset | every chain shifts; no X after reset | 8 chains, 8,092 flops; reset-x passes | 8 chains, 8,123 flops; reset-x passes; FIRST_FAIL register testbench passes | met |
| hand-off views | LEF, Liberty at SS/TT/FF equal a fresh build | `views/a0`, `rebuilt` 4 of 4; all 1,162 model figures within the check | `views/b0`, `rebuilt` 4 of 4; all 1,162 model figures within the check | met |
| release | `signoff run --release` | SIGNOFF PASS, 30 checks, on R23's layout | SIGNOFF PASS, 31 checks, `rebuilt` 4 of 4, on R23's layout; ECO1 (not shipped) 30 checks | met |
| CI time | 20 minutes | 656 s for the landing of 2541461 | | met |
| run time | about four hours for `make signoff` of A0, ECO1 and B0 | 5 h 13 min for all three (R23) | | open |

## State

Closed:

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
* Specification, interface, review table (with the B0 review and the
  forward-progress row), reference model and both Murphi models.
* Hand-off views of A0 and B0: LEF abstract and Liberty models at SS, TT and
  FF, kept in `views/a0` and `views/b0` and compared with a fresh build by
  sign-off (`rebuilt`). Integration notes (`doc/integration.rst`) with A0's
  and B0's figures.
* B0 RTL and testbench as patches (`eco/`), with directed tests; the mutant
  draws on the patched designs clear their bars (ECO1 29 of 30 and 19 of 20,
  B0 29 of 30 and 19 of 20), after a new B0 test caught a survivor that
  counted every fill as a failure.

Open:

* **ECO1's `rtl` under load.** When the time-out above strikes, the check
  prints no time-out, only the 57 RTL registers without partner
  (`m_axi_araddr[6:0]`, the AR and AW skid data, slot index bit 2 and other
  registers that synthesis holds constant or merges), which the RTL still
  has; `patience = 3` leaves more room, and the registers were left in the
  RTL.
* **Run time.** R23 took 5 h 13 min, against a target of about four hours.
  The flow to its final database took 2 h 12 min and A0's timing ECO 51 min
  on this machine, which ran the same work slower than in R20 (the
  synthesis 136 s of user time against 87 s, the detailed route 41,082 s
  against 33,101 s). The steps after A0's ECO, which are now overlapped,
  took 2 h 10 min against 2 h 18 min in R20. A0's timing ECO runs on 7
  threads so that it repeats at one thread count, where R20's ran on 11.
  The flow itself was left as it is, so that its databases do not change.
* The 448 bytes by which R23's final databases of the flow and of A0's ECO
  differ from R20's and R22's (lists of object ids; the netlists, DEF and
  SPEF written from them are equal) were not traced to their cause.
* Slew before detailed route: the flow's own final database still has 38
  slew pins (and setup -25.1 ps); the scripted ECO stage on the routed
  database removes them, not the stages before detailed route.
* The ECO patch puts every new cell on free sites beside its unit; the 32
  spare gates placed beside `u_arbiter` and `u_regs` are used by neither
  ECO, and stay for a later metal-only change.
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
| `eco/` | B0 patches (`eco1.patch`, `eco2.patch`), their proof and register testbench |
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
| `make test` | the CI test: all bench runs, signoff's lock, design, bench, coverage and mutant checks, the reference model's cases, the formal proofs and their must-fail variants, synthesis through global placement with its checks, and `signoff run --early` on the placed database; `.ci/run` starts these steps side by side (725 s in CI at a911e6e) |
| `make sim TEST=workload` | one testbench run |
| `make model` | both Murphi models (outside CI) |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow in `build/flow`, each stage restarting from the first whose inputs changed |
| `make eco` | the ECO stage on the routed database: repairs timed as sign-off times them, a route of the changed nets with every other wire held, and a new final database in `build/flow` variant `eco` |
| `make eco-layout-eco1`, `make eco-layout-eco2` | the B0 functional ECOs: the patch of each revision's changed cones into the routed database of the one before, the ECO session with every start cell locked, and a route of the changed nets |
| `make signoff` | A0 (the flow to GDS and the ECO stage), then ECO1 and B0 on it, every ECO stage on 7 threads; for each revision the hand-off views where kept, the full `signoff run`, the scan, reset and proof checks and `make layout-checks` (outside CI; 5 h 13 min in R23); `SIGNOFF_REVISIONS=a0` builds and signs off A0 alone |
| `make eco-repeat REPEAT_STAGE=eco1` | one ECO stage (`eco`, `eco1` or `eco2`) built twice side by side from the start in `build/flow`, and every result file compared (`make eco-repeat-selftest` feeds the comparison two bad copies) |
| `make verif` | scan shift simulation of the final netlist, the four-state reset simulation and `make proofs` |
| `make proofs` | the proofs behind mutant survivors 24 and 101 and the earlier survivor 29, the data-bank change proof, and their four must-fail variants (about 2 minutes) |
| `make hold-census` | the hold buffers of a database by the cause of their worst path |
| `make views` | GDS, netlist, SPEF, SDC, LEF abstract and Liberty models of one revision, each model checked against the block's own timing |
| `make eco-sim-eco1`, `make eco-sim-eco2` | the bench on a copy of the sources with the B0 patches applied |
| `make eco-proof-eco1`, `make eco-regs-eco2` | the proof of the starvation cap and the FIRST_FAIL register testbench on those copies, each with a `-bad` variant |
| `make layout-checks` | clock insertion and skew per corner, SLVT share, ECO spares, and outline and pins on the final database |
| `make layout-checks-selftest` | feeds each layout check a damaged input, which must fail |

CI runs `.ci/run`, which starts the prerequisites of `make test` side by side and fails if any fails.
