# hmb_engine

The HMB access engine caches an SSD controller's mapping table, which lives in
a 1 MB window of host DRAM, for four FTL lookup engines. Clients read and write
64-bit entries over valid/ready ports; 128-byte lines move to and from the host
over a 128-bit AXI4 master, and every line from the host is checked against an
on-chip CRC-32 and sequence tag before a client sees it. The block is flat, in
ASAP7 at 1.0 GHz, with 14 SRAM macros (2 tag, 8 data, 4 integrity).

![placed layout](runs/placed.png)

## Targets and results

FIGURES_TABLE

## State

STATE_TEXT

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
| `make test` | the CI test: lock, design and bench checks, the reference model's cases, synthesis through global placement with its checks, and `signoff run --early` on the placed database |
| `make sim TEST=workload` | one testbench run |
| `make model` | both Murphi models (outside CI) |
| `make place` | synthesis, floorplan and placement in `build/flow` |

CI runs `.ci/run`, which calls `make test`.
