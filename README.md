# hmb_engine

The HMB access engine caches an SSD controller's mapping table, which lives in
a 1 MB window of host DRAM, for four FTL lookup engines. Clients read and write
64-bit entries over valid/ready ports; 128-byte lines move to and from the host
over a 128-bit AXI4 master, and every line from the host is checked against an
on-chip CRC-32 and sequence tag before a client sees it. The block is flat, in
ASAP7 at 1.0 GHz, with 14 SRAM macros (2 tag, 8 data, 4 integrity).

![final layout of R19, A0 after the ECO stage, from the flow's final report: SRAM macros along the south edge, M8 and M9 power straps over the routed core](runs/layout.png)

## Targets and results

A0 is signed off. Run R19 is one `make signoff SIGNOFF_REVISIONS=a0` of
commit ce17ec1 from an empty build folder: the flow to GDS, the ECO stage on
its routed database, `signoff run` on the result and the project's own
checks (run record Sign-off, run R19). `signoff` gives it **SIGNOFF PASS**
with 28 checks passing, and the make ended with exit code 0. Later commits
change the B0 scripts, the B0 test, the hand-off views, the order in which
`make signoff` runs its steps, and the records. The A0 flow is as at
ce17ec1; the ECO stage's script changed only in steps that run for the
functional ECOs of B0, and the A0 configuration now also compares the kept
views (`rebuilt`), so no run of record has yet been made at the newest
commit. B0 is not signed
off (see State). The SRAMs have typical views only, so every slack, the power
and the IR drop are estimates.

| target | specification | A0, R19 (ce17ec1) | state |
|---|---|---|---|
| read hit latency, uncontended | at most 6 cycles | 6 cycles | met (bench, goals) |
| read hits | 1000 per 1000 cycles | 1000 | met |
| write hits | 500 per 1000 cycles | 500 | met |
| line fills, host latency 24 cycles | 125 per 1000 cycles | 125 | met |
| write-backs, host latency 24 cycles | 125 per 1000 cycles | 125 | met |
| forward progress | every request answered | `test=starve` passes: 36 trials of 5 to 12 lines in one set, each wait under its trial's bound (longest 1,826 cycles with random host latency, bound 4,000) | met (bench) |
| setup, `clk` 1.0 ns | SS, 30 ps uncertainty, 5% and 10% derates | +6.1 ps at SS (flow alone -25.1 ps, fixed by the ECO stage) | met |
| hold | SS, TT and FF | +27.0 ps at SS, +16.1 at TT, +5.5 at FF | met |
| slew | Liberty's 320 ps | no pin over, worst 294.7 ps | met |
| clock-pin slew, port skew | 60 ps at TT, 50 ps | 39.5 ps; 35.2 ps at SS, 25.0 at TT, 18.6 at FF | met |
| cells | about 50,000 (sign-off's bar: 1.5 times the 100,000 planned) | 45,021 counted by sign-off; 57,972 placed | met |
| outline | 336.96 x 211.41 um die | unchanged (`die_area_um2` goal) | met |
| routing, DRC, LVS | M1 to M7, no marker | 0 router markers; drc (on the deck's window sample), lvs and routing pass | met |
| SLVT share | at most 25% of cells | 10.6% of 57,972 cells | met (`make layout-checks`) |
| power | from the workload at TT | 79.0 mW | measured |
| static IR drop | 2.5% per rail | 1.59% VDD, 1.59% VSS (11.2 mV) | met |
| bench coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | met, in CI |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | met |
| gate-level simulation | every run passes on both netlists | 24 of 24 | met |
| RTL match | final netlist equals the RTL | `rtl` and `equiv` pass; `rtl` rests on random cycles for 548 of 26,291 points | met |
| scan, reset | every chain shifts; no X after reset | 8 chains, 8,092 flops; reset-x passes | met (`make verif`) |
| hand-off views | LEF, Liberty at SS/TT/FF equal a fresh build | kept in `views/a0`; all 1,162 model figures within the check; `rebuilt` 4 of 4 | met for A0 |
| CI time | 20 minutes | 742 s for the landing of ca3f856 | met |

## State

Closed:

* **A0 is signed off** by R19, one `make signoff` from an empty build folder at
  one commit. The flow alone ends at setup -25.1 ps, hold -3.9 ps and 38 slew
  pins (bit for bit as R17); the ECO stage on the routed database repairs all
  three with 114 cells and routes only the 268 changed nets, with 0 markers
  and every other wire held. Scan shift, four-state reset simulation, proofs,
  clock insertion and skew, SLVT share, spares, outline and pins pass on it.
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
* A0's hand-off views: LEF abstract and Liberty models at SS, TT and FF, kept
  in `views/a0` and compared with a fresh build by sign-off.
* B0 RTL and testbench as patches (`eco/`), with directed tests; the mutant
  draws on the patched designs clear their bars (ECO1 29 of 30 and 19 of 20,
  B0 29 of 30 and 19 of 20), after a new B0 test caught a survivor that
  counted every fill as a failure.

Open:

* **B0 is not signed off.** `make signoff` now builds A0, then ECO1 and B0 on
  it, and signs off all three, but no such run has been made: it takes
  longer than one working session. Trials on a copy of R19's A0 layout (run
  record B0 trials on R19): ECO1 added 130 cells, moved none and kept the
  clock tree, pins and outline (`frozen` passes, `eco_cells` 130 of 300);
  after two fixes to the ECO session's timing of the patched nets it routes
  to setup +3.1 ps, and `signoff` passes every check on it but `record`, which
  a trial does not write; scan shift, reset simulation, the ECO1 proof and
  the layout checks pass on it. ECO2 on that trial added 170 cells, moved
  none, routes to setup +3.8 ps and passed the 20 checks of a partial
  sign-off (frozen, goals, slack, equiv among them), scan shift and reset
  simulation; rtl, gatesim, drc, lvs, IR drop and B0's views were not run.
* B0's views are not kept, and `signoff run --release` has not been run.
* The integration notes (`doc/integration.rst`) give R19's figures for A0; B0
  figures wait for a B0 layout.
* Slew before detailed route: the flow's own final database still has 38
  slew pins (and setup -25.1 ps); the scripted ECO stage on the routed
  database removes them, not the stages before detailed route.
* Known weaknesses: the Liberty models' hold requirements are not compared
  with the block (the model's is 8.2 ps smaller at `client3_rsp_ready` at SS
  on R17e); `drc` runs its deck on a sample of windows; `rtl` rests on random
  cycles for 548 points of the integrity write data.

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
| `make eco-layout-eco1`, `make eco-layout-eco2` | the B0 functional ECOs: the patch of each revision's changed cones into the routed database of the one before, the ECO session with every start cell locked, and a route of the changed nets (no patched layout is signed off yet) |
| `make signoff` | A0 (the flow to GDS and the ECO stage), then ECO1 and B0 on it; for each revision the hand-off views where kept, the full `signoff run`, the scan, reset and proof checks and `make layout-checks` (outside CI); `SIGNOFF_REVISIONS=a0` builds and signs off A0 alone |
| `make verif` | scan shift simulation of the final netlist, the four-state reset simulation and `make proofs` |
| `make proofs` | the proofs behind mutant survivors 24 and 101 and the earlier survivor 29, the data-bank change proof, and their four must-fail variants (about 2 minutes) |
| `make hold-census` | the hold buffers of a database by the cause of their worst path |
| `make views` | GDS, netlist, SPEF, SDC, LEF abstract and Liberty models of one revision, each model checked against the block's own timing |
| `make eco-sim-eco1`, `make eco-sim-eco2` | the bench on a copy of the sources with the B0 patches applied |
| `make eco-proof-eco1`, `make eco-regs-eco2` | the proof of the starvation cap and the FIRST_FAIL register testbench on those copies, each with a `-bad` variant |
| `make layout-checks` | clock insertion and skew per corner, SLVT share, ECO spares, and outline and pins on the final database |
| `make layout-checks-selftest` | feeds each layout check a damaged input, which must fail |

CI runs `.ci/run`, which starts the prerequisites of `make test` side by side and fails if any fails.
