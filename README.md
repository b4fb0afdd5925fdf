# hmb_engine

The HMB access engine caches an SSD controller's mapping table, which lives in
a 1 MB window of host DRAM, for four FTL lookup engines. Clients read and write
64-bit entries over valid/ready ports; 128-byte lines move to and from the host
over a 128-bit AXI4 master, and every line from the host is checked against an
on-chip CRC-32 and sequence tag before a client sees it. The block is flat, in
ASAP7 at 1.0 GHz, with 14 SRAM macros (2 tag, 8 data, 4 integrity).

![final layout of run R15 from the flow's final report: SRAM macros along the south edge, M8 and M9 power straps over the routed core](runs/layout.png)

## Targets and results

Layout and sign-off figures come from run R15 (run record Closure trials), a
trial run stage by stage in a worktree. Its RTL is that of commit 49f7166
(forward-progress fix and per-macro selects of the data banks), its floorplan
and feed points those of commit f6ef439, and its tree stage that of run R11.
The tree stage of commit 93dc4d1 (clock gates split at their flops, 10 ps of
hold on scan links) was judged on R15's placement through global route (run
R16) and has not been routed. No `make signoff` from an empty build folder
at one commit exists for the current design. The SRAMs have typical views
only, so every slack is an estimate.

| target | specification | measured (R15 unless named) | state |
|---|---|---|---|
| read hit latency, uncontended | at most 6 cycles | 6 cycles | met (bench, goals) |
| read hits | 1000 per 1000 cycles | 1000 | met |
| write hits | 500 per 1000 cycles | 500 | met |
| line fills, host latency 24 cycles | 125 per 1000 cycles | 125 | met |
| write-backs, host latency 24 cycles | 125 per 1000 cycles | 125 | met |
| forward progress | every request answered | `test=starve`: longest wait 120 cycles at short host latency, against a stated bound of 790 (five lines of one set livelocked before the fix) | met (bench) |
| setup, `clk` 1.0 ns | SS, 30 ps uncertainty, 5% and 10% derates | -16.5 ps on 3 `wd_in` endpoints of data macros 0 and 1 (TNS -26.4 ps); R11: -36.6 ps on 18 | open |
| hold | SS, TT and FF | -1.3 ps at FF on 2 `u_regs` endpoints (`init_done_pending` to `init_done_handed`, and `status[0]`) | open |
| clock-pin slew, port skew | 60 ps at TT, 50 ps | clock-pin slew 43.9 ps; port skew 34.9 ps at SS, 25.4 at TT, 21.0 at FF, no port register over (R11: 58.5 ps on 88) | met |
| slew | Liberty's 320 ps | 2 pins at 322.4 ps at SS (R11: 15 pins, worst 448 ps) | open |
| hold buffers | no target | 8,487 at global route in R15; 4,745 in R16 with the current tree stage (R11: 9,198) | measured |
| cells | about 50,000 (limit 100,000) | 45,021 counted by sign-off; 61,193 in the layout without taps at global route | met |
| outline | 336.96 x 211.41 um die | unchanged, core 46.0% | met (`lock` goal) |
| routing, DRC, LVS | M1 to M7, no marker | 0 router markers (96 min, 26.7 GB on 10 threads); drc and lvs pass | met |
| SLVT share | at most 25% of cells | 10.1% of 61,193 cells | met (`make check-vt`) |
| power | from the workload at TT | 78.7 mW at TT on the workload | measured |
| static IR drop | 2.5% per rail | 1.59% on VDD and on VSS (11.2 mV), worst at tag macro 0 | met |
| bench coverage | 90% of lines and branches | 99.7% lines, 99.5% branches | met, in CI |
| mutants | 85% of 30, 70% of 20 | 29 of 30 (97%), 18 of 20 (90%) on 49f7166 | met |
| gate-level simulation | every run passes on both netlists | 24 of 24 | met |
| RTL match | final netlist equals the RTL | `rtl` passes (577 of 26,291 points by random simulation); `equiv` passes | met |
| CI time | 20 minutes | 29 min on 5 cores beside a layout run (local, at 93dc4d1); 31 min on 6 pinned cores (at c474b18) | open |

