HMB access engine integration notes
===================================

The HMB access engine (``hmb_engine``) is delivered as a flat hard block of
336.96 x 211.41 um in ASAP7, with its own power grid up to M9 and 14 SRAM
macros inside. It comes in three revisions. A0 is the frozen design. B0 is A0
with two functional ECOs made on the routed A0 layout. B1 is B0 with one more
change made in the wiring layers alone, from spare gates that A0 already
placed. All three have the same outline, pins, clocks, resets, scan ports and
supply pins. Behaviour
at the ports is given in the interface specification, and the reasons behind
the numbers below are in the specification.

Figures that come from a layout are those of release 1.0.1's run of record
R23 (run record Sign-off, run R23), which the sign-off command passes on A0,
ECO1 and B0, unless a sentence names another run. R23 built A0, ECO1 and B0
from an empty build folder; its ECO1 and B0 netlists and DEF are equal byte
for byte to those of the repeat tests R22 (run record Repeat tests of the
ECO stages), and its flow netlist and DEF to those of R20 (run record
Sign-off, run R20). A sentence that names R19 or R20 gives that run's figure,
which was not read again in R23 unless R23 is named too. Release 1.1's run
of record R26 (run record Sign-off, run R26) built A0, ECO1, B0 and B1 from
an empty build folder, and the sign-off command passes on all four; its
final databases, netlists, DEF and SDC are equal byte for byte to R23's for
A0, ECO1 and B0 and to R24's for B1, and every figure it recorded equals
the one recorded before, so the figures of R23 and R24 below are R26's
too.

The RTL, the ECO patches and the specification that go with these notes
carry the mends of seven faults found at release 1.1's ports. The rules
below are those of the mended RTL. A0 of this RTL is laid out and signed off
in run R37 (run record Layout of the mended RTL, runs R36 and R37), and the
A0 views in ``views/a0`` are R37's; B0 and B1 of this RTL are not laid out,
and ``views/b0`` and ``views/b1`` are release 1.1's. The layout figures,
scan counts and cell counts below are release 1.1's unless a sentence names
R37.

Views
-----

``make views`` builds the views of one revision under
``build/views/<revision>``. The LEF abstract and the three Liberty models are
small, and they are kept in the repository under ``views/a0`` and
``views/b0``, built from the repeat-tested layouts of R22, and ``views/b1``,
built from the B1 layout of R24, for sign-off to compare with a fresh build
(``rebuilt``). B0's and B1's LEF abstracts equal A0's but for their first
comment line, which names the revision.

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
extraction. They are the flow's own, which on R11 equalled the sign-off
extraction apart from its date line. The SDC copies are written by the timing
tool from the project's constraints on the extracted layout at SS, so they need
nothing from the flow to be read. On R11 the netlist, the SS parasitics and the
func SDC, read together in OpenSTA, gave sign-off's slacks at SS; that
comparison was not made again on R19.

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
2 um inside each corner (x = 3.07 to 333.89 um, measured on R11; the pins
have not moved since, which ``make layout-checks`` holds). On the west edge each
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
the mean ``clk_reg`` flop 2.6 ps before the mean ``clk`` flop at SS on R19
(4.1 ps at TT, 8.0 ps at FF).

Every port budget counts from the mean clock arrival at the block's registers
(specification, Port timing), so the chip's tree should reach the block's pins
earlier than its own registers by about that mean. The models carry the range
of the insertion delay as clock tree arcs on the clock pins. On R19, at the
flops, for rising edges (``make layout-checks`` with the sign-off SPEF):

========  ============  ============  ================  ================
Corner    ``clk`` mean  ``clk``       ``clk_reg`` mean  ``clk_reg``
                        range                           range
========  ============  ============  ================  ================
SS        446 ps        402 to 609    444 ps            442 to 447
TT        332 ps        298 to 465    328 ps            326 to 331
FF        268 ps        238 to 383    260 ps            257 to 262
========  ============  ============  ================  ================

