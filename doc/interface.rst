HMB access engine interface
===========================

The engine has four client ports for the FTL lookup engines, one AXI4 master
toward the host, an AXI4-Lite register slave with an interrupt, and the
clock, reset and scan pins. Behaviour behind the ports is given in the
specification.

Clocks, resets and scan
-----------------------

==============  =====  =========  ============================================
Port            Dir    Width      Function
==============  =====  =========  ============================================
``clk``         in     1          core clock, 1.0 GHz
``clk_reg``     in     1          register clock, 500 MHz, edges aligned with
                                  every other ``clk`` edge
``core_rst_n``  in     1          core reset, active low, ``clk`` domain
``reg_rst_n``   in     1          register reset, active low, ``clk_reg``
                                  domain
``scan_en``     in     1          scan shift enable, also the clock gates'
                                  test enable
``test_mode``   in     1          bypasses the reset synchronizers
``scan_in``     in     8          scan chain inputs
``scan_out``    out    8          scan chain outputs (low in functional mode)
==============  =====  =========  ============================================

Client ports
------------

Each of ``client0`` to ``client3`` has these signals, in the ``clk``
domain. A request is transferred when ``req_valid`` and ``req_ready`` are
high at a rising edge, a response when ``rsp_valid`` and ``rsp_ready`` are.

===================  =====  =====  =============================================
Signal               Dir    Width  Function
===================  =====  =====  =============================================
``req_valid``        in     1      request present
``req_ready``        out    1      a slot is free and the engine is active
``req_write``        in     1      1 for a write, 0 for a read
``req_addr``         in     17     entry index ``{line[12:0], entry[3:0]}``
``req_wdata``        in     64     write data
``req_wmask``        in     8      byte enables of a write, bit ``i`` for
                                   ``req_wdata[8i+7:8i]``
``rsp_valid``        out    1      response present
``rsp_ready``        in     1      response taken
``rsp_rdata``        out    64     read data; zero for a write or an error
``rsp_error``        out    1      the line failed its check three times (poison)
===================  =====  =====  =============================================

* A request stays presented, unchanged, until it is transferred.
* Every request, read or write, gets exactly one response, and responses of a
  port leave in request order.
* ``rsp_valid``, ``rsp_rdata`` and ``rsp_error`` stay stable until
  ``rsp_ready`` is high.
* ``req_ready`` is low while the engine is not active (disabled, draining,
  initializing or in core reset) and while every slot of the port is in use.
  It does not depend on ``req_valid`` in the same cycle.
* A write with ``req_wmask`` zero is a legal write that changes no data but
  still fetches the line and marks it dirty.
* Outcome where requests meet:

  - One port, one line: the accesses take effect in request order.
  - Several ports, one entry: in the order in which the engine looks them
    up. Requests accepted in the same cycle are looked up in round-robin
    order, which is free. Requests that wait on one fill take effect in a
    free order.
  - A read of an entry that a write of another port changes returns either
    the old or the new value, in the order above, never a mix of bytes.

Host AXI4 master
----------------

AXI4, 128-bit data, 64-bit addresses, 3-bit IDs, in the ``clk`` domain.
Every channel has a register slice at the boundary. Signals not listed
(``LOCK``, ``CACHE``, ``PROT``, ``QOS``, ``REGION``, ``USER``) are not
provided and take the interconnect's defaults.

=======================  =====  =====  =========================================
Signal                   Dir    Width  Value or use
=======================  =====  =====  =========================================
``m_axi_awid``           out    3      write-back tracker index
``m_axi_awaddr``         out    64     ``base + line * 128``
``m_axi_awlen``          out    8      7 (8 beats)
``m_axi_awsize``         out    3      4 (16 bytes)
``m_axi_awburst``        out    2      1 (INCR)
``m_axi_awvalid``        out    1
``m_axi_awready``        in     1
``m_axi_wdata``          out    128    line data, beat ``k`` = bytes 16k to
                                       16k + 15