## State

The design is **not signed off**. The `signoff` command ended SIGNOFF FAIL
on R15 with 24 checks passing. `ir` and `clocks` failed only on pending rows
from R11 that R15 made stale; they pass. Slack and electrical fail, and each
of their misses is now a row of `signoff/pending`.

Closed:

* RTL of every unit at full size. Two changes after the proposed freeze, each
  with its reason: a directed starvation test found that five lines of one
  set livelock with a short host latency, so slots woken by their own fill
  now go first and a port whose parked replay parks again holds the replay
  priority; and R11's failing setup came from R-stage select registers that
  fanned out over the data row, so each data macro has its own, which
  `make proof-banks` shows to be output-equivalent.
* The testbench passes its twelve runs, with coverage and both mutant draws
  above their bars. The survivor of the full draw has a formal proof (`make
  proofs`, in CI, with must-fail variants).
* Specification, interface, review table (with the B0 review and the
  forward-progress row), reference model and both Murphi models.
* Floorplan with the macro row across the core, 22 um data channels, supply
  feed points at the strap crossings, routing with no marker, DRC and LVS,
  port skew and IR drop. On R15 the scan shift simulation of all 8 chains,
  the four-state reset simulation, the proofs and `make layout-checks`
  pass.
* The B0 RTL and testbench as patches (`eco/`), their directed tests and
  checks (`make eco-sim-eco1`, `eco-sim-eco2`, `eco-proof-eco1`,
  `eco-regs-eco2`), the hand-off views (`make views`) and the integration
  notes.

Open:

* Setup (3 endpoints, -16.5 ps) and hold (2 endpoints, -1.3 ps), left for
  the scripted ECO on the routed database. The setup path starts at
  `d_macro`, whose net carries two hold buffers that its fill-data select
  branch does not need.
* Two slew pins at 322.4 ps.
* The current tree stage (R16) has not been routed.
* The ECO stage (`make eco`) still routes incrementally with the whole
  database in the router, which on R10 grew like a full route; a route of
  the changed nets alone is not in the repository yet. The B0 layout
  scripts, their sign-off configurations, the kept views and release 1.0 do
  not exist yet.
* CI takes about 30 minutes against the 20-minute aim.
* Mutant survivors 95 (R-slice skid entry) and 101 (tag macro chip enable)
  of the control draw have no better test.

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
| `make test` | the CI test: all bench runs, signoff's lock, design, bench, coverage and mutant checks, the reference model's cases, the formal proofs and their must-fail variants, synthesis through global placement with its checks, and `signoff run --early` on the placed database; `.ci/run` starts these steps side by side (about 30 minutes on 5 or 6 cores) |
| `make sim TEST=workload` | one testbench run |
| `make model` | both Murphi models (outside CI) |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow in `build/flow`, each stage restarting from the first whose inputs changed |
| `make eco` | the ECO stage on the routed database: repairs, incremental route and a new final database in `build/flow` variant `eco` |
| `make signoff` | the flow to GDS, the full `signoff run`, then `make verif` and `make layout-checks` (outside CI) |
| `make verif` | scan shift simulation of the final netlist, the four-state reset simulation and `make proofs` |
| `make proofs` | the proofs behind mutant survivor 24 and the earlier survivor 29, the data-bank change proof, and their three must-fail variants (about 2 minutes) |
| `make hold-census` | the hold buffers of a database by the cause of their worst path |
| `make views` | GDS, netlist, SPEF, SDC, LEF abstract and Liberty models of one revision, each model checked against the block's own timing |
| `make eco-sim-eco1`, `make eco-sim-eco2` | the bench on a copy of the sources with the B0 patches applied |
| `make eco-proof-eco1`, `make eco-regs-eco2` | the proof of the starvation cap and the FIRST_FAIL register testbench on those copies, each with a `-bad` variant |
| `make layout-checks` | clock insertion and skew per corner, SLVT share, ECO spares, and outline and pins on the final database |
| `make layout-checks-selftest` | feeds each layout check a damaged input, which must fail |

CI runs `.ci/run`, which starts the prerequisites of `make test` side by side and fails if any fails.
