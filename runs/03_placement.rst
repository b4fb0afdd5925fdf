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

==============================================  ==========  ===========================
Path                                            Slack (ps)  Endpoints within 50 ps
==============================================  ==========  ===========================
``u_miss_ctrl.data_beat`` to                    +0.7        256 (``wb_state``),
``u_integrity.wb_state`` and ``wb_accumulator``             32 (``wb_accumulator``)
``u_miss_ctrl.data_beat`` to                    +26.7       25
``u_axi_master.u_w_slice.out_data``
``u_data_banks.sel_word`` to                    +0.8        9
``u_data_banks.o_rdata``
``u_arbiter`` to the tag macro address          +31.1       2
==============================================  ==========  ===========================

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
the select and the CRC tree and the W slice would remove both of the first two
rows. It costs one cycle of write-back latency and no throughput. The
``sel_word`` path is the R stage of the hit pipeline (half and word select and
the 4:1 pair mux). A copy of ``sel_word`` for each pair would cut its fanout
without adding a cycle to the 6-cycle hit.

Congestion
----------

A global route of the placed database found no overflow on any layer, but only
after 14 extra iterations of the router, and the placer's own estimate still
had 1.7% of its tiles overflowed at the end of global placement.

=====  ==========  =======
Layer  Usage       Overflow
=====  ==========  =======
M2     19.9%       0
M3     23.4%       0
M4     13.3%       0
M5     10.8%       0
M6     12.9%       0
M7     4.2%        0
=====  ==========  =======

The congestion map shows the load in the channels of data pairs 1 to 3 and in
a strip about 40 um high above them, where the row logic and the pair mux
meet. Pair 0 and the integrity channels are cool. The 39 um column east of the
integrity macros and the north-west corner stay almost empty. We kept the 2 um
halo and the 6 um soft blockages at the channel mouths, since nothing overflows
and the channels hold the pairs' row logic by design. The map is the one to
judge them by again once the route is detailed.

Placement
---------

* 52,598 standard cells (7,457 um2) and 9,732 taps after repair, with 14.0%
  SLVT, 28.4% LVT and 57.6% RVT.
* Eight scan chains of 1,101 flops each, and 211 ``clk_reg`` flops on chain 7.
* 32 spare gates and a tie cell beside ``u_arbiter`` and beside ``u_regs``.
* 655 buffers on ``scan_en``.

On 8 threads global placement took 6.8 min, resizing 2.7 min and detailed
placement with the setup repair 4.4 min. ``make ci-place`` from an empty build
folder (synthesis to global placement, the CI checks in both modes, the
floorplan check and the early sign-off) took 26 min.

Not checked
-----------

* The clock tree, hold repair, routing and DRC.
* The fast corner, and timing with extracted parasitics. All slacks above use
  placement estimates and ideal clocks.
* Shift-mode timing of the flops behind clock gates, which OpenSTA does not
  clock while SE is held at 1. Sign-off times them.