``m_axi_wstrb``          out    16     all ones; all zeros only when a burst
                                       cut off by a core reset is finished
``m_axi_wlast``          out    1      on beat 7
``m_axi_wvalid``         out    1
``m_axi_wready``         in     1
``m_axi_bid``            in     3
``m_axi_bresp``          in     2      OKAY, or an error that is counted
``m_axi_bvalid``         in     1
``m_axi_bready``         out    1
``m_axi_arid``           out    3      fill-table index
``m_axi_araddr``         out    64     ``base + line * 128``
``m_axi_arlen``          out    8      7
``m_axi_arsize``         out    3      4
``m_axi_arburst``        out    2      1 (INCR)
``m_axi_arvalid``        out    1
``m_axi_arready``        in     1
``m_axi_rid``            in     3
``m_axi_rdata``          in     128
``m_axi_rresp``          in     2      OKAY, or an error that fails the check
``m_axi_rlast``          in     1      expected on beat 7
``m_axi_rvalid``         in     1
``m_axi_rready``         out    1      low while the beat's data macro is busy
                                       or holds a victim row not yet copied
=======================  =====  =====  =========================================

* At most 8 reads and 8 writes are outstanding. IDs are not reused before
  their response. Read beats of different IDs may interleave, and responses
  of different IDs may return in any order.
* Outside a reset, ``m_axi_rready`` falls only at an edge at which an R beat
  is transferred, because the boundary slice closes only when it holds two
  beats.
* ``m_axi_rready`` can stay low until W beats of an earlier write-back have
  been transferred, because a fill beat waits for the copy of its victim and
  the copy waits for buffer beats that the W channel frees. The host must
  therefore accept AW and W without waiting for R beats to be taken.
* Each channel's register slice holds two transfers, so up to two ARs and
  two AWs issued before a core reset can appear at the port after it.
* While the AR slice is empty it shows the engine's AR register at the port,
  so an AR can be presented in the cycle after its fill is allocated. Every
  AR output still comes from a flop, through a 2:1 select.
* W bursts follow their AWs in AW order. W beats of a burst are presented
  once its AW has entered the AW slice, so ``WVALID`` can lead that burst's
  ``AWVALID`` by one burst while an earlier AW waits for ``AWREADY``. As
  AXI4 allows, W beats can be transferred before the host accepts their AW.

AXI4-Lite register slave
------------------------

AXI4-Lite, 12-bit addresses, 32-bit data, in the ``clk_reg`` domain. One
write and one read are handled at a time. ``s_axil_wstrb`` selects the bytes
written. Every access gets an OKAY response. An address that is not listed
reads zero and ignores writes. ``irq`` is a level, high while any bit of
``IRQ_STATUS`` and ``IRQ_ENABLE`` are both set.

======  ====================  ======  ========  ===============================
Offset  Register              Access  Reset     Fields
======  ====================  ======  ========  ===============================
0x000   ``CTRL``              RW      0         [0] ``ENABLE``; [1] ``INIT``,
                                                write 1 to start window
                                                initialization, reads 0
0x004   ``STATUS``            RO      0         [0] ``ACTIVE``; [1]
                                                ``DRAINING``; [2]
                                                ``INIT_BUSY``; [3]
                                                ``INIT_DONE``
0x008   ``BASE_LO``           RW      0         [31:20] ``base[31:20]``;
                                                [19:0] read 0
0x00C   ``BASE_HI``           RW      0         [31:0] ``base[63:32]``
0x010   ``IRQ_STATUS``        RW1C    0         [0] ``POISON``; [1]
                                                ``WB_ERROR``; [2]
                                                ``INIT_DONE``