The range of ``clk`` is wide. Its latest registers are those of the
write-back buffer, behind clock gates, while the port registers lie within
35.2 ps of the mean at SS (port skew, 25.0 ps at TT and 18.6 ps at FF, limit
50 ps).

Resets
------

Both resets are active low and asynchronous, and each may be asserted and
released at any time within the overlap rules below. Each is synchronized
inside the block by two flops in its own domain, and ``core_rst_n`` also by
two on ``clk_reg`` for the chip reset, so the chip needs no synchronizer of
its own. The wire from a reset pin to its first stage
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
chip reset                 both low together for  both of the above; also
                           7 ``clk_reg`` periods  clears the AXI master and
                           (14 ``clk`` cycles)    its burst tracker
=========================  =====================  ============================

The block takes a chip reset when it samples both pins low at 4 ``clk_reg``
edges in a row, and it clears its AXI master 2 ``clk_reg`` edges later. A pin
that changes within the setup and hold window of an edge can be taken at that
edge or at the next, so the chip must keep to two lengths:

* A chip reset holds both pins low together for at least 7 ``clk_reg``
  periods. The master is then cleared before either pin rises.
* Every other overlap of the two resets lasts at most 5 ``clk`` cycles. It is
  then sampled low together at 3 ``clk_reg`` edges at most, so the block never
  takes it as a chip reset, and each reset acts as it does alone.

An overlap between these lengths can be taken either way, or clear the master
after the pins have risen, so the chip must not produce one. For the same
reason a reset driven from a source that is not synchronous to its clock
needs one period more than its minimum (5 ``clk`` cycles for ``core_rst_n``,
5 ``clk_reg`` periods for ``reg_rst_n``), and a register reset that starts
while ``core_rst_n`` is low overlaps it by its whole length, so it must be a
chip reset. At power-up the chip must apply a chip reset, because only a chip
reset clears the AXI master.

The AXI interconnect toward the host must be reset with every chip reset and
with nothing else. Its reset must be asserted by the time both pins are low
together and held at least until the overlap ends, so that it covers the edge
at which the master's VALIDs fall without a handshake. Before that edge the
master acts as in a core reset, and an interconnect in reset ignores it.
Through a core reset alone, a register reset alone and every shorter overlap
the interconnect must keep running, because the burst tracker survives them:
it finishes an open write burst with zero strobes and drops responses to
transactions issued before the reset. While the logic behind a port is in
reset the port accepts nothing. The full rules are in the specification
(Resets).

The host and the interconnect must accept AW and W without waiting for R
beats to be taken. A fill beat waits for the copy of its dirty victim into
the write-back buffer, and the copy waits for buffer beats that the W
channel frees, so ``m_axi_rready`` can stay low until W beats of an earlier
write-back have been transferred. A host that holds ``AWREADY`` or
``WREADY`` low until a read burst ends can therefore stop the block.

Scan and test
-------------

The block has full scan in 8 chains. Chains 0 to 6 hold the ``clk`` flops and
chain 7 the ``clk_reg`` flops, so no chain crosses between the trees and no
lockup latch is needed. A0 has 8,092 scan flops (R19: chains 0 to 6 hold
1,125 or 1,126 each, chain 7 211). The scan flop has only an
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
(``flow/power_sources.py``) and the drop judged again. On R19 the drop is
1.59% on both rails (11.2 mV), worst at tag macro 0, with 79.0 mW at TT for
the workload, of which 61.5 mW are the SRAMs'.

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
  OpenSTA takes the clock tree delay (up to 609 ps at SS) off every arc.
* No OCV derate and no clock uncertainty are inside. The chip applies its own,
  which for the block are 5% on cells and wires, 10% on the SRAMs, and 30 ps
  (setup) and 8 ps (hold) of uncertainty.
* Each data input was characterized with the slew of a
  ``BUFx2_ASAP7_75t_L`` driving it, the driver the specification assumes, but
  without that driver's delay. The clock pins were driven ideally. The chip's
  own drivers add their delay in its timing.
