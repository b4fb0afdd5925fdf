Placement at 1.0 GHz
====================

The full design is placed on the 334.8 x 209.25 um core at 1.0 GHz, with the
scan flops, the 48 clock gates, OCV derates and uncertainty in. After the setup
repair that follows detailed placement, the worst setup slack at SS is
+0.7 ps and no endpoint fails. The goal for this stage was -50 ps or better.

Timing
------

::

    worst slack max 0.7
    tns max 0.0
    worst slack min -7.7

The margin is thin. 352 endpoints lie within 50 ps of the clock and 223 within
20 ps, and 290 of them sit in the write-back CRC of ``hmb_integrity``. The
clock tree adds skew and routing adds wire, so these paths will fail after
routing unless the RTL gives them room.

=======================================================  ==========  ========================
Path                                                     Slack (ps)  Endpoints within 50 ps
=======================================================  ==========  ========================
``u_miss_ctrl.data_beat`` to ``u_integrity.wb_state``    +0.7        256
``u_miss_ctrl.data_beat`` to ``wb_accumulator``          +6.1        32
``u_miss_ctrl.data_beat`` to ``u_w_slice.out_data``      +26.7       25
``u_data_banks.sel_word`` to ``u_data_banks.o_rdata``    +0.8        9
``u_arbiter`` to the tag macro address                   +31.1       2
=======================================================  ==========  ========================

The first path is long in the RTL, not in the layout. ``w_data`` in
``hmb_miss_ctrl`` is ``buffer[data_beat]``, an 8:1 select over the 1,024-bit
write-back buffer, and ``hmb_integrity`` feeds it through the CRC step of a
whole beat in the same cycle. The beat counter reaches its 128 select points at
365 ps through a buffer tree of fanout 26, the select ends at 600 ps and the
CRC step takes the remaining 340 ps::

    3  4.2  64.2  78.6   78.6 ^ u_miss_ctrl.data_beat[1]$_SDFFE_PN0P_/QN
   18 26.7  85.6  76.2  365.7 v place12567/Y (BUFx3_ASAP7_75t_L)
    2  1.6  27.2 101.9  598.0 v _75901_/Y (OA211x2_ASAP7_75t_R)
    9 12.0 128.8  56.6  896.6 ^ _76445_/Y (XNOR2x1_ASAP7_75t_SL)
                         940.6 ^ u_integrity.wb_state[204]$_DFFE_PP_/D
                         941.3   data required time

A register on ``w_data`` (with ``w_first``, ``w_last`` and the entry) between
the select and the CRC tree and the W slice would remove the first three rows.
It costs one cycle of write-back latency and no throughput. The ``sel_word``
path is the R stage of the hit pipeline (half and word select and
the 4:1 pair mux). A copy of ``sel_word`` for each pair would cut its fanout
without adding a cycle to the 6-cycle hit.

Congestion
----------

A global route of the placed database found no overflow on any layer, but only
after 12 extra iterations of the router, and the placer's own estimate still
had 1.7% of its tiles overflowed at the end of global placement.

=====  ==========  =======
Layer  Usage       Overflow
=====  ==========  =======
M2     19.9%       0
M3     23.3%       0
M4     13.1%       0
M5     10.2%       0
M6     12.9%       0
M7     4.2%        0
=====  ==========  =======

The congestion map shows the load in the channels of data pairs 1 to 3 and in
a strip about 40 um high above them, where the row logic and the pair mux
meet. The integrity channels are cool. The 39 um column east of the
integrity macros and the north-west corner stay almost empty. We kept the 2 um
halo and the 6 um soft blockages at the channel mouths, since nothing overflows
and the channels hold the pairs' row logic by design. The map is the one to
judge them by again once the route is detailed.

Placement
---------

* 52,598 standard cells (7,457 um2) and 9,800 taps after repair, with 14.0%
  SLVT, 28.4% LVT and 57.6% RVT.
* Eight scan chains of 1,101 flops each, and 211 ``clk_reg`` flops on chain 7.
* 32 spare gates and a tie cell beside ``u_arbiter`` and beside ``u_regs``.
* 655 buffers on ``scan_en``.

On 8 threads global placement took 6.8 min, resizing 2.7 min and detailed
placement with the setup repair 4.4 min. ``make ci-place`` from an empty build
folder (synthesis to global placement, the CI checks in both modes, the
floorplan check and the early sign-off) took 26 min, and 35 min on a second
try while other jobs shared the machine. Both passed.

A first clock tree
------------------

We ran the stock tree step once on this database, with the SDC sourced again
after the tree so that the port budgets count from the mean clock arrival.
It is not part of this step, but it shows the work that the tree stage faces.

* Setup with propagated clocks started at -428 ps on 767 endpoints, worst at
  the ENA pins of the clock gates in ``hmb_miss_ctrl`` (``u_slot_gate``). A
  gate sits near the root of its tree, so its enable loses the insertion delay
  that the launching flops carry. Repair brought setup to +0.1 ps with 82
  buffers, 319 resized and 11 cloned cells.
* Hold started at -359 ps on 9,417 endpoints, worst on ``clk_reg`` to ``clk``
  paths (``u_regs.toggle_sample``, ``u_miss_ctrl.base_copy``). The tool builds
  the two trees apart, 3 buffer levels on ``clk_reg`` against 7 on ``clk``, so
  they are not balanced to one insertion delay as the specification asks
  (section Clocks). The tree stage must balance them, by a delay on the
  ``clk_reg`` root or one tree from a common point, before hold repair. The
  hold repair of this trial was stopped unfinished.

Not checked
-----------

* Hold repair, routing and DRC. The tree above was a trial.
* The fast corner, and timing with extracted parasitics. All slacks above use
  placement estimates and ideal clocks.
* Shift-mode timing of the flops behind clock gates, which OpenSTA does not
  clock while SE is held at 1. Sign-off times them.