0x014   ``IRQ_ENABLE``        RW      0         [2:0], as ``IRQ_STATUS``
0x018   ``POISON_COUNT``      RO/C    0         [15:0] lines poisoned
0x01C   ``CHECK_FAIL_COUNT``  RO/C    0         [15:0] failed fill checks
0x020   ``WB_ERROR_COUNT``    RO/C    0         [15:0] write-back error
                                                responses
0x028   ``FIRST_FAIL``        RO/C    0         B0: [31] ``VALID``; [30]
                                                ``OVERFLOW``; [12:0]
                                                ``LINE``. A0: reads 0
======  ====================  ======  ========  ===============================

* Address bits [1:0] are ignored. Writes honour ``s_axil_wstrb``. A write
  with any strobe set clears a counter, and a write with no strobe set
  changes nothing.
* A write takes effect at the ``clk_reg`` edge at which ``BVALID`` rises,
  and a read returns the registers as they were before the edge at which
  ``RVALID`` rises.
* ``BASE_LO`` and ``BASE_HI`` ignore writes while ``CTRL.ENABLE`` is set.
* A ``CTRL`` write is judged on the new ``ENABLE`` value: a write that sets
  ``ENABLE`` and ``INIT`` together enables and ignores ``INIT``.
* ``CTRL.INIT`` is taken only while ``CTRL.ENABLE`` is clear and the core is
  idle, otherwise ignored.
* With the core idle and a slot free, ``req_ready`` rises after the second
  ``clk`` edge after the ``clk_reg`` edge at which ``BVALID`` of the write
  that sets ``ENABLE`` rises. It falls after the second ``clk`` edge after
  the edge at which ``BVALID`` of the write that clears ``ENABLE`` rises.
* A counter (RO/C) saturates at 0xFFFF. A write of any value to its address
  clears it. An event at the same edge as the clear is counted after it.
* ``CHECK_FAIL_COUNT`` counts a failed check at the first ``clk_reg`` edge
  that comes 7 or more ``clk`` edges after the handshake of the fill's last
  R beat (later if that beat waits in the read-channel slice), and ``WB_ERROR_COUNT`` counts an error response at the first
  ``clk_reg`` edge that comes 5 or more ``clk`` edges after its B handshake.
* ``FIRST_FAIL`` is added in the B0 stepping and reads 0 in A0. It holds
  the first line to fail its final re-read since it was last cleared, that
  is the first line whose fill fails its check on the first read and on both
  re-reads. ``LINE`` takes the line index (``req_addr[16:4]`` of the
  requests that wait on the line) and ``VALID`` is set. Every later final
  failure, of the same line or another, sets ``OVERFLOW`` and leaves
  ``LINE`` as it is. Bits [29:13] read 0. A write with any strobe set clears
  all three fields. A failure at the same edge as the clear is captured
  after it.
* Final failures are captured in the order of their checks, one line per
  cycle, at the edge at which the check result takes effect. The error
  responses and ``POISON_COUNT`` follow later, and two lines that fail on
  nearby edges can get them in the other order, so ``LINE`` is not always
  the first line whose requests get ``rsp_error``.
* A core reset alone leaves ``FIRST_FAIL`` as it is. A line captured before
  a core reset stays captured even when the reset comes before its error
  responses, which then never come, and before ``POISON_COUNT`` counts it,
  which it then never does. The edges are given in the specification,
  First-failure capture (ECO2).
* ``STATUS.INIT_DONE`` is set when an initialization ends and cleared when
  the next one starts or the core is reset. A register reset alone keeps it. ``STATUS`` fields follow the
  core with a delay of up to two ``clk_reg`` cycles.
* ``IRQ_STATUS.INIT_DONE`` is set at the first ``clk_reg`` edge that comes 8
  or more ``clk`` edges after the handshake of the last write response of the
  initialization, and ``irq`` rises at that edge when
  ``IRQ_ENABLE.INIT_DONE`` is set.
* A write to ``IRQ_STATUS`` clears the bits written as 1. An event at the
  same edge sets its bit.
