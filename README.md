# hmb_engine

The HMB access engine caches an SSD controller's mapping table, which lives in
a 1 MB window of host DRAM, for four FTL lookup engines. Clients read and write
64-bit entries over valid/ready ports; 128-byte lines move to and from the host
over a 128-bit AXI4 master, and every line from the host is checked against an
on-chip CRC-32 and sequence tag before a client sees it. The block is flat, in
ASAP7 at 1.0 GHz, with 14 SRAM macros (2 tag, 8 data, 4 integrity).

![placed layout: data pairs along the south edge from the west, integrity pairs east of them, tag macros at the centre; colour is global-route usage](runs/congestion.png)

## Targets and results

The RTL behind every figure is that of commit 13a8f5b, unchanged since. Bench,
coverage and mutant figures were measured by `.ci/run` on a fresh clone of
commit 5f6060f (`signoff run signoff/hmb_engine.toml --only
lock,design,bench,coverage,mutants`). Layout figures come from the placement
run R6 of the run table (Runs) on the flow of commit 23d228a (`make place` and
`make place-report`). Timing at placement uses ideal clocks and the
typical-only SRAM views, so it is an estimate.

| target | specification | measured | state |
|---|---|---|---|
| read hit latency, uncontended | at most 6 cycles | 6 cycles | met (bench) |
| read hits | 1000 per 1000 cycles | 1000 | met (bench) |
| write hits | 500 per 1000 cycles | 500 | met (bench) |
| line fills, host latency 24 cycles | 125 per 1000 cycles | 125 | met (bench) |
| write-backs, host latency 24 cycles | 125 per 1000 cycles | 125 | met (bench) |
| clock `clk` | 1.0 ns at SS, 30 ps uncertainty, 5% and 10% derates | setup WNS +0.7 ps, TNS 0, at placement with ideal clocks | placement only; no clock tree or routing yet |
| hold | SS and FF | -7.7 ps at placement, ideal clocks, before hold repair | open: repaired after the clock tree |
| cells | about 50,000 (limit 150,000) | 51,416 after synthesis at `QUEUE_DEPTH` 4 (52,598 after placement and repair) | met |
| outline | about 1.6:1 at 46% | 334.8 x 209.25 um core, 46% | proposed, not frozen |
| routing | signal on M1 to M7 | global route with 0 overflow on M2 to M7 | detailed routing not run |
| SLVT share | at most 25% of cells | 14.0% after placement and repair | met at placement; no script holds it yet |
| static IR drop | 2.5% per rail | not run | open |
| bench coverage | 90% of lines and branches | 100% lines, 99.5% branches | met |
| mutants | 85% of 30, 70% of 20 | 25 of 30 (83%), 17 of 20 (85%) | open: pending row, survivors in the run record Mutants |


## State

The design is **not signed off**. Only a SIGNOFF PASS of the `signoff`
command signs it off, and no full run has been made yet.

Closed:

* RTL of every unit at full size, with `QUEUE_DEPTH` 4 chosen from counted
  cells (run record Choice of QUEUE_DEPTH).
* The testbench passes its eleven runs, with coverage above its bar; every
  throughput and latency goal is met.
* Specification, interface, review table, reference model and both Murphi
  models (`make model`, outside CI).
* Floorplan, pins, power grid, scan swap with eight chains assigned by
  placement, spare cells and placement on the designed outline, with setup
  met at placement at SS in func and a global route without overflow.

Open:

* Clock trees, routing, GDS and a full sign-off run in both modes.
* The write-back CRC path has 0.7 ps of slack at placement, with 352
  endpoints within 50 ps; it needs a register before RTL freeze
  (run record Placement at 1.0 GHz).
* The all-modules mutant draw is one short of its bar (`signoff/pending`).
* Hold is not yet repaired, power and IR drop are not run, and the Icarus
  four-state reset check and the scan shift simulation are not written.
* The outline and the RTL are not frozen.


## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; macros, clock gates and reset synchronizers behind wrappers |
| `tb/` | self-checking top-level testbench and behavioural macro models |
| `model/` | Python reference model, Murphi protocol models |
| `tests/cases/` | inputs for the reference model, CRC vectors |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, pins, scan and placement scripts on OpenROAD-flow-scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | run table, run records, layout picture and report excerpts |

## Tools

The project needs the `signoff` command (version 1.6d), which is the
project's sign-off: only its SIGNOFF PASS signs the design off. It also needs
Verilator 5, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, KLayout, Python 3.11, and rumur for the
Murphi models.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test: all bench runs, signoff's lock, design, bench, coverage and mutant checks, the reference model's cases, synthesis through global placement with its checks, and `signoff run --early` on the placed database (about 45 minutes on 8 cores) |
| `make sim TEST=workload` | one testbench run |
| `make model` | both Murphi models (outside CI) |
| `make place` | synthesis, floorplan and placement in `build/flow` |

CI runs `.ci/run`, which calls `make test`.
