# hmb_engine

The HMB access engine caches an SSD controller's mapping table, which lives in
a 1 MB window of host DRAM, for four FTL lookup engines. Clients read and write
64-bit entries over valid/ready ports; 128-byte lines move to and from the host
over a 128-bit AXI4 master, and every line from the host is checked against an
on-chip CRC-32 and sequence tag before a client sees it. The block is flat, in
ASAP7 at 1.0 GHz, with 14 SRAM macros (2 tag, 8 data, 4 integrity).

![final layout of run R9: data pairs along the south edge from the west, integrity pairs east of them, tag macros at the centre, M8 and M9 straps over all](runs/layout.png)

## Targets and results

The RTL behind every figure is that of commit d509d6b, proposed for freeze.
Layout and sign-off figures come from run R9 of the run table (Runs), on the
flow of commit 5b6eeb1, and from the first full `signoff run
signoff/hmb_engine.toml --record` on its final database (run record
Sign-off, first full run). The SRAMs have typical views only, so every slack
is an estimate.

| target | specification | measured | state |
|---|---|---|---|
| read hit latency, uncontended | at most 6 cycles | 6 cycles | met (bench, goals) |
| read hits | 1000 per 1000 cycles | 1000 | met |
| write hits | 500 per 1000 cycles | 500 | met |
| line fills, host latency 24 cycles | 125 per 1000 cycles | 125 | met |
| write-backs, host latency 24 cycles | 125 per 1000 cycles | 125 | met |
| setup, `clk` 1.0 ns | SS, 30 ps uncertainty, 5% and 10% derates | -52.3 ps, 116 endpoints (TNS -2.149 ns) | open |
| hold | SS, TT and FF | -6.7 ps at SS, -5.8 ps at FF (6 endpoints) | open |
| clock trees | `clk` and `clk_reg` at one insertion delay | `clk_reg` less `clk` +15.5 ps at SS, -3.2 ps at FF; SRAM pins within 22 ps | met |
| clock-pin slew, port skew | 60 ps at TT, 50 ps | 69.6 ps on 7 pins, 79 ps on 1 register | open |
| slew | Liberty's 320 ps | 190 pins over at SS, worst 446 ps | open |
| cells | about 50,000 (limit 100,000) | 50,778 after synthesis; 65,264 in the layout, of them 12,201 hold buffers | met |
| outline | 1.6:1 at 46% | 334.8 x 209.25 um core, 45.99% | proposed for freeze |
| routing, DRC, LVS | M1 to M7, no marker | 0 router markers; drc and lvs pass | met |
| SLVT share | at most 25% of cells | 6.5% | met (`make check-vt`) |
| power, static IR drop | 2.5% per rail | not measured: the workload stops on a testbench check | open |
| bench coverage | 90% of lines and branches | 100% lines, 99.5% branches | met, in CI |
| mutants | 85% of 30, 70% of 20 | 28 of 30 (93%), 17 of 20 (85%) | met (lock, design, bench, coverage and mutants run) |
| gate-level simulation, RTL match | every run passes; netlist matches RTL | fail (see below) | open |


## State

The design is **not signed off**. The first full run of the `signoff`
command ended SIGNOFF FAIL: 20 checks pass, 7 fail and the mutant check is
open. Every miss is a row of `signoff/pending`.

Closed:

* RTL of every unit at full size, with `QUEUE_DEPTH` 4 chosen from counted
  cells (run record Choice of QUEUE_DEPTH). Its one change in this pass
  registers the write-back beat ahead of the CRC step, which the placement
  report called for.
* The testbench passes its eleven runs with coverage above its bar, and every
  throughput and latency goal is met.
* Specification, interface, review table, reference model and both Murphi
  models (`make model`, outside CI).
* Floorplan, pins, power grid, scan swap and stitching, spare cells, clock
  trees with `clk` and `clk_reg` balanced and the SRAMs on the register tree,
  routing with no marker, fill, GDS, DRC and LVS.
* The scan shift simulation passes on all 8 chains of the final netlist,
  the four-state reset simulation passes, and the layout checks pass.

Open:

* The testbench's check that `scan_out` is 0 in func fails every gate-level
  run of the final netlist, where the port carries the chains. It stops the
  workload, so power and IR drop are not measured.
* The `rtl` check finds 1,949 registers that differ from the RTL, and the
  synthesized netlist fails `test=regs`; the cause is not yet found. RTL
  freeze is proposed for commit d509d6b but must wait for it.
* Setup -52.3 ps in the write merge of `hmb_data_banks`, small hold, clock
  slew, port skew and slew misses, to be fixed by an ECO stage on the routed
  database and, for the merge, by RTL.
* The all-modules mutant draw is one short of its bar.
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