* Each output has one clock-to-output figure, the latest path. The earliest
  path to an output is up to 253 ps sooner at SS and 169 ps sooner at FF on
  R19, and a hold check at the chip against the model does not see it. Hold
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
more than 8 ps, except that an input's setup requirement may be larger in the
model by its port wire's delay as well: the model times the wire from the pin
to the first cells from an ideal ramp. The model lumps the load of an
output's last driver, and of the chip's driver at an input, where the block
times them with their wires. On R19 (model minus block), all 1,162 figures
within the check at each corner:

========  =================================  ====================================
Corner    Outputs, largest difference        Inputs, largest difference
========  =================================  ====================================
SS        -3.7 ps (``m_axi_wdata[26]``)      +9.1 ps (``client3_rsp_ready``,
                                             13.6 ps of port wire)
TT        -3.9 ps (``m_axi_wdata[26]``)      +7.6 ps (``client3_req_addr[14]``)
FF        -4.5 ps (``m_axi_wdata[26]``)      +6.3 ps (``client3_req_addr[14]``)
========  =================================  ====================================

B0's models (R20, and again in R23) agreed with B0's netlist in all 1,162 figures at each
corner too, with the same largest differences at the same ports to 0.1 ps:
outputs -3.6 / -3.9 / -4.5 ps on ``m_axi_wdata[26]``, inputs +9.1 ps at SS on
``client3_rsp_ready`` and +7.6 / +6.3 ps at TT / FF on ``client3_req_addr[14]``.

Hold requirements are not compared. The same port wire makes the model's hold
requirement smaller than the block's: by 8.2 ps at ``client3_rsp_ready`` at SS
on R17e, whose ECO edits R19 repeats. The chip should keep that much hold margin
on the client 3 inputs or time them with the netlist.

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
  ``OVERFLOW`` [30] and ``LINE`` [12:0] of the first line to fail its final
  re-read since the last clear (interface specification, AXI4-Lite register
  slave). No other register changes, and the register map has no revision
  field.
* ECO1 changes which client port the arbiter grants. A port that loses
  eight grants in a row to other ports wins the next one. It also keeps the
  way of a line just filled out of victim choice until the slots that waited
  on the fill have been looked up. The ordering rules at the client ports are
  those of A0.
