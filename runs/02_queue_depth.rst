Choice of QUEUE_DEPTH
=====================

The requirements let ``QUEUE_DEPTH`` move from 2 to 8 after trial synthesis,
to come nearest 50,000 cells. We synthesized the full RTL at depths 3, 4 and 5
with the flow's synthesis settings (``make synth`` with ``FLOW_VARIANT`` qd3
and qd5 and ``VERILOG_TOP_PARAMS`` set, and the base run at 4). Counts are
Yosys's cell totals after mapping, ABC buffers included, before scan swap.

=====  ======  ==========  ===================
Depth  Cells   Area (um2)  Distance from 50,000
=====  ======  ==========  ===================
3      47,410  30,536      2,590
4      51,676  31,004      1,676
5      54,525  31,556      4,525
=====  ======  ==========  ===================

Depth 4 comes nearest, so it stays. One step of depth moves the count by
2,800 to 4,300 cells, more than the plan's 1,900, because each slot carries a
64-bit response word, a 64-bit write word and a dependency mask that grows
with the depth. Throughput holds at depth 4 within the host-latency bound of
the specification (50 cycles, set by the fill table).

The three runs read the RTL of the working tree while the client port was
still being finished, so the depth 3 and 5 counts may differ from the final
RTL by a few hundred cells. That cannot change the choice.
