# hmb_engine

The HMB access engine caches an SSD controller's mapping table, which lives in
a 1 MB window of host DRAM, for four FTL lookup engines. Clients read and write
64-bit entries over valid/ready ports; 128-byte lines move to and from the host
over a 128-bit AXI4 master, and every line from the host is checked against an
on-chip CRC-32 and sequence tag before a client sees it. The block is flat, in
ASAP7 at 1.0 GHz, with 14 SRAM macros (2 tag, 8 data, 4 integrity).

![final layout of R17e (run R17 after the ECO stage) from the flow's final report: SRAM macros along the south edge, M8 and M9 power straps over the routed core](runs/layout.png)

## Targets and results

Run R17 is one `make signoff` of commit a911e6e from an empty build folder
(record Sign-off, run R17, and the ECO stage). At that commit `make signoff`
had no ECO stage. R17e is the ECO stage of commit 4fa9c10 (`make eco`) run
on R17's routed database, signed off with the configuration of that commit.
It was run by hand after R17, so no single `make signoff` has produced it
yet. `signoff` gives R17e SIGNOFF PASS. The SRAMs have typical views only,
so every slack is an estimate.

| target | specification | R17 (A0 flow, a911e6e) | R17e (ECO stage on R17) | state |
|---|---|---|---|---|
| read hit latency, uncontended | at most 6 cycles | 6 cycles | same RTL | met (bench, goals) |
| read hits | 1000 per 1000 cycles | 1000 | same RTL | met |
| write hits | 500 per 1000 cycles | 500 | same RTL | met |
| line fills, host latency 24 cycles | 125 per 1000 cycles | 125 | same RTL | met |
| write-backs, host latency 24 cycles | 125 per 1000 cycles | 125 | same RTL | met |
| forward progress | every request answered | `test=starve` passes, longest wait 120 cycles against a stated bound of 790 | same RTL | met (bench) |
| setup, `clk` 1.0 ns | SS, 30 ps uncertainty, 5% and 10% derates | -25.1 ps on 2 endpoints (TNS -42.5 ps) | +6.1 ps | met in R17e |
| hold | SS, TT and FF | -3.9 ps at FF on 3 endpoints | +5.5 ps at FF, +16.2 at TT, +27.0 at SS | met in R17e |
| slew | Liberty's 320 ps | 37 pins over, worst 355.5 ps at SS | no pin over | met in R17e |
| clock-pin slew, port skew | 60 ps at TT, 50 ps | 39.5 ps; 33.8 ps | 39.4 ps; 34.9 ps | met |
| cells | about 50,000 (limit 100,000) | 45,021 counted by sign-off; 57,858 in the layout without taps | 57,972 in the layout without taps | met |
| outline | 336.96 x 211.41 um die | unchanged, core 46.0% | unchanged | met (`lock` goal) |
| routing, DRC, LVS | M1 to M7, no marker | 0 router markers (104 min, 28.1 GB on 11 threads); drc, lvs, routing pass | 268 nets routed again, 0 markers; drc, lvs, routing pass | met |
| SLVT share | at most 25% of cells | 10.6% of 57,858 cells | 10.6% of 57,972 cells | met (`make check-vt`) |
| power | from the workload at TT | 79.0 mW | 79.0 mW | measured |
| static IR drop | 2.5% per rail | 1.59% (11.2 mV) | 1.59% | met |
| bench coverage | 90% of lines and branches | 99.7% lines, 99.5% branches | same RTL | met, in CI |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | 29 of 30, 19 of 20 with the RREADY check (2ea6558) | met |
| gate-level simulation | every run passes on both netlists | 24 of 24 | 24 of 24 | met |
| RTL match | final netlist equals the RTL | `rtl` and `equiv` pass | `rtl` and `equiv` pass | met |
| CI time | 20 minutes | 725 s for the landing of a911e6e | | met |

Power, IR drop and every slack rest on the SRAMs' typical-only views.

## State

A0 is **not yet signed off by a run of record**. R17, the last `make signoff`
from an empty build folder, ended SIGNOFF FAIL with 26 checks passing: setup
(-25.1 ps), hold (-3.9 ps) and slew (37 pins) missed by small margins. The
ECO stage, run by hand on R17's routed database (R17e), closed all three, and
`signoff` gives R17e SIGNOFF PASS with 28 checks passing and an empty pending
list; the project's own checks pass on it too. What remains for A0 is one
`make signoff` of the current commit, which now runs the ECO stage itself.
B0 is not built.

Closed:

* RTL of every unit at full size, frozen at 49f7166 with two changes after
  the proposed freeze, each with its reason: a directed starvation test found
  that five lines of one set livelock with a short host latency, so slots
  woken by their own fill now go first and a port whose parked replay parks
  again holds the replay priority; and R11's failing setup came from R-stage
  select registers that fanned out over the data row, so each data macro has
  its own, which `make proof-banks` shows to be output-equivalent.
* The testbench passes its twelve runs, with coverage and both mutant draws
  above their bars. Survivor 24 of the full draw and survivor 101 of the
  control draw (a tag macro enable, which only saves power) each have a
  formal proof with a must-fail copy (`make proofs`, in CI). Survivor 95 is
  now caught by an always-on RREADY check.
* Specification, interface, review table (with the B0 review and the
  forward-progress row), reference model and both Murphi models.
* Floorplan with the macro row across the core, 22 um data channels, supply
  feed points at the strap crossings, the tree stage with clock gates split
  at their flops, routing with no marker, DRC, LVS, port skew, clock-pin
  slew and IR drop. On R17 the scan shift simulation of all 8 chains, the
  four-state reset simulation, the proofs and `make layout-checks` pass.
* The ECO stage (`make eco`): its session times the design as sign-off does,
  it routes only the changed nets with every other wire held, and it routes
  again any held wire that a resized cell's pin now touches. `make signoff`
  runs it after the flow and signs off its result.
* The B0 RTL and testbench as patches (`eco/`), their directed tests and
  checks (`make eco-sim-eco1`, `eco-sim-eco2`, `eco-proof-eco1`,
  `eco-regs-eco2`), the hand-off views (`make views`) and the integration
  notes.
* CI: 725 s for the landing of a911e6e.

Open:

* One `make signoff` of the current commit, which now includes the ECO stage,
  from an empty build folder. R17e was assembled from R17 and a later
  `make eco`.
* B0 layout: `flow/eco_patch.py` and `make eco-layout-eco1`/`eco2` patch the
  synthesized cones into the database, hook new flops to leaf clocks and a
  scan chain, and stay within 300 cells (ECO1 on R15: 106 cells added, 12
  removed, none moved). No patched layout has been proven equivalent to its
  netlist or routed through sign-off, and the ECO stage's clock-gate upsizing
  must be left out where the tree is frozen. The sign-off configurations of
  ECO1 and B0, the kept views with `[[rebuilt]]` and release 1.0 do not
  exist yet.
* Hold on scan links: the tree stage repairs them to 10 ps, and R17 missed
  by 3.9 ps at FF on one after extraction; the ECO stage repaired it.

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
| `make eco-layout-eco1`, `make eco-layout-eco2` | the B0 functional ECOs on the routed database (not yet complete: no patched layout has been signed off) |
| `make signoff` | the flow to GDS, the ECO stage, the full `signoff run` on the ECO's result, then `make verif` and `make layout-checks` on it (outside CI) |
| `make verif` | scan shift simulation of the final netlist, the four-state reset simulation and `make proofs` |
| `make proofs` | the proofs behind mutant survivors 24 and 101 and the earlier survivor 29, the data-bank change proof, and their four must-fail variants (about 2 minutes) |
| `make hold-census` | the hold buffers of a database by the cause of their worst path |
| `make views` | GDS, netlist, SPEF, SDC, LEF abstract and Liberty models of one revision, each model checked against the block's own timing |
| `make eco-sim-eco1`, `make eco-sim-eco2` | the bench on a copy of the sources with the B0 patches applied |
| `make eco-proof-eco1`, `make eco-regs-eco2` | the proof of the starvation cap and the FIRST_FAIL register testbench on those copies, each with a `-bad` variant |
| `make layout-checks` | clock insertion and skew per corner, SLVT share, ECO spares, and outline and pins on the final database |
| `make layout-checks-selftest` | feeds each layout check a damaged input, which must fail |

CI runs `.ci/run`, which starts the prerequisites of `make test` side by side and fails if any fails.
