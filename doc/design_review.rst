Design review
=============

The plan was reviewed twice by reading it against the requirements and
working concrete cases through it. The table below keeps each fault that
held, its severity, the fix that the specification now carries, and the
testbench run or model that covers it. Runs are named by their plusargs.

First review
------------

===  =============================================  ========  ==============================================  =====================================
#    Failing case                                   Severity  Fix                                             Covered by
===  =============================================  ========  ==============================================  =====================================
1    A fill beat, a victim copy and a pipeline      high      One access per data macro per edge. The         ``test=review``: hits streamed into
     read meet on one single-port data macro at                pipeline owns its D edge (and R edge for a      the macros of a concurrent fill and
     one edge. One access is lost while the CRC,               write); fill beats wait in the R slice and      victim copy, checked by the
     computed on the R channel, still passes.                  copies take free edges. A line goes valid       scoreboard; pipeline Murphi model
                                                               only after its check and all 8 beats.
2    A sequential sweep sends every fill of a pass  high      Rows striped over pairs: row r of way w is in   ``test=workload``: fill and
     to one way, so one pair needs 10 to 12 macro              pair (w + r) mod 4.                             write-back rates over a sequential
     cycles per 8-cycle line.                                                                                  sweep with dirty victims
3    Two fills of one set complete out of order     high      The tag update reads, merges and writes the     ``test=review``: overlapping misses
     and the second tag write restores the other               word (read in A, write at the T edge), with     to ways 0 and 1 of one set,
     way's old tag, so a stale line hits.                      the next slot empty.                            completing in both orders
4    A younger request of one port overtakes an     high      A slot is not granted while an older slot of    ``test=review``: same-port write then
     older parked request to the same entry.                   its port and line is unfinished.                read with the fill table full;
                                                                                                               message Murphi model
5    A register reset alone, or a base write        high      The core copies the base at enable and works    ``test=regs``: register reset alone
     while enabled, makes the drain write dirty                from the copy; base writes while enabled are    with dirty lines, every write address
     lines outside the window.                                 ignored.                                        checked; base write while enabled
6    A core reset alone leaves an AXI burst open,   high      The AXI burst tracker survives a core reset,    ``test=resets``: core reset in each
     and stale R and B beats retire new                        finishes the burst with zero strobes, drops     beat of a write burst with reads
     transactions.                                             stale responses and holds new transactions.     outstanding, AXI protocol checker
7    A one-cycle event between two ``clk_reg``      medium    A ``clk_reg`` toggle sampled on ``clk`` marks   ``test=crossing``: events and
     edges is lost, or a ``clk_reg`` strobe is                 the shared edge; events are held until it and   strobes in both phases
     taken twice.                                              strobes are taken once.
8    At ``QUEUE_DEPTH`` 2 the client slots, not     medium    The specification derives the host-latency      ``test=workload`` at the chosen
     the fill table, bind the fill rate at long                bound for the chosen depth.                     depth; bound in the specification
     host latency.
9    ECO1's 3-bit counter cannot count eight        medium    A loss counter plus one pending-win flop.       ECO1's own directed test (with the
     losses and then force the win.                                                                            ECO)
===  =============================================  ========  ==============================================  =====================================

Second review
-------------

===  =============================================  ========  ==============================================  =====================================
#    Failing case                                   Severity  Fix                                             Covered by
===  =============================================  ========  ==============================================  =====================================
1    Reads from three ports stream hits to one      high      The 4-cycle hold-back applies to a waiting      ``test=review``: copy against hits
     data macro, so a dirty victim's copy never                victim copy as it does to a fill beat.          from three ports to one macro;
     finds a free edge and the miss hangs.                                                                     pipeline Murphi model
2    After a disable and a window initialization,   high      Every valid bit is cleared when a drain ends.   ``test=regs``: a line cached before a
     a line cached before still hits with its old              Initialization is taken only while disabled     disable does not hit after
     data. Initialization can also use a stale                 and idle, copies the base when it starts, and   re-initialization
     base, or run while clients are served.                    holds off enabling until it ends.
3    With ECO1, a younger read of one port can      high      The same-line rule above covers a slot that     ``test=review``: same-port read after
     pass an older write of that port that waits               waits on a fill or for replay, not only a       a write that waits on a fill; message
     on a fill, because only parked requests                   parked one, so it holds in A0 and in B0.        Murphi model
     held younger ones back.
4    An asynchronous reset assertion reaches        high      Each reset is synchronized on assertion as      ``test=resets``: core reset in
     synchronous-reset flops at different edges,               well as release, so every flop sees it on one   mid-traffic with integrity writes
     so an integrity write can corrupt another                 edge as timed data.                             pending; STA of the reset nets
     line's entry.
5    After a register reset alone, a base written   medium    Base writes are ignored only while the enable   ``test=regs``: register reset alone
     while the core drains is ignored, and the                 bit is set. The core copies the base only       with dirty lines, base written during
     engine runs from the default base.                        after the drain has ended.                      the drain, then enable
6    A write-back answered with an error response   medium    The integrity entry is rewritten on any write   ``test=errors``: write error response,
     has no defined outcome, and the next fill can             response, the error is counted and the          host keeps the old line, next fill
     return a stale mapping as good.                           interrupt raised.                               fails its check
===  =============================================  ========  ==============================================  =====================================
