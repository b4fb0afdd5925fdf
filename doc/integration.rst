HMB access engine integration notes
===================================

The HMB access engine (``hmb_engine``) is delivered as a flat hard block of
336.96 x 211.41 um in ASAP7, with its own power grid up to M9 and 14 SRAM
macros inside. It comes in two revisions. A0 is the frozen design. B0 is A0
with two functional ECOs made on the routed A0 layout, so both revisions have
the same outline, pins, clocks, resets, scan ports and supply pins. Behaviour
at the ports is given in the interface specification, and the reasons behind
the numbers below are in the specification.

Figures that come from a layout are those of run R11 (run record Sign-off,
run R11). R11 is not signed off and has an older power grid than the one in
the specification, so every such figure will be replaced by the run of record.

Views
-----

``make views`` builds the views of one revision under
``build/views/<revision>``. The LEF abstract and the three Liberty models are
small, and they are to be kept in the repository under ``views/a0`` and
``views/b0`` from the run of record, for sign-off to compare with a fresh
build. No revision's copies are kept yet, because no run of record exists.

=================================  ==========================================
File                               Content
=================================  ==========================================
``hmb_engine.gds``                 layout, a copy of the flow's final GDS
``hmb_engine.v``                   netlist without taps, fillers and decaps
``hmb_engine.lef``                 abstract: outline, pins on their own
                                   layers, obstructions
``hmb_engine_SS.spef``,            parasitics, one file per corner
``_TT.spef``, ``_FF.spef``
``hmb_engine_func.sdc``,           constraints of the block by mode, with
``hmb_engine_shift.sdc``           every port budget resolved to a reference
                                   register
``hmb_engine_a0_ss.lib``,          timing models in mode ``func`` at SS, TT
``_tt.lib``, ``_ff.lib``           and FF (``b0`` for B0)
``model_check_SS.txt`` and so on   each model against the block's own timing
``sources.txt``                    the database, GDS and SPEF that were used,
                                   with their checksums
=================================  ==========================================

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
extraction. They are the flow's own, which on R11 equals the sign-off
extraction apart from its date line. The SDC copies are written by the timing
tool from the project's constraints on the extracted layout at SS, so they need
nothing from the flow to be read. On R11 the netlist, the SS parasitics and the
func SDC, read together in OpenSTA, give sign-off's slacks at SS (setup
-36.6 ps, hold +13.0 ps).

Outline and pins
----------------

The block is ``CLASS BLOCK`` with its origin at the lower-left corner of the
die. Every signal pin is a rectangle 0.5 um deep at the die edge. The chip's
flash channel controllers abut the south and east edges, which carry no pins.

================  =====  ================  ===========  ======================
Edge              Pins   Layers            Pitch        Order
================  =====  ================  ===========  ======================
north             1,090  M5 and M7 in      0.30 um      host AXI4 first, then
                         turn, M5 first                 clients 0 to 3, west
                                                        to east
west              129    M4 and M6 in      0.85 um      ``s_axil_*``, ``irq``,
                         turn, M4 first                 resets, clocks, scan,
                                                        north to south
south, east       none
================  =====  ================  ===========  ======================

The north order is the file ``flow/north_pins.txt``, one pin a line, west to
east. It is generated from the top module's port list and a CI check holds it,
so the fabric switch can be laid out against it. The pins span the core from
2 um inside each corner (x = 3.07 to 333.89 um on R11). On the west edge each
group is in dictionary order, from 2 um below the core top down to 15 um above
the data macro row (y = 208.32 to 100.08 um).

The abstract covers M1 to M9 with one obstruction over the whole block, so the
chip routes nothing across it. The supply pins are the block's own M8 and M9
straps (see Power). The abstract has no antenna figures, so the chip's antenna
check cannot judge the wires that it brings to the pins.

Clocks
------

===========  =========  ======================================================
Clock        Frequency  Source
===========  =========  ======================================================
``clk``      1.0 GHz    the chip's core clock
``clk_reg``  500 MHz    divided from ``clk`` by the chip's clock generator,
                        each rising edge aligned with a rising edge of ``clk``
                        at the block's pins
===========  =========  ======================================================

There is no synchronizer between the two domains. Every path between them is
timed as a synchronous path, and the specification (Clocks) relies on the
rising edges of ``clk_reg`` meeting every other rising edge of ``clk``. The
chip must therefore deliver both clocks from one divider with their edges
aligned at the pins, and its own timing must include any skew between the two
pins. Inside the block the two trees are balanced to one insertion delay, with
``clk_reg`` 9.9 ps after ``clk`` at SS on R11.

Every port budget counts from the mean clock arrival at the block's registers
(specification, Port timing), so the chip's tree should reach the block's pins
earlier than its own registers by about that mean. The models carry the range
of the insertion delay as clock tree arcs on the clock pins. On R11, for rising
edges:

========  ============  ============  ================  ================
Corner    ``clk`` mean  ``clk``       ``clk_reg`` mean  ``clk_reg``
                        range                           range
========  ============  ============  ================  ================
SS        442 ps        378 to 701    450 ps            442 to 458
TT        330 ps        282 to 522    335 ps            329 to 341
FF        266 ps        228 to 421    266 ps            261 to 272
========  ============  ============  ================  ================

The range of ``clk`` is wide. Its latest registers are those of the
write-back buffer, behind clock gates, while the port registers lie within
about 60 ps of the mean (port skew 58.5 ps at SS on R11).

Resets
------

Both resets are active low and may be asserted and released at any time. Each
is synchronized inside the block by two flops in its own domain, so the chip
needs no synchronizer of its own. The wire from a reset pin to its first stage
is bounded to 0.5 ns inside the block. The models carry a setup arc on each
reset pin, from the path to that first stage. It does not bind the chip, which
may declare the reset pins false paths because they are asynchronous.

=========================  =====================  ============================
Reset                      Minimum length         Effect
=========================  =====================  ============================
``core_rst_n`` alone       4 rising edges of      clients, pipeline, fill and
                           ``clk`` with the pin   write-back state and valid
                           low                    bits are cleared; registers
                                                  and integrity entries stay
``reg_rst_n`` alone        4 rising edges of      registers return to their
                           ``clk_reg``            defaults and the core drains
both together              both low over the      chip reset; also clears the
                           same 4 edges of        AXI burst tracker
                           ``clk_reg``
=========================  =====================  ============================

The AXI interconnect toward the host may be reset only together with both
resets. A core reset alone keeps the burst tracker, which finishes an open
write burst with zero strobes and drops responses to transactions issued
before the reset, so the interconnect must keep running through it. While the
logic behind a port is in reset the port accepts nothing. The full rules are
in the specification (Resets).

Scan and test
-------------

The block has full scan in 8 chains. Chains 0 to 6 hold the ``clk`` flops and
chain 7 the ``clk_reg`` flops, so no chain crosses between the trees and no
lockup latch is needed. R11 has 8,044 scan flops. The scan flop has only an
inverted output, so every chain inverts at each stage, and the patterns must
allow for it.

=======  ===========  =============  ==================  =====================
Mode     ``scan_en``  ``test_mode``  Resets              Clocks
=======  ===========  =============  ==================  =====================
func     0            0              free                ``clk`` 1.0 GHz,
                                                         ``clk_reg`` 500 MHz
shift    1            1              held high           the tester's 100 MHz
                                                         shift clock on both
=======  ===========  =============  ==================  =====================

* ``test_mode`` must stay high for the whole scan test, capture included. It
  bypasses the reset synchronizers, so the reset pins reach the flops directly.
* ``scan_en`` is also the test enable of every clock gate.
* ``scan_out`` is gated by ``test_mode`` and is low in functional operation.
* In shift the scan ports have 2.0 ns of the 10 ns period outside the block,
  and in func 0.5 ns of their clock's period. The functional ports keep their
  func budgets in both modes.

Power
-----

The block has one VDD and one VSS net at 0.7 V. Its supply pins are its top
straps, horizontal on M8 and vertical on M9, 1.6 um wide at a pitch of 7.2 um
in the specification (Power grid and IR drop). Signal routing stops at M7.
R11's database has the earlier grid, with M8 and M9 straps at 21.6 um, and its
abstract shows that grid.

The block's static IR drop limit is 2.5% per rail (17.5 mV). It covers only
the block's own grid, from its feed points down to the cell rails. The drop in
the bumps, the package and the chip's wiring above the block adds to it and
must be budgeted by the chip. Sign-off judges the drop with the power of the
workload run at TT and the specification's SRAM powers (21.8 mW in all), fed
at the points below. They assume a bump array that chip integration must
confirm:

* each rail has a bump every 43.2 um along every sixth of its M9 straps, 8
  columns of 5, so 40 feed points per rail;
* VDD points at x = 6.28 + 43.2 i um and y = 13.48 + 43.2 j um, and VSS points
  at x = 24.68 + 43.2 i um and y = 31.88 + 43.2 j um, for i = 0 to 7 and
  j = 0 to 4, in block coordinates;
* each point lies where its M9 strap crosses the nearest M8 strap of the same
  rail.

A different bump pitch or position needs the points to be written again
(``flow/power_sources.py``) and the drop judged again. On R11, with the old
grid, the drop was 5.66% on VDD and 5.43% on VSS. With the grid of the
specification redrawn on R11's layout it was 1.59% on both rails
(specification, Power grid and IR drop), not yet on a built layout.

Timing models
-------------

The models describe the block in mode ``func`` as seen from its pins. Shift
mode has no model and is timed on the netlist with the shift SDC.

