Sign-off, first full run
========================

The first full ``signoff run signoff/hmb_engine.toml -j 12 --record`` was made
on the final database of R9 (RTL of commit d509d6b, flow of commit 5b6eeb1),
in modes ``func`` and ``shift`` at SS, TT and FF. It took 35 minutes. The
verdict is SIGNOFF FAIL: 20 checks pass, 7 fail, the mutant check stays open,
and 6 have nothing to judge.

Results
-------

===========  =======  =====================================================
Check        Verdict  Figure or first miss
===========  =======  =====================================================
lock         PASS
design       PASS
bench        PASS     every goal met (latency 6, reads 1000, writes 500,
                      fills 125, write-backs 125 per kcycle)
coverage     PASS
mutants      OPEN     25 of 30 (83%, bar 85%), control 17 of 20
gatesim      FAIL     final netlist, every run: the bench's own check that
                      ``scan_out`` is 0 in func; synthesized netlist,
                      ``test=regs``: AXI4-Lite slave active during a
                      register reset, from all four starts
size         PASS     50,778 cells after synthesis
equiv        PASS     final netlist equal to the synthesized one
rtl          FAIL     1,949 of 8,011 registers and 14 of 1,384 macro inputs
                      differ from the RTL (first ones in
                      ``u_client_port_0.g_response[0].stored`` and the
                      address of tag macro 1)
structure    PASS
crossings    PASS
placement    PASS
macros       PASS
grid         PASS
routing      PASS     0 markers, 666,949 um of signal wire
drc          PASS     on 150 of the die's 748 windows
lvs          PASS     metal and vias traced to the cells' pins
corners      PASS
parasitics   PASS
slack        FAIL     setup func SS -52.3 ps (116 endpoints, -2.149 ns);
                      hold -6.7 ps at SS (3 endpoints), -5.8 ps at FF
clocks       FAIL     clock-pin slew 69.6 ps at TT (limit 60, 7 pins);
                      port skew 79 ps at SS (limit 50, 1 of 2,747 registers)
electrical   FAIL     slew: 190 pins over 320 ps at SS, worst 446 ps
sdc          PASS
constrained  PASS
exceptions   PASS
power        ERROR    the workload fails on the final netlist (``scan_out``
                      check), so no power was measured
ir           ERROR    needs the power figure, not measured
goals        PASS
===========  =======  =====================================================

``frozen``, ``rebuilt``, ``levels``, ``faults``, ``antenna`` and ``record``
had nothing to judge. The run wrote its figures to ``signoff.csv``.

Causes
------

* The testbench checks that ``scan_out`` is 0 in functional operation, which
  holds for the RTL, where the port is tied low, but not for the final
  netlist, where each bit is the QN of a chain's last flop. Every gate-level
  run of the final netlist stops on it at cycle 12, and with it the workload
  that gives power and IR drop. The check stays in and is listed as a miss.
  It must be limited to the RTL (or to the port's value in shift) before the
  next run.
* The ``rtl`` and the synthesized-netlist ``test=regs`` misses are not yet
  understood. ``equiv`` proves the final netlist equal to the synthesized
  one, so the difference arises in synthesis or in how the check reads the
  RTL. It must be explained before RTL freeze is accepted.
* Setup misses are the write merge and R-stage select of ``hmb_data_banks``
  (run record Clock trees and routing). Hold misses are three
  ``u_regs.status`` paths and two SI pins, by under 7 ps. The clock-pin slew
  and port-skew misses sit on the write-back buffer slots behind their clock
  gates, whose subtrees the tree builder balances coarsely.

Project checks on the same layout
---------------------------------

================================  =======  ==========================================
Check                             Verdict  Figure
================================  =======  ==========================================
``make scan-shift``               PASS     8 chains, 8,052 flops, 14,573 cycles, on
                                           the final netlist
``make reset-x``                  PASS     no control output unknown in 400 cycles
``make check-clocks``             PASS     mean ``clk_reg`` less ``clk`` at the flops
                                           +15.5 ps (SS), +5.0 (TT), -3.2 (FF); flop
                                           skew 160 ps at SS; SRAM pins within 22 ps
``make check-vt``                 PASS     SLVT 6.5% of 65,264 cells
``make check-eco``                PASS     32 spare gates and a tie cell beside
                                           ``u_arbiter`` and ``u_regs``
``make check-floorplan-final``    PASS     outline, pins, scan chains, layers
================================  =======  ==========================================

The clock check read the flow's own SPEF (``6_final.spef``), in which 709
drivers are unannotated, so its figures are estimates beside sign-off's. Its
slew limit is inactive, because the SDC sets no clock-path transition, and it
does not reproduce sign-off's 60 ps clock-pin limit.
