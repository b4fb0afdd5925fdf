# hmb_engine

The HMB access engine caches an SSD controller's mapping table, which lives in
a 1 MB window of host DRAM, for four FTL lookup engines. Clients read and write
64-bit entries over valid/ready ports; 128-byte lines move to and from the host
over a 128-bit AXI4 master, and every line from the host is checked against an
on-chip CRC-32 and sequence tag before a client sees it. The block is flat, in
ASAP7 at 1.0 GHz, with 14 SRAM macros (2 tag, 8 data, 4 integrity).

![placed layout: data pairs along the south edge from the west, integrity pairs east of them, tag macros at the centre; colour is global-route usage](runs/congestion.png)

## Targets and results

The RTL behind every figure is that of commit d509d6b, proposed for freeze.
Bench, coverage and mutant figures come from `signoff run
signoff/hmb_engine.toml --only lock,design,bench,coverage,mutants` on that
RTL. Layout figures come from run R9 of the run table (Runs), on the flow of
commit 5b6eeb1 (`make place`, `make cts`, `make grt`), read at global route.
The SRAMs have typical views only, so every slack is an estimate.

| target | specification | measured | state |
|---|---|---|---|
| read hit latency, uncontended | at most 6 cycles | 6 cycles | met (bench) |
| read hits | 1000 per 1000 cycles | 1000 | met (bench) |
| write hits | 500 per 1000 cycles | 500 | met (bench) |
| line fills, host latency 24 cycles | 125 per 1000 cycles | 125 | met (bench) |
| write-backs, host latency 24 cycles | 125 per 1000 cycles | 125 | met (bench) |
| clock `clk` | 1.0 ns at SS, 30 ps uncertainty, 5% and 10% derates | setup WNS -13.4 ps, TNS -104.5 ps at global route | open: detailed routing and sign-off timing |
| hold | SS and FF | +18.6 ps at global route | met at global route; sign-off timing not run |
| clock trees | `clk` and `clk_reg` at one insertion delay | 407.1 and 403.8 ps mean at SS (249.7 and 234.9 at FF); SRAM clock pins 404 to 422 ps | met at the tree stage |
| cells | about 50,000 (limit 100,000) | 50,792 after synthesis; 75,064 after the tree and repair, of them 12,201 hold buffers | met |
| outline | 1.6:1 at 46% | 334.8 x 209.25 um core, 45.99% with the freeze netlist | proposed for freeze |
| routing | signal on M1 to M7 | global route with 0 overflow on M2 to M7 | detailed routing in progress |
| SLVT share | at most 25% of cells | 6.5% of the cells without taps at global route | met; `make check-vt` holds it |
| static IR drop | 2.5% per rail | not run | open |
| bench coverage | 90% of lines and branches | 100% lines, 99.5% branches | met, in CI |
| mutants | 85% of 30, 70% of 20 | 25 of 30 (83%), 17 of 20 (85%) | open: pending row, survivors in the run record Mutants |


## State

The design is **not signed off**. Only a SIGNOFF PASS of the `signoff`
command signs it off, and no full run has been made yet.

Closed:

* RTL of every unit at full size, with `QUEUE_DEPTH` 4 chosen from counted
  cells (run record Choice of QUEUE_DEPTH). The RTL of commit d509d6b is
  proposed for freeze. Its one change in this pass registers the write-back
  beat ahead of the CRC step, which the placement report called for.
* The testbench passes its eleven runs, with coverage above its bar; every
  throughput and latency goal is met.
* Specification, interface, review table, reference model and both Murphi
  models (`make model`, outside CI).
* Floorplan, pins, power grid, scan swap and stitching, spare cells and
  placement on the outline derived from the freeze netlist (specification,
  section Floorplan).
* Clock trees with `clk` and `clk_reg` balanced and the SRAM clock pins on
  the register tree; global route without overflow.
* The scan shift simulation passes on all 8 chains of the placed netlist,
  and the four-state reset simulation passes (`make verif`).

Open:

* Detailed routing, GDS and a full sign-off run in both modes.
* Setup is 13.4 ps short at global route.
* The all-modules mutant draw is one short of its bar (`signoff/pending`).
* Power and IR drop are not run.
* 12,201 hold buffers, mostly on scan paths between clock gates whose
  subtrees differ by up to 160 ps (run record Clock trees and routing).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; macros, clock gates and reset synchronizers behind wrappers |
| `tb/` | self-checking top-level testbench and behavioural macro models |
| `model/` | Python reference model, Murphi protocol models |
| `tests/cases/` | inputs for the reference model, CRC vectors |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, pins, scan, placement, clock tree and routing scripts on OpenROAD-flow-scripts, and the layout checks |
| `verif/` | scan shift simulation of the final netlist, four-state reset simulation |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | run table, run records, layout picture and report excerpts |

## Tools

The project needs the `signoff` command (version 1.6d), which is the
project's sign-off: only its SIGNOFF PASS signs the design off. It also needs
Verilator 5, Icarus Verilog 12 or later, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, KLayout, Python 3.11, and rumur for the
Murphi models.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test: all bench runs, signoff's lock, design, bench, coverage and mutant checks, the reference model's cases, synthesis through global placement with its checks, and `signoff run --early` on the placed database (about 45 minutes on 8 cores) |
| `make sim TEST=workload` | one testbench run |
| `make model` | both Murphi models (outside CI) |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow in `build/flow`, each stage restarting from the first whose inputs changed |
| `make signoff` | the flow to GDS, the full `signoff run`, then `make verif` and `make layout-checks` (outside CI) |
| `make verif` | scan shift simulation of the final netlist and the four-state reset simulation |
| `make layout-checks` | clock insertion and skew per corner, SLVT share, ECO spares, and outline and pins on the final database |
| `make layout-checks-selftest` | feeds each layout check a damaged input, which must fail |

CI runs `.ci/run`, which calls `make test`.
