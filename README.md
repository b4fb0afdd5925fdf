# hmb_engine

The HMB access engine caches an SSD controller's mapping table, which lives in
a 1 MB window of host DRAM, for four FTL lookup engines. Clients read and write
64-bit entries over valid/ready ports; 128-byte lines move to and from the host
over a 128-bit AXI4 master, and every line from the host is checked against an
on-chip CRC-32 and sequence tag before a client sees it. The block is flat, in
ASAP7 at 1.0 GHz, with 14 SRAM macros (2 tag, 8 data, 4 integrity).

![final layout of run R11 from the flow's final report: SRAM macros, M8 and M9 power straps over the routed core](runs/layout.png)

## Targets and results

The RTL behind every figure is that of commit d509d6b, proposed for freeze.
Layout and sign-off figures come from run R11 of the run table (Runs), one
`make signoff` on 12 threads in a fresh clone. It was restarted twice, so
its layout is the one that commit 642e723 builds, with the report scripts
of commit 9f0ccb2 (run record Sign-off, run R11). Later commits change the
power grid, the M1-M2 vias and the setup margin at global route; they have
been tried on R10's layout and a global route, not yet through a layout run.
The SRAMs have typical views only, so every slack is an estimate.

| target | specification | measured (R11) | state |
|---|---|---|---|
| read hit latency, uncontended | at most 6 cycles | 6 cycles | met (bench, goals) |
| read hits | 1000 per 1000 cycles | 1000 | met |
| write hits | 500 per 1000 cycles | 500 | met |
| line fills, host latency 24 cycles | 125 per 1000 cycles | 125 | met |
| write-backs, host latency 24 cycles | 125 per 1000 cycles | 125 | met |
| setup, `clk` 1.0 ns | SS, 30 ps uncertainty, 5% and 10% derates | -36.6 ps, 18 endpoints (TNS -0.230 ns), write merge into the data macros | open |
| hold | SS, TT and FF | +0.4 ps at FF, +13.0 ps at SS | met |
| clock trees | `clk` and `clk_reg` at one insertion delay | `clk_reg` after `clk` by 9.9 ps at SS, 5.8 ps at TT, 0.6 ps at FF (project limit 30 ps) | met (`make check-clocks`) |
| clock-pin slew, port skew | 60 ps at TT, 50 ps | clock-pin slew 45.4 ps; port skew 58.5 ps on 88 of 2,735 port registers | open (port skew) |
| slew | Liberty's 320 ps | 15 pins over at SS, worst 448 ps | open |
| cells | about 50,000 (limit 100,000) | 50,747 after synthesis; 62,949 in the layout without taps, of them 9,198 hold buffers | met |
| outline | 1.6:1 at 46% | 334.8 x 209.25 um core, 46.0% | proposed for freeze |
| routing, DRC, LVS | M1 to M7, no marker | 0 router markers; drc passes, lvs passes | met |
| SLVT share | at most 25% of cells | 7.6% of 62,949 cells | met (`make check-vt`) |
| power | from the workload at TT | 78.5 mW at TT on the workload | measured |
| static IR drop | 2.5% per rail | 5.66% on VDD, 5.43% on VSS with R10's grid; 1.62% and 2.12% with the committed grid redrawn on R10's layout (trial) | open |
| bench coverage | 90% of lines and branches | 99.7% lines, 99.5% branches | met, in CI |
| mutants | 85% of 30, 70% of 20 | 28 of 30 (93%), 17 of 20 (85%); the two survivors of the full draw are proved unobservable (`make proofs`) | met |
| gate-level simulation | every run passes on both netlists | 22 of 22 | met |
| RTL match | final netlist equals the RTL | `rtl` passes on R11 (550 of 26,216 points by random simulation) | met |

## State

The design is **not signed off**. The `signoff` command ended SIGNOFF FAIL on
R11: 23 checks pass, slack, clocks and electrical fail, ir is open, and rtl
failed only on pending rows that R11 made stale. Every remaining miss is a
row of `signoff/pending`.

Closed:

* RTL of every unit at full size, with `QUEUE_DEPTH` 4 chosen from counted
  cells (run record Choice of QUEUE_DEPTH). RTL freeze is proposed for
  commit d509d6b, and the layout's netlist passes signoff's `rtl` check
  against it.
* The testbench passes its eleven runs with coverage above its bar, every
  throughput and latency goal is met, and both mutant draws are above their
  bars. The two survivors of the full draw have formal proofs (`make
  proofs`, in CI), each seen to fail on a broken input.
* Specification, interface, review table, reference model and both Murphi
  models (`make model`, outside CI).
* Floorplan, pins, scan swap and stitching by clock gate, spare cells, clock
  trees with the SRAMs on the register tree and long clock wires buffered,
  routing with no marker, fill, GDS, DRC, LVS, hold at every corner, and
  gate-level simulation on both netlists.
* Power from the workload on the final netlist.
* The scan shift simulation passes on all 8 chains of the final netlist and
  the four-state reset simulation passes.

Open:

* Setup -36.6 ps on 18 endpoints of the write merge of `hmb_data_banks`.
  The global-route repair now keeps a 45 ps margin (commit 79b7098), from
  an analysis of R10's estimate against its extraction; not yet run. The
  ECO stage (`make eco`) repairs setup, hold and slew in its session on
  R10, but its incremental detailed route grows like a full route, so no
  ECO result is routed (run record Grid and ECO trials on R10).
* Port skew 58.5 ps at SS against 50 ps on 88 port registers, new in R11.
  The cause has not been examined.
* Slew on 15 pins of long nets.
* Static IR drop on R11's grid. The denser grid (commits 7ae613f and
  e1b94f5) measures 1.62% and 2.12% when drawn on R10's layout; it needs a
  layout run.
* A global-route trial of the committed flow on 3 threads (not a layout
  run) reached 0 overflow with the new grid but -89.4 ps on one `o_rdata`
  register, behind a 292 ps wire from a data macro's output.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; macros, clock gates and reset synchronizers behind wrappers |
| `tb/` | self-checking top-level testbench and behavioural macro models |
| `model/` | Python reference model, Murphi protocol models |
| `tests/cases/` | inputs for the reference model, CRC vectors |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, pins, scan, placement, clock tree and routing scripts on OpenROAD-flow-scripts, and the layout checks |
| `verif/` | scan shift simulation of the final netlist, four-state reset simulation, formal proofs on the client port |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review |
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
| `make test` | the CI test: all bench runs, signoff's lock, design, bench, coverage and mutant checks, the reference model's cases, the two formal proofs, synthesis through global placement with its checks, and `signoff run --early` on the placed database (about 45 minutes on 8 cores) |
| `make sim TEST=workload` | one testbench run |
| `make model` | both Murphi models (outside CI) |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow in `build/flow`, each stage restarting from the first whose inputs changed |
| `make eco` | the ECO stage on the routed database: repairs, incremental route and a new final database in `build/flow` variant `eco` |
| `make signoff` | the flow to GDS, the full `signoff run`, then `make verif` and `make layout-checks` (outside CI) |
| `make verif` | scan shift simulation of the final netlist, the four-state reset simulation and `make proofs` |
| `make proofs` | the two proofs behind mutant survivors 24 and 29 (about 25 s); `make proof-older-bad` and `make proof-entry-bad` must find their counterexamples |
| `make layout-checks` | clock insertion and skew per corner, SLVT share, ECO spares, and outline and pins on the final database |
| `make layout-checks-selftest` | feeds each layout check a damaged input, which must fail |

CI runs `.ci/run`, which calls `make test`.