========  ======================  =======  =========  ======================
Corner    Library                 Voltage  Temp.      Use
========  ======================  =======  =========  ======================
SS        ``hmb_engine_a0_ss``    0.63 V   100 C      setup, hold
TT        ``hmb_engine_a0_tt``    0.70 V   25 C       typical, power
FF        ``hmb_engine_a0_ff``    0.77 V   0 C        hold
========  ======================  =======  =========  ======================

Each model holds a setup and a hold figure for every data input against the
clock that captures it, a clock-to-output table over load for every output,
the clock tree arcs above and the pin capacitances. They were written as
follows, and the chip's timing must allow for it:

* The chip must time the models with propagated clocks. With an ideal clock,
  OpenSTA takes the clock tree delay (up to 701 ps at SS) off every arc.
* No OCV derate and no clock uncertainty are inside. The chip applies its own,
  which for the block are 5% on cells and wires, 10% on the SRAMs, and 30 ps
  (setup) and 8 ps (hold) of uncertainty.
* Each data input was characterized with the slew of a
  ``BUFx2_ASAP7_75t_L`` driving it, the driver the specification assumes, but
  without that driver's delay. The clock pins were driven ideally. The chip's
  own drivers add their delay in its timing.
* Each output has one clock-to-output figure, the latest path. The earliest
  path to an output is up to 250 ps sooner at SS and 190 ps sooner at FF on
  R11, and a hold check at the chip against the model does not see it. Hold
  on the block's outputs should be checked with the netlist and SPEF, or with
  that margin.
* The outputs ``scan_out``, held low by ``test_mode``, and the inputs
  ``scan_en`` and ``test_mode``, held by case analysis, have no arcs.

Each model is written in a session of its own, with one corner loaded. With
several corners loaded the fast model would take the slow clock-to-output and
hide hold misses at the chip.

Every figure of a model was compared with the same figure of the whole
netlist with its SPEF at that corner: the latest arrival at each output after
each launching clock, and the setup margin of each input against each
capturing clock, 1,162 figures in all. ``make views`` fails if one differs by
more than 8 ps. The model lumps the load of an output's last driver, and of
the chip's driver at an input, where the block times them with their wires.
On R11 (model minus block):

========  =================================  =================================
Corner    Outputs, largest difference        Inputs, largest difference
========  =================================  =================================
SS        -3.5 ps (``m_axi_wdata[72]``)      +6.9 ps (``client3_rsp_ready``)
TT        -3.9 ps (``m_axi_wdata[72]``)      +5.2 ps (``client3_rsp_ready``)
FF        -4.4 ps (``m_axi_wdata[72]``)      +4.3 ps (``client3_rsp_ready``)
========  =================================  =================================

The SRAMs have one typical view, which the block reads at every corner with
twice the derate. No path from an input pin or to an output pin passes through
an SRAM, so none of the models' arcs depends on those views. The block's
internal paths through the SRAMs do, and so do the block's setup and hold
results and its power and IR drop figures.

The reset pins were left out of the comparison, because the block bounds
them by a delay limit rather than a port budget.

B0
--

B0 adds the starvation cap (ECO1) and the first-failure capture (ECO2) of the
specification (B0 changes).

* No port is added, removed or moved, and the abstract is that of A0.
* ``FIRST_FAIL`` (0x028) reads zero in A0. In B0 it holds ``VALID`` [31],
  ``OVERFLOW`` [30] and ``LINE`` [12:0] of the first line poisoned since the
  last clear (interface specification, AXI4-Lite register slave). No other
  register changes, and the register map has no revision field.
* ECO1 changes only which client port the arbiter grants. A port that loses
  eight grants in a row to other ports wins the next one. The ordering rules
  at the client ports are those of A0.
* The new flops (16 for ECO1, 15 for ECO2) join the ``clk`` chains 0 to 6, so
  B0's chains are longer than A0's, and each revision needs its own scan
  patterns.
* Each revision has its own timing models and SPEF. The ``s_axil_rdata`` paths
  of B0 include the ``FIRST_FAIL`` read.

Rebuilding the views
--------------------

A0 is built from a clean checkout with ``make signoff``, which runs the flow to
GDS and then sign-off. ``make views`` then builds A0's views from the flow's
final database, GDS and SPEF. For B0, ``make views VIEWS_REVISION=b0`` reads
the final database of B0's flow variant. ``VIEWS_ODB``, ``VIEWS_GDS`` and
``VIEWS_SPEF`` name other inputs, such as sign-off's own extraction
(``build/signoff/hmb_engine/parasitics/CORNER.spef``, where ``CORNER`` stands
for SS, TT or FF).

Each revision takes about 20 minutes on 2 threads and 1.4 GB of memory. The
abstract and the SDC copies take a session each, and each corner takes three:
the block's own figures, the model, and the check of the model against them.
``make views-selftest`` moves one setup figure of the slow model by 20 ps and
confirms that the check fails on it.