* The new flops (31 for ECO1 and 28 for ECO2 in the mended RTL, 16 and 15 in
  release 1.1's layouts) join the ``clk`` chains 0 to 6, so
  B0's chains are longer than A0's, and each revision needs its own scan
  patterns.
* Each revision has its own timing models and SPEF. The ``s_axil_rdata`` paths
  of B0 include the ``FIRST_FAIL`` read.

B0's layout figures (R23, sign-off and ``make layout-checks``), with A0's of
R23 beside them where they differ:

======================================  ==========================  =================
Figure                                  B0, R23                     A0, R23
======================================  ==========================  =================
cells added / moved against ECO1        124 + 46 / 0 (ECO1 on A0:   n/a
                                        130 / 0)
setup at SS, func                       +3.8 ps                     +6.1 ps
hold at SS / TT / FF                    +27.1 / +16.8 / +5.5 ps     +27.0 / +16.1 /
                                                                    +5.5 ps
port skew ``clk`` at SS / TT / FF       35.2 / 25.0 / 18.6 ps       the same
``clk`` flops at SS: mean, range        447.0 ps, 401.9 to 608.5    446.3 ps, 401.9
                                                                    to 608.6
``clk_reg`` minus ``clk`` mean,         -2.9 / -4.2 / -8.1 ps       -2.6 / -4.1 /
SS / TT / FF                                                        -8.0 ps
scan flops                              8,123 (chains 0 to 6 take   8,092
                                        the 31 new flops)
static IR drop, VDD / VSS               1.59% / 1.59% (11.2 mV)     the same
power at TT, ``test=workload``          79.1 mW                     79.0 mW
cells counted by sign-off / placed      45,595 / 58,239             45,021 / 57,972
======================================  ==========================  =================

ECO1 alone (R23, not a shipped revision) signs off with setup +3.1 ps and
8,108 scan flops.

B1
--

B1 changes the starvation cap of B0 from eight losses to four (specification,
B1 change). It was made on B0's routed layout in the wiring layers alone.

* Only arbitration changes. A client port that loses four client grants in a
  row to other ports wins the next client grant, or, when other wins are
  pending too, is granted within two more, in round-robin order. The
  ordering rules at the client ports and every throughput figure, the host
  latency bound of 50 cycles among them, are those of B0.
* No port, register, pin, scan chain or flop is added, removed or moved.
  B1's chains are B0's (8 chains, 8,123 flops), and B0's scan patterns apply.
* Every cell of B0, fill included, keeps its master, place and orientation.
  Four spare XOR2 gates beside the arbiter are now in use (one per port, on
  bit 2 of the port's loss counter), and the 60 other spare gates remain
  free and tied for a later change.
* B1 costs nine masks: M1 to M5 and V1 to V4 (``make eco-masks``, record B1,
  the metal-only ECO). M6 to M9 and the base layers are unchanged.
* B1's LEF abstract equals B0's but for its first comment line. Its Liberty
  models differ from B0's in the setup, hold and clock-to-output figures of
  almost every pin, by at most 0.36 ps at SS, 0.25 ps at TT and 0.21 ps at
  FF (2,132 to 2,139 lines a model). The clock tree is B0's, and the shift
  was not traced to a net.

B1's layout figures (R24, its sign-off run and ``make layout-checks``), with
B0's of R23 beside them:

======================================  ==========================  =================
Figure                                  B1, R24                     B0, R23
======================================  ==========================  =================
cells added / removed / moved /         0 / 0 / 0 / 0; 4 spares     n/a
resized against B0                      used, 13 nets rerouted
setup at SS, func                       +3.9 ps                     +3.8 ps
hold at SS / TT / FF                    +27.1 / +16.8 / +5.5 ps     the same
port skew ``clk`` at SS                 35.1 ps                     35.2 ps
scan flops                              8,123                       the same
static IR drop                          1.59% (11.2 mV)             the same
power at TT, ``test=workload``          79.1 mW                     79.1 mW
cells counted by sign-off / placed      45,595 / 58,239             the same
wire length                             688,250 um                  688,075 um
======================================  ==========================  =================

Rebuilding the views
--------------------

Every revision is built from a clean checkout with ``make signoff``: the
flow to GDS and A0's timing ECO (flow variant ``eco``, the A0 layout), ECO1
on it (variant ``eco1``), ECO2 on ECO1 (variant ``b0``, the B0 layout) and
B1 on B0 (variant ``b1``), each followed by its sign-off; the views of A0, B0
and B1 are built before their sign-off. ``make views VIEWS_REVISION=b1``
builds B1's from variant ``b1``. ``SIGNOFF_REVISIONS=a0`` builds and signs off A0 alone. On its own,
``make views`` builds A0's views from the final database, GDS and SPEF of
variant ``eco``, and ``make views VIEWS_REVISION=b0`` those of B0 from
variant ``b0``. R26 took 4 h 05 min for all four revisions on 15 cores, with 11 threads for the flow and 7 for each ECO stage (R23, on a slower machine, 5 h 13 min for three). ``VIEWS_ODB``, ``VIEWS_GDS`` and
``VIEWS_SPEF`` name other inputs, such as sign-off's own extraction
(``build/signoff/hmb_engine/parasitics/CORNER.spef``, where ``CORNER`` stands
for SS, TT or FF).

The abstract and the SDC copies take a session each, and each corner takes
three: the block's own figures, the model, and the check of the model
against them. After the abstract, the two SDC sessions and the three
corners run side by side on 2 threads each, about 7 minutes for a revision
in R22 (16 minutes one after another in R20).
``make views-selftest`` moves one setup figure of the slow model by 20 ps and
confirms that the check fails on it.
