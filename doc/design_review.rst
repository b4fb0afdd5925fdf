Design review
=============

The plan was reviewed by reading it against the requirements and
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

Forward progress
----------------

The wait of a parked request was reviewed against the wake and replay rules,
and a directed test was written to starve one request.

===  =============================================  ========  ==============================================  =====================================
#    Failing case                                   Severity  Fix                                             Covered by
===  =============================================  ========  ==============================================  =====================================
1    Five lines of one set from four ports, with a  high      Slots woken by their own fill are granted       ``test=starve``: 5 to 12 lines of one
     4-cycle host answering newest first. Each                 ahead of parked slots, and a port whose         set from every port, short, long and
     wake releases the fill's waiters and every                parked replay parks again holds the replay      random host latency, in-order,
     parked slot in one class; a parked miss takes             priority until one passes T. The wait is        reversed and random response order;
     the freshly filled way as its victim, and the             bounded in the design decisions.                fails a wait over the bound. Seeds 1
     waiters miss again. No port gets a response                                                               to 3 failed at 790 cycles before the
     for 20,000 cycles.                                                                                        fix.
===  =============================================  ========  ==============================================  =====================================

Review of the B0 changes
------------------------

The B0 changes of the specification and the ``FIRST_FAIL`` register of the
interface specification were reviewed by reading. Each case was worked cycle
by cycle against the A0 arbiter, client ports, register block and fill
completion, and the requirements' wording of both ECOs was compared with the
text. The read spacing and the ``POISON_COUNT`` edges were also checked in a
short simulation of the A0 register block. No B0 RTL exists yet, so nothing
was simulated on B0, and the models were not run. Rows 1 to 5 and 8 are fixed
in the specification and the interface specification as they now stand.
Rows 6 and 7 are recorded with the fix that we propose. This review read
the capture at the poison completion's T edge. The capture now takes place
at the final check (F, one edge before T), so the cases below that name T
describe the design as it was read then; the review of the four mends
covers the capture as it is now.

===  =============================================  ========  ==============================================  =====================================
#    Failing case                                   Severity  Fix                                             Covered by
===  =============================================  ========  ==============================================  =====================================
1    At the T edge of a poison completion the       medium    The capture is enabled only while the           B0 directed test 16: core reset first
     synchronized core reset is first asserted.               synchronized core reset is inactive. The reset  seen at F, in both phases
     The A-stage register still holds the                     table of the first-failure capture now says
     completion at that edge, so a capture enabled            so.
     by the completion's error flag alone records
     the line, while the slots, the fill table and
     the poison event are cleared. The text gave
     the fill-table clear as the reason that
     nothing is captured, and that clear does not
     stop it.
2    Directed test 1 expected port 0's read at      medium    Test 1 runs once with the pointer on each port  B0 directed test 1, and the assertion
     grant 9 whatever the replay pointer. With                and expects grant 10 with the pointer on        of test 6
     four replays on each of ports 1 to 3 and the             port 1.
     pointer on port 1, grants 1 to 8 go to
     ports 1 and 2, so port 3 has also lost eight
     times, comes first, and takes grant 9. Port 0
     takes grant 10. The rules are right, and only
     the expected result was wrong.
3    No directed test put a reset inside a          medium    Tests 17 and 18 added: each reset at its        B0 directed tests 17 and 18
     ``FIRST_FAIL`` clear or read, although the               minimum length, first seen in each cycle of a
     text says that a core reset lets both                    clear and of a read, then a read at the first
     complete and a register reset abandons them.             ``ARREADY``.
     Each reset must be tested at its minimum
     length in each cycle of a transfer between
     the clocks, with an access just after it
     ends.
4    Directed test 7 asked for reads with           low       The two reads of test 7 are in separate runs,   B0 directed test 7
     ``RVALID`` at T and at T + 2 in one run. The             and the test gives the spacing.
     register slave takes one read at a time (AR
     handshake, ``RVALID``, then ``ARREADY``
     again), so ``RVALID`` rises at most every 6
     clk edges, as a short simulation of the A0
     register block with ``ARVALID`` held high
     showed.
5    The capture follows the poison completions,    low       ``FIRST_FAIL`` is captured at the edge at       B0 directed test 19, and case 19 of
     which go lowest fill-table entry first, not              which the final check result takes effect.      ``make eco-regs-eco2`` (failures at
     the failed checks. The third check of entry 5            The check takes one entry per cycle, so the     consecutive edges and around a clear)
     fails at cycle c and that of entry 2 at                  capture follows the order of the final
     c + 2. A passing completion of entry 0 is                failures. A line captured before a core reset
     granted at c + 1, and at c + 3 both poison               that then stops its poison completion stays
     completions are ready, so the line of entry 2            captured, uncounted, and the reset table of
     is captured and entry 5 sets ``OVERFLOW``.               the first-failure capture says so.
     The requirement asks for the first line to
     fail its final re-read.
6    The requirement says that a port which loses   low       Not changed in the text. Proposed: one          B0 directed test 4
     eight times in a row wins the next grant. The            sentence in the starvation cap that reads the
     text counts only client grants to other ports            requirement's grant as a client grant, because
     as losses and forces the next client grant,              tag updates, the empty slot and the hold-back
     so a tag update or poison completion that is             keep their A0 timing.
     ready in that cycle still goes first. That
     narrows the requirement's wording, and the
     text does not say that it does.
7    The pipeline model that the text cites for B0  low       Not changed, because the rule is in the model.  ``make model`` (pipeline B0) and
     counts a loss on any grant, a tag update                 Proposed: the model counts a loss only on a     ``make model-mutants``
     included, while the text and test 4 count                lookup grant to another port, and the B0 model
     only a client grant to another port. In the              run and the mutant ``pipe_eco1_order`` are
     model a tag update alone makes a port                    repeated.
     pending, so the model checks a loss rule
     other than the specified one.
8    The interface left three points to guess. "A   low       The interface now says that every later         B0 directed test 9 (the captured line
     later poisoned line sets ``OVERFLOW``" reads             poisoning, of the same line or another, sets    fails again) and test 13
     as another line, though the same line failing            ``OVERFLOW``, that bits [29:13] read 0, and
     again also sets it, which is the usual case              that ``LINE`` is the line of the waiting
     because a poisoned line stays poisoned. Bits             requests.
     [29:13] were not given. ``LINE`` was defined
     by the requests that get ``rsp_error``, and
     none do after a core reset first seen at
     T + 1.
===  =============================================  ========  ==============================================  =====================================

These cases were worked through as well. Where they hold, no row was made.

==================================================  ============================================================
Case                                                Outcome
==================================================  ============================================================
Capture and clear at one edge: T at a ``clk_reg``   Holds. The capture follows the clear at T, and the clear at
edge with ``BVALID`` at T, and T between edges      T + 1 removes the capture.
with ``BVALID`` at T + 1
A read at the capture edge and the first read that  Holds. ``RVALID`` at T returns the old value, and the first
returns the capture, in both phases                 return is at T + 2 or T + 1.
``POISON_COUNT`` and ``IRQ_STATUS.POISON`` edges    Holds at T + 4 and T + 5, also in the simulation of the A0
for a failure in each phase                         register block.
Core reset alone first seen at T - 1, T + 1 and     Holds. Only a reset first seen at T fails (row 1).
T + 2 in both phases, after a capture, and during
a clear or read
Register reset alone with failures from four        Holds. ``FIRST_FAIL`` and ``POISON_COUNT`` keep the same
``clk_reg`` edges before it to one edge after it,   failures.
including the edge after release at which the core
side still takes every edge as shared
Both resets together                                Holds.
Exactly seven and exactly eight losses, with tag    Holds. Only client grants count.
updates, empty slots and hold-backs between them
Forced new request in a replay round, and the       Holds. Only the port changes, and the pointers move as for a
pointers after it                                   normal grant.
Two ports pending at once, in a replay round and    Holds. The expected result of test 1 did not (row 2).
in a new-request round, and the bound of 11 grants
to other ports (8 before the win is pending, 3
after)
Port held back by the same-line rule, and a forced  Holds. The slot choice and the empty slot are those of A0.
write followed by its empty slot
Tag update or poison completion ready while a win   Holds.
is pending, and at most eight completions between
two client grants
A port that stops requesting without a grant        Cannot occur in A0, because a candidate stays eligible until
                                                    it is granted or the core is reset, so the restart only acts
                                                    at a grant.
Loss counts through a core reset and a register     Holds.
reset
``FIRST_FAIL`` in A0, the reset value, write        Holds. A0 reads 0 and ignores writes, and every access gets
strobes and the AXI4-Lite response                  OKAY.
Requirement wording of the first-failure            Holds apart from row 5. ``VALID`` is needed because line 0
capture: 13-bit line, sticky overflow, about 40     is a legal index, and 15 flops with about 30 gates match the
gates                                               estimate.
==================================================  ============================================================

Review of the B1 change
-----------------------

The B1 change of the specification (the section B1 change and the B1
paragraph of ECO provisions) was reviewed by reading against the B1
requirement and the B0 ``hmb_arbiter`` and ``hmb_client_port`` RTL, with the
loss counter restarting at four as the text describes it. The reader was
given no B1 RTL. A one-line draft of the change served meanwhile to try the
metal-only script, and the B1 RTL in the patch was written after the
review. Each case
was worked cycle by cycle, and a short Python model of the arbiter's grant
order and counter rules gave the grant numbers of tests 1, 2 and 9 and
searched 3,000 random runs of 400 cycles for the bound. The B0 netlist and
timing reports were not read in the review. Test numbers below are those of
Directed tests (B1). The text now carries every fix in the table.

===  =============================================  ========  ==============================================  =====================================
#    Failing case                                   Severity  Fix                                             Covered by
===  =============================================  ========  ==============================================  =====================================
1    A pending win goes ahead of a fill round and   medium    B0's grant order is kept. ECO1 now keeps the    Test 8, the starved read of
     can evict the line that the fill has just                filled way out of victim choice until the       ``test=starve +progress``, and
     brought in. Set S is full and its pseudo-LRU             woken slots have been looked up (Fresh          ``test=starve`` on the B1 RTL
     tree points at way 0. Port 1's read of L4                entries); see the review of the four mends.
     waits on a fill into way 0. The tag update of
     L4 is granted in cycle c and c + 1 is empty.
     In c + 2 port 0, pending with a read of L5 in
     set S, is forced ahead of port 1's woken
     slot, misses and takes way 0, because a fill
     does not move the tree. Port 1's read misses
     again and needs a second fill. B0 has the
     same order, and B1 makes a port pending after
     four losses instead of eight.
2    The text promised one two-input gate per port  medium    The text now gives the gate: bit 2's B0 next    ``equiv`` and ``rtl`` of the B1
     for bit 2, but the spares have no OR2, and it            state is zero whenever the restart condition    netlist, and setup at SS on the B1
     did not show that the restart condition                  holds, so the B1 next state is their exclusive  layout
     survives as a net in B0's netlist, nor the               OR, one spare XOR2 per port on two nets of
     setup slack at the four bit-2 D pins.                    B0's final netlist. The patch and the slack
                                                              are recorded with the B1 layout.
3    The Bound paragraph said that no port can      low       Replaced: the two other ports can be pending    Test 9, test 6 and the cap proof on
     become pending while another waits with its              already or become pending while the port        the arbiter alone (bound of six)
     win pending. Ports 0 and 1 present new reads,            waits, and each is granted at most once ahead
     port 2 one replay then a new request, port 3             of it.
     three replays, pointers at port 1: grant 1 to
     port 2, grants 2 to 4 to port 3, grant 5 to
     port 1 is port 2's fourth loss, so port 2 is
     pending while port 0 waits. Grant 6 goes to
     port 2 and grant 7 to port 0. The bound
     holds.
4    When two or three ports reach their fourth     low       One paragraph states the reading: a pending     Test 1 with the round from port 1,
     loss at one grant, only one can take the next            port goes ahead of every port without a         and test 6
     client grant, so a port can lose two more.               pending win, pending ports go in round-robin
     The text read the requirement more narrowly              order, and B0's "next client grant" holds
     than written and did not say so.                         only when no other win is pending.
5    Tests 1 and 2 gave a range of grants, which    low       Four replays on each of ports 1 to 3, and the   Tests 1 and 2
     would pass a wrong order among pending                   grant for each starting port: 5, 7, 6, 5 in
     ports.                                                   test 1 and 1, 7, 6, 5 in test 2.
6    Test 3 asked for port 0's candidate to drop    low       Test 3 is the granted case, and the text says   Test 3, and the cap proof for the
     at three losses, which the engine cannot do:             that a candidate that drops mid-count is        dropped candidate
     a slot stays eligible until it is granted or             covered by the proof on the arbiter alone.
     the core is reset.
7    Test 6 was an assertion in every run on RTL    low       Test 6 runs on the RTL only, with a threshold   Test 6
     and netlist, but the arbiter monitor reads               of four losses and a bound of six, and the
     inside ``hmb_arbiter`` and stays out of                  netlist runs check tests 1 to 5 at the ports.
     netlist runs, and its settings were B0's.
8    After a core reset bit 2 of every counter is   low       The text names the expected hole.               Coverage report of the B1 bench
     one in every reached state, so its toggle
     coverage is a hole that no test can fill.
===  =============================================  ========  ==============================================  =====================================

These cases were worked through as well. Where they hold, no row was made.

==================================================  ============================================================
Case                                                Outcome
==================================================  ============================================================
A grant at three losses                             Holds. The counter goes from seven to four, and the next win
                                                    needs four new losses.
A pending win in a replay round                     Holds. The forced new request goes ahead of every replay in
                                                    the round-robin order of the replay round, the new-request
                                                    pointer does not move and the replay priority moves as in
                                                    A0.
A pending win in a fill round                       Holds for the grant order. What the forced grant can evict
                                                    is row 1.
A core reset in mid-count or with a win pending     Holds. The reset takes precedence over a grant or loss in
                                                    that cycle, every counter reads four and no win is pending.
                                                    A register reset alone leaves them.
All four ports at three losses                      Not reachable, because the port granted restarts. Three
                                                    ports at three losses occur when one port takes three grants
                                                    in a row; the next grant to it makes all three pending, and
                                                    they take the next three grants, so the last sees six grants
                                                    to others.
Same-line order of one port with a win pending      Holds. The younger slot of a line is held back until the
                                                    older has passed T, whichever port wins.
A pending win while ``FIRST_FAIL`` captures         Holds. The poison completion is not a client grant, and the
                                                    cycle after it is empty, so the pending port is granted two
                                                    cycles after the completion.
The bound of seven client grants, five with no      Holds. The random search found at most six grants to others
other port pending                                  before a port's own, and no port without a pending win
                                                    granted while a requesting port had one.
States 0 to 3 of a counter                          Reached only from power-up or a scan shift, and left at the
                                                    first reset, grant or cycle without a request.
Throughput figures and the 6-cycle read hit         Hold. A forced grant changes only the port, and four ports
                                                    streaming new requests lose three grants between their own.
==================================================  ============================================================

Review of the four mends
------------------------

The mends of four faults found at the ports of release 1.1 (the chip reset
rule for overlapping resets, the fill issued at allocation, ECO1's fresh
entries and ECO2's capture at the final check) were reviewed by reading the
requirements and the specification, interface and integration notes as they
stood with the mends, with no RTL or testbench given. Each case was worked
by hand, cycle by cycle where the text gives cycles. Findings that needed a
figure from the design were then measured in scratch simulations of the
testbench on the mended RTL, and the fix column gives what was measured.

===  =============================================  ========  ==============================================  =====================================
#    Failing case                                   Severity  Fix                                             Covered by
===  =============================================  ========  ==============================================  =====================================
1    The fill's AR goes out at allocation and its   high      The interface and the integration notes         Not covered: the bench's hosts serve
     beats wait for the victim copy, and the copy             require the host to accept AW and W without     the channels independently.
     waits for buffer beats that the W channel                waiting for R beats to be taken, and the
     frees, so RREADY can wait for W handshakes. A            Ordering bullet says when a held beat moves
     host that holds AWREADY and WREADY low while             on. The AR is not held back for dirty victims,
     a read burst is open (a single-port memory               since that would give up most of the fill-rate
     serving reads first) then never finishes the             gain.
     read, and the block stops.
2    With asynchronous reset sources the overlap    medium    An overlap of up to 5 clk cycles is never a     ``test=chip_reset +overlap``
     rule could not be kept: a core reset of 4                chip reset (sampled low together at 3 clk_reg   (overlaps of 1 and 2 clk_reg edges);
     cycles that must be seen at 4 edges is longer            edges at most), an asynchronous source needs    the 5-cycle limit rests on the
     than the 2-period overlap that was allowed,              one period more than the minimum, a register    sampling argument.
     and a register reset inside a long core reset            reset inside a core reset must be a chip
     overlaps it by its whole length.                         reset, and "at any time" is bounded by these
                                                              rules.
3    A core reset with an AW in the slice and no W  medium    Measured: every owed W burst is finished with   Scratch runs with one and two owed
     beat of its burst sent: is the burst owed and            WLAST and every B comes; the table says so. A   AWs; ``test=chip_reset +overlap``
     finished? And a cut line is said to fail its             cut line fails its next check only if a kept    checks every accepted burst, but
     next check, which is false when the kept                 beat changed the host copy.                     whether it meets an AW with no beat
     beats equal the host copy.                                                                               sent was not checked.
4    The entry's life of L + 13 and ECO2's T = F +  medium    Measured: T = F + 1 with the new fill path,     ``test=latency +eco`` (directed tests
     2 cannot both hold.                                      and L + 13 holds. The ECO2 section and its      7 to 19)
                                                              directed tests give T = F + 1.
5    Throughput is claimed within a bound on L      medium    The Host latency bound derives and states W <=  Measured in scratch runs of the fill-
     alone, but the write-back tracker binds on W:            42 from the tracker entry's life, with the      rate traffic; no bench run asserts
     at W = 60 the rate falls to about 107.                   measured figures.                               the W bound.
6    A forced lookup that allocates a fresh entry,  medium    ECO1 holds the old way of a fresh entry that    Scratch runs of the input on B0 and
     for a miss in any set, ends the reservation              is allocated again in a 4-bit register, which   B1; ``+progress_part=fresh``.     
     of the fresh way, and a later forced lookup              reserves it in every set until the fresh
     in the same fill round can take the way. The             state ends (Fresh entries). Keeping fresh
     text stated the case too narrowly.                       entries from forced lookups was not taken,
                                                              since forced lookups would then park whenever
                                                              every free entry is fresh.
7    A tag update granted in a cycle that ends the  medium    The arbiter sets the entry fresh in that case   Read in the RTL; no test isolates the
     fresh state could be cleared at once, and the            (the set wins), read in the RTL, and the text   cycle.
     filled way would not be kept.                            says so.
8    The flop and cell counts of ECO1 and ECO2      medium    The integration notes say that their layout     Text only
     disagree between the specification and the               figures are those of release 1.1 and give the
     integration notes, and the layout figures                mended flop counts beside release 1.1's.
     predate the mends.
9    A core reset first seen at T + 2 also keeps    low       The ECO2 reset table and directed test 13 say   ``test=latency +eco`` (directed test
     rsp_error from every request, not only one               up to T + 2.                                    13)
     seen up to T + 1.
10   A power-up that releases the two resets        low       The integration notes require a chip reset at   Text only; ``make reset-x`` starts
     without a chip reset leaves the AXI master's             power-up.                                       with a chip reset.
     valids unknown.
11   The chip reset's clear was said to come        low       The minimum lengths say when the slices clear,  Text only
     before the pins rise at the 6-edge minimum,              and the integration notes give 7 periods.
     which holds only for 7 clk_reg periods.
12   Fill and check gave two edges at which a beat  low       Only the edge at which the beat leaves the      Text only
     enters the CRC.                                          slice remains.
13   A stream of read hits to one data macro could  low       Measured: no half waited more than 7 cycles     Scratch runs; not a bench run.
     hold a victim copy's half for about 8 cycles             and no write cycle was lost, up to 54% of that
     and slip the next burst.                                 macro's edges taken by hits; the text stands.
===  =============================================  ========  ==============================================  =====================================

These cases were worked through as well and hold:


==================================================  ============================================================
Case                                                Outcome
==================================================  ============================================================
Overlaps of the two resets                          An overlap of 4 clk cycles is sampled low together at 3
                                                    clk_reg edges at most, 7 clk_reg periods always clear the
                                                    master before the pins rise, and the edge count gives the
                                                    chip reset at the 6th edge with both low.
IDs after a core reset                              A new fill of an entry is held until its old ARID completes,
                                                    and an AR taken by the slice at the reset edge counts as
                                                    issued.
Either reset released first                         The master stays in reset about 2 clk_reg edges after the
                                                    overlap, while the core is idle, and no valid or ready is
                                                    high against an interconnect in reset.
Internal deadlock of the fill path                  Beat k of a fill waits on its victim's half k, which waits
                                                    on buffer beat k and the earlier line's W beat k; nothing on
                                                    that chain waits on the read channel.
Ordering of the fill path                           Each beat waits only for its own row, a write hit just
                                                    before the eviction reaches the copy, a read after a write-
                                                    back of the same line parks until the integrity rewrite, and
                                                    a victim is never the line being filled.
The host latency bound                              The reuse gap is 4 edges with write misses and 3 with reads,
                                                    L + 17 <= 64 gives 47 and L + 25 <= 64 gives 39 at
                                                    QUEUE_DEPTH 2; at full rate beats do not wait for copies.
Fresh entries                                       A single forced lookup no longer evicts the filled way, a
                                                    lookup that is not forced is never turned away, the reuse
                                                    gap is unchanged, and a set whose ways are all reserved or
                                                    fresh parks and is woken at the end of the fresh state.
ECO2's capture                                      Failures on nearby edges are captured in check order, the
                                                    read and clear tables hold in both clk_reg phases, the
                                                    capture is readable before the interrupt, and the reset
                                                    rules hold as written.
==================================================  ============================================================

Review of the three mends
-------------------------

The mends of three faults were reviewed: the fill turn of L + 14 for a host
latency bound of 50 cycles, the release of write-back tracker entries with
the entry kept for a late-parked replay, and ECO1's held way for a fresh
entry that is allocated again. We read the changed RTL of A0 and of the B0
and B1 sources against Hit pipeline, Data macro ownership, Misses and
parking, Fill and check, Host latency bound, Design decisions, the B0
changes and the B1 change, with the interface and integration notes. The
suspected faults were then run on the testbench. For that the tracker trial
took the B latency, the traffic length and read misses as options, the
fill-rate run took the B latency, and A0 was built at ``QUEUE_DEPTH`` 2 and
3. These runs are scratch and not in the bench. Every run of the A0 bench
and of the B0 bench with the arbiter monitor passes, and the B1 bench fails
its workload run (row 2). No finding is fixed here. The fix column gives
what we propose.

===  =============================================  ========  ==============================================  =====================================
#    Failing case                                   Severity  Fix                                             Covered by
===  =============================================  ========  ==============================================  =====================================
1    B1 starves a write at a full tracker. Every    high      Proposed for B0 and B1: once a replay with the  Scratch tracker trials (W 56 and 60,
     victim is dirty, L is 24 and W is 56 or 60,              priority has parked for the tracker alone,      ports 0 to 2 cycles apart) and a
     and the ports present write misses back to               keep each freed tracker entry for it until a    trace of the trial with ports 1 cycle
     back for 12,000 cycles (the tracker trial).              replay of that port passes T, and turn back     apart. In the same runs A0 and B0
     Port 2's write of line 0x0217 holds the                  every lookup without the priority that needs    stay within 256 cycles. No bench run
     replay priority and parks 979 times for the              the entry, forced ones included. The retry is   has W above 42.
     full tracker, never between a write response             the forced grant, so the cap's rule still
     and the free, so nothing is kept for it. Each            holds. Design decisions says that a forced
     time it is woken, forced new requests of the             grant cannot take a kept tracker entry, the B1
     other three ports go ahead of it, and one of             change that the response bound holds for B1 as
     them takes the freed entry, in two cases of              for B0, and the summary of targets and results
     three in the cycle after a fill-woken write.             gives 344 cycles as B1's longest wait with
     A parked slot does not request, so it counts             dirty victims. None of these holds. In A0 the
     no losses and the cap never helps it. The                shorter keep does no harm, because no new
     write passes T only after the traffic stops,             request is granted while the woken replay is
     and a younger write of port 2 waits 9,562                presented, and the holder's replay goes first
     cycles (bound 1,188). At W 56 a write waits              among replays.
     7,823 cycles (bound 1,184). The keep fails as
     well: at cycle 71,292 of that trial port 3
     parks with the priority during the release of
     entry 2, a completion and its empty slot use
     up the two cycles of the keep, and at 71,296
     a forced new request of port 1 takes the
     entry while port 3's replay parks again at
     71,299.
2    The B1 bench fails its workload run. It gives  medium    Proposed: list the run as a miss with its       The B1 bench (workload run)
     124.75 write-backs per 1000 cycles, 499                  figure until it passes. A window that opens at
     bursts against 500 fills in the 4,000-cycle              a burst boundary would measure the rate, but
     window. In a 3,000-cycle window it gives 375             it must still fail on a rate one line lower.
     fills and 374 write-backs, so the write-backs
     trail by one burst at the fill rate. The
     summary of results says that every run of the
     three benches passes, the B1 change and the
     integration notes give B1 every throughput
     figure of B0, and the miss is not listed.
3    The pipeline Murphi model has none of the      medium    Proposed: add the three rules to the pipeline   Reading; every bench run
     fill-turn rules. There the slot after every              model, or list them as left out with the bench
     write is empty, even for a completion, a                 runs that cover them. By reading, they hold
     completion is asked for only once every beat             (cases below).
     is stored (the model has no check), and no
     lookup follows a fill-woken write. Its checks
     of one access per data and tag macro and at
     every edge therefore do not cover these
     rules, and the notes on the models do not
     list them as left out.
4    Misses and parking says that a lookup without  low       Proposed: the text and the comment say what     Reading
     the priority gets a retry for the two T edges            the RTL does.
     after the free. The RTL counts two cycles,
     lookups or not, from the end of every
     release, so the keep lasts longer while
     another entry is being released, and a
     completion with its empty slot can use it up
     (row 1). The comment at the wake in the miss
     control says that a tracker entry wakes
     parked slots in every cycle until the free.
     The wake is raised only at the response, at
     the rewrite pick and at the free.
5    ECO1 makes an entry fresh at the grant of an   low       Proposed: Fresh entries says that an early      Reading
     early completion whatever its check gives,               completion makes its entry fresh, and that a
     because such a request carries no error. A               retry counts as a park. Only extra
     completion that then does nothing (a re-read,            reservations and wakes follow, and no order
     or the last beat still held) or poisons                  changes.
     leaves a fresh entry with no filled way for a
     cycle or two. A lookup that allocates it sets
     a held way, and a park then raises the
     fresh-state wake and the hold of new
     requests. A retry result also counts as a
     park for that wake.
6    A forced win that falls in the cycle after a   low       Proposed: one sentence in Starvation cap.       Reading; the grant bound of the cap
     fill-woken write and hits is returned to                                                                 counts grants, as the arbiter monitor
     replay. Its grant restarts the port's count,                                                             does
     so the win is spent without the access, and
     the port must lose again (four times in B1)
     to be forced. Starvation cap says that T
     returns it, but not that the count restarts.
7    Row 6 of the review of the four mends still    low       Proposed: change the covered column of that     ``starve +progress`` on B0 and B1
     says that the held way has no bench test.                row.
     ``starve +progress`` now runs it
     (``+progress_part=fresh``) on B0 and B1.
8    Fresh entries says that without a pending win  low       Proposed: the sentence names this case. It      Reading
     B0 behaves exactly as A0. The cycle after a              costs a replay and no order.
     fill-woken write is an empty slot for the
     fresh state, so the state does not end there,
     and the lookup granted in it still sees the
     fresh way reserved. Where the other three
     ways of the set are reserved it parks, and
     raises the fresh wake and the hold of new
     requests, where A0 takes the way. This needs
     no pending win.
===  =============================================  ========  ==============================================  =====================================

After the review the findings were handled as follows. Row 1: freed
tracker entries are kept for the port with the replay priority from its
third park for a full tracker until one of its lookups passes T, and other
ports' lookups that need one get a retry, forced ones included (Misses and
parking); the bench's tracker case gained a trial at W 60 with 12,000
cycles of traffic, which fails on B1 before the change and passes after it.
Row 2: a write burst that does not follow the one before it back to back
starts five cycles after its line is queued (Write-back), and B1's workload
run passes. Row 3: the pipeline model follows the early completion and the
slot rules (model notes). Row 4: the two-cycle keep is gone with the new
rule, and the wake comment names the three wakes. Rows 6 to 8: Starvation
cap says that a retry uses up a forced win, row 6 of the earlier review
names its bench case, and Fresh entries names the lookup after a fill-woken
write. Row 5 is left as it stands: it adds reservations and wakes, and
changes no order.

These cases were worked through as well.

==================================================  ============================================================
Case                                                Outcome
==================================================  ============================================================
Data macro ownership in the cycle after a           Holds. A hit there gets a retry with no D request and no
fill-woken write                                    pseudo-LRU or dirty update. A miss uses no macro edge. A
                                                    victim copy that such a miss starts is kept off the write's
                                                    merge edge, because the write owns its macro at that edge.
Tag macro with a completion in the cycle after a    Holds. The completion reads the word at its grant edge and
write                                               writes it at its T edge. The cycle after its grant is still
                                                    empty, and no walk is granted in an empty cycle.
Integrity order with the tracker entry freed at     Holds. A lookup in T at that edge still sees the entry and
the capture edge                                    parks on the line. The first lookup that can allocate the
                                                    line queues its expected-entry read after the rewrite.
AR slice passing the AR register through while      Holds. The slice takes the AR at its first edge whether or
empty                                               not ARREADY is high, so ARVALID stays up with a stable
                                                    payload until the handshake. The output is cut in reset, and
                                                    an AR shown in the first cycle of a core reset is counted as
                                                    issued. The AXI checker passes in every run, the reset runs
                                                    among them.
Early completion                                    Holds. T writes the tag on a pass, poisons on a final fail
                                                    and does nothing on a re-read or while the last beat is
                                                    held. The broadcast and the free follow T, and the entry
                                                    asks again after a held beat. The error and last-read flags
                                                    are taken one edge before the result, and they change only
                                                    at that entry's own result or allocation. ECO2 captures at F
                                                    whatever the completion does, and T is F when the early
                                                    request is granted.
Retry results                                       Holds for order and counters. A retried slot is not
                                                    finished, so a younger slot of its port and line stays held
                                                    back. No counter moves. The drain walk is granted only when
                                                    no port requests, so it meets a kept entry only during a
                                                    drain.
Retry loops and kept resources that are never used  Hold. A slot retried in the cycle after a fill-woken write
                                                    is presented again three cycles later, and the next such
                                                    cycle needs another completion first. In A0's workload,
                                                    review, latency, random seed 2 and starve seeds 1 and 3, no
                                                    slot was retried more than three times in a row. The tracker
                                                    keep runs out two cycles after the last release, and a held
                                                    way ends with the fresh state, whether or not they are used.
Fill rate at the bound                              Holds. 125.0 lines per 1000 cycles at L 50 with W 42 on A0,
                                                    B0 and B1, with dirty and clean victims. At ``QUEUE_DEPTH``
                                                    3 it is 125.0 at L 50. At ``QUEUE_DEPTH`` 2 it is 125.0 at L
                                                    40 and 119.4 at L 45, which agrees with the derived slot
                                                    bound of about 42.
Tracker trials on A0 and B0                         Hold. Dirty victims at L 24 to 50 and W 42 to 100, read
                                                    misses at L 16 and 24, and 12,000 cycles of traffic at W 42
                                                    to 70. The longest wait is 308 cycles on A0 and 354 on B0.
Tracker trials on B1 below W 56                     Hold. W 42 at L 16, 24, 30 and 45, and W 44 to 54 at L 24,
                                                    with the longest wait 387 cycles. The 1,090 cycles that
                                                    Design decisions gives for read misses at L 16 and W 40 did
                                                    not show in four trials of 4,000 cycles (longest 280).
``starve`` with seeds 2 to 5                        Holds on A0, and with ``+progress`` on B0 and B1. The
                                                    longest wait is 1,899 cycles against the bound of each
                                                    trial.
``random`` with seeds 4 to 11                       Holds on A0, B0 and B1, with read faults, write errors and
                                                    poisoned lines from seed 2 up.
ECO1's held way                                     Holds for the rounds it was made for. A held way is cleared
                                                    only in a cycle with no woken slot and no empty slot, so
                                                    after the T edge of the last woken slot, and a lookup
                                                    refused for it is woken.
==================================================  ============================================================

Review of the kept entries
--------------------------

The mend of the write starved at a full fill table in B1 was reviewed: ECO1's
tag pipeline, which widens the keep of freed tracker entries to fill-table
entries and ways, and the text that goes with it (Kept entries under
Starvation cap (ECO1), the B0 and B1 bullet of Design decisions, the retry
paragraph of the cap, the A0 keep in Misses and parking, and the B1 change).
We read the ECO1 tag pipeline against A0's, and the B0 and B1 arbiter and
client port, which the mend leaves as they were, against the requirements and
the specification, and worked the cases below through the RTL cycle by cycle.
We then built the bench with Verilator on two threads, in scratch copies of
A0, B0, B1 and of B1 with ECO1's tag pipeline from before the mend, and added
a scratch test with the input that starved the write (ports 0, 2 and 3
streaming write misses to new lines over a window of dirty ways, port 1 one
access at a time with random gaps, the host answering after fixed L and W) and
variants of it (port 1 reading or writing, L 24 and 44, W 24 and 40, misses
confined to 1 to 8 sets, one to three lone ports, three younger reads behind
each lone access), with a count of keep episodes, retries and cycles in which
the keep and the replay priority sit with different ports. On these builds we
ran the B0 and B1 bench lists (twelve runs each) with the arbiter monitor
bound in, the fill-rate run at ``QUEUE_DEPTH`` 2 and 3 and with W 42, the
tracker trials, ``random`` seeds 4 to 11 and ``starve +progress +tracker``
seeds 2 to 5. The trial synthesis of the arbiter and the tag pipeline was
repeated with Yosys. ``make eco-sim-b1`` itself, the netlists, the Murphi
models, the proofs and the layout were not run, and no scratch code is kept.
Rows 2, 3 and 6 were fixed in the specification during the review. The bench
case of row 1, the model work of row 4 and the README text of row 5 were done
after it, and the table gives them as they now stand. The mend's RTL holds in every case that we worked or ran, and no RTL finding
is recorded.

===  =============================================  ========  ==============================================  =====================================
#    Failing case                                   Severity  Fix                                             Covered by
===  =============================================  ========  ==============================================  =====================================
1    Design decisions said that the ``lone_port``   medium    Directed test 20 (``latency +eco                Test 20 on B0 and B1
     case of the ``latency`` test holds the fill              +lone_port``) now has that input. On B1 with
     table full. Neither the bench nor either                 the tag pipeline from before the mend it
     Directed tests table has that case, and the              fails (port 1 reading at L 24, W 24 waits
     twelve runs of the B1 bench list all pass on             9,690 cycles against 1,152), and it passes
     B1 with ECO1's tag pipeline from before the              on the mended B0 and B1.
     mend, so no bench run fails without the wider
     keep. That input in the scratch test does
     fail there: port 1 waits 9,179 to 11,531
     cycles in 12 of 16 runs (reads at L 24, reads
     and writes at L 44, W 24 and 40, two seeds,
     bounds 1,152 to 1,508).
2    Design decisions said that forced grants can   medium    Design decisions and Kept entries now give      Reading of the RTL; a trace of
     take freed resources from a port with the                both cases, say that the kept port's own        ``starve +seed=1 +tracker`` on B1
     replay priority only until its third park, so            forced win ends such a split, and that the
     the count of releases holds in B0 and B1 as              bound of B0 and B1 rests on the argument for
     in A0. Any lookup of the kept port that hits             A0 and on the bench.
     or waits for a fill ends the keep and clears
     the count, not only the parked one, and a
     keep can start while another port holds the
     replay priority. In
     ``starve +seed=1 +tracker`` on B1, port 3's
     third counted park was granted in the last
     cycle without a holder, port 2's park made
     port 2 the holder before that park's T edge,
     and port 3 took the keep with port 2 holding
     the priority. Fourteen cycles later a
     fill-woken slot of port 3 hit, which ended
     the keep and restarted the count while port
     3's parked replay still waited. Such a split
     lasted up to 50 cycles in the B1 runs and
     ended each time.
3    The B0 and B1 bullet of Design decisions       low       The bullet refers to Kept entries.              Text only
     repeated the rule of Kept entries (three
     counted parks, their three causes, a retry
     for forced lookups), so the rule stood in two
     places.
4    The B0 run of the pipeline model keeps freed   medium    The model's B0 runs now have the wider keep     ``make model``
     tracker entries only and retries only a                  (copies ``pipeline_b0_keep`` and
     lookup that needs one, as in A0. The wider               ``pipeline_b0_fill``), and Kept entries says
     count and the retry of every allocating                  what the model does not show.
     lookup are not modelled, the notes on the
     models do not list them as left out, and
     Starvation cap cites the model for B0.
5    The README's open item on forward progress in  low       The item now states the wider keep and the      Text only
     B0 and B1 still says that only tracker                   two limits of row 2, and a forward-progress
     entries are kept and that a forced grant can             row gives the figures of test 20.
     take a freed fill-table entry or way ahead of
     the port with the replay priority, and the
     forward-progress rows have none for a full
     fill table.
6    Kept entries cited run R36 for the trial       low       The synthesis is run R35, whose record now      Yosys synthesis repeated in this
     synthesis, and the run records and their                 stands. The figures reproduce (cases below).    review
     table end at R34.
===  =============================================  ========  ==============================================  =====================================

These cases were worked through or run as well, and hold:

==================================================  ============================================================
Case                                                Outcome
==================================================  ============================================================
The input that starved the write, on the mended     Holds. Over the 16 runs of row 1 port 1's longest wait is 99
RTL                                                 to 134 cycles on B1, 77 to 101 on B0 and 91 to 105 on A0. On
                                                    B1 the keep is taken 45 to 225 times a run and lasts at most
                                                    14 cycles.
The kept port waiting for a way while every other   Holds. With every miss in 1, 2, 4 or 8 sets the longest wait
port is retried                                     on B1 is 158 cycles (bound 1,152), where B1 before the mend
                                                    waits up to 1,595, 4,284 and 8,381 cycles with 1, 4 and 8
                                                    sets. The keep lasts up to 34 cycles. Fills fall where the
                                                    ports meet in one or two sets, as Kept entries says: 1,411
                                                    against 1,435 before the mend in one set, and 1,577 against
                                                    1,642 in two sets with two lone ports at L 44.
The keep ended by younger requests of the kept      Holds. With three reads of lines just streamed behind each
port                                                lone access, which join fills or hit and end the keep, the
                                                    longest wait is 229 cycles on B1 and 197 on B0 (bounds 1,152
                                                    and 1,492). Before the mend it is up to 11,972.
Two and three lone ports                            Holds. The longest wait is 146 cycles on B1 and 128 on B0.
Fill and write-back rates                           Hold. 125.0 line fills per 1000 cycles at L 24 to 50 with
                                                    dirty and clean victims on B0 and B1, at L 50 with W 42 on
                                                    A0, B0 and B1, and at L 50 with ``QUEUE_DEPTH`` 3 and L 40
                                                    with ``QUEUE_DEPTH`` 2 on all three, with 1,250 write-backs
                                                    in each window with dirty victims. The tracker trials stay
                                                    within two fills of their figures before the mend, with the
                                                    longest wait 272 cycles (bound 1,188).
Starvation cap rules with the retry                 Hold. A retried forced lookup has taken its client grant, so
                                                    a pending win still takes the next client grant and the
                                                    count restarts as Starvation cap says. The arbiter monitor
                                                    was bound into every B0 and B1 run and stopped none, so no
                                                    port saw more than ten (B0) or six (B1) client grants to
                                                    others.
Probe hit, forced lookup and same-line rule of the  Hold. A hit of the kept port in the slot after a fill-woken
kept port                                           write is retried, and the keep stays. A forced lookup of the
                                                    kept port may allocate and ends the keep. The counted slot
                                                    is the oldest unfinished slot of its line, so the same-line
                                                    rule never holds it back, and younger slots of its line wait
                                                    behind it as in A0.
Fresh entries and held ways with the keep           Hold. While the keep holds only the kept port allocates, so
                                                    only it can set a held way, and the end of the fresh state
                                                    clears it. A retry during the fresh state counts as a park
                                                    for the fresh wake, which costs wakes and a held slot for
                                                    new requests, not order.
Deadlock, or a keep that never ends                 Hold. Each cause of a counted park (full fill table, no way,
                                                    full tracker) and a line under write-back is released with a
                                                    wake, and fills and write-backs finish without new
                                                    allocations, so the kept port allocates once they drain. The
                                                    longest keep seen was 142 cycles, in the long-latency
                                                    ``starve`` trials.
Core reset while kept, and the drain                Hold. The keep, the counts, the held ways, the fresh entries
                                                    and the replay priority clear at the same edge, and
                                                    ``resets`` passes on B0 and B1. A walk is granted only when
                                                    every port is idle, so it never meets a keep.
Other runs                                          Hold. The twelve runs of the B0 and B1 bench lists,
                                                    ``random`` seeds 4 to 11 and ``starve +progress +tracker``
                                                    seeds 2 to 5 pass on B0 and B1.
A0                                                  Unchanged. The mend changes only the ECO1 patch and the B0
                                                    text, so A0's RTL and bench, Misses and parking and the A0
                                                    bullet of Design decisions are as they were.
Trial synthesis and flop count                      Holds. Yosys ``synth`` of each module alone gives 529 and
                                                    670 cells for the arbiter of A0 and ECO1, and 6,418, 6,493
                                                    and 6,522 for the tag pipeline of A0, ECO1 and ECO1 before
                                                    the mend. ECO1 adds 27 flops to the arbiter and the 4 of the
                                                    held way.
==================================================  ============================================================

We could not decide whether A0, which has no cap, can be held for good when
its tracker keep sits with one port while another port holds the replay
priority and presents a retried miss in every open slot. The split occurs in
A0 as well (up to 6 cycles in scratch traffic at W 100 and 120, which the
response bound allows) and ended each time. The mend does not change A0. The
response bound of B0 and B1 remains an argument that the runs test, not a
proof.

Review of the held ways
-----------------------

ECO1's fresh state was made smaller for the patch of the A0 layout: the tag
pipeline holds the filled ways by set (Fresh ways under Starvation cap
(ECO1)) in place of a fresh flag per fill-table entry and the ``kept_way``
register. The review read the patched tag pipeline and arbiter against the
specification and worked the cases below through them cycle by cycle. It
then ran the B0 and B1 bench lists, ``starve +progress +tracker`` seeds 1 to
5, ``starve +progress +progress_part=fresh``, ``latency +eco +lone_port``
seeds 1 to 3, ``review +fill_rate``, ``workload``, ``random`` seeds 1 and 4,
``errors``, ``resets`` and ``chip_reset +overlap`` on B0 and B1, in scratch
copies with a scratch checker that counts lookups refused for a held way and
new requests granted as the held ways clear. The checker is not kept. The
layout patch, the netlists, the Murphi models and the ECO1 arbiter and B1
proofs were not run in the review.

===  =============================================  ========  ==============================================  =====================================
#    Failing case                                   Severity  Fix                                             Covered by
===  =============================================  ========  ==============================================  =====================================
1    The lookup granted in the slot after a fill-   low       The fresh state also ends in the slot after a   The bench lists of B0 and B1 with the
     woken write reaches T with the ways still                fill-woken write once no woken slot is          fix (scratch checker: no refusal of
     held, parks on one, and the held ways clear              presented, since every woken slot has been      that lookup left); no directed test
     in that cycle. Its park result comes one                 granted by then. That lookup then gets A0's     isolates the cycle.
     cycle late, so a new request granted in the              victim choice, and only a forced lookup can be
     clearing cycle takes the way first (``starve             turned away by a held way.
     +seed=1``: 237 such grants on B0, 105 of them
     taking the held way, and 65 and 31 on B1). No
     response bound was missed.
2    Fresh entries in the specification still gave  medium    Rewritten as Fresh ways, with the flop count    Document change
     the per-entry fresh flags, ``kept_way`` and              and the reservation in T as they now stand.
     their costs.
3    ECO1's sign-off configuration named            medium    The ``[frozen]`` exceptions are written again   ECO1's sign-off
     ``kept_way`` and the gates that the old patch            from the patch report of the new form.
     removed.
===  =============================================  ========  ==============================================  =====================================

These cases were worked through or run as well, and hold:

==================================================  ============================================================
Case                                                Outcome
==================================================  ============================================================
Forced lookup in the fresh window, same set         Holds. The filled way is reserved from the T edge at which
                                                    its fill-table entry is freed, and no allocation into a held
                                                    way was seen in any run.
Forced lookup in another set                        Holds. The hold is exact while one set is held, and once two
                                                    sets overlap the held ways are reserved in every set.
Two and three overlapping tag updates               Hold. The flag stays set whatever the order of the sets, and
                                                    overwriting the recorded set at each tag write is harmless.
A tag write and the end of the fresh state          Never meet. A tag write falls in the slot after its grant,
                                                    which never ends the fresh state.
Early grant whose check fails, poison completion    Hold. Neither writes the tag or holds a way, and the entry
                                                    stays reserved while it is valid.
Forced lookup that allocates the completed entry    Holds. The hold is by set and way, so reusing the entry does
                                                    not release the way.
Core reset in the fresh window, drain walk          Hold. Every held and fresh flop clears at a core reset, and
                                                    the recorded set is masked while no way is held. No reset
                                                    was placed inside a fresh window on purpose. A walk is
                                                    granted only when no port requests.
Fill rate and forward progress                      Hold. 125.00 line fills per 1000 cycles at L 24 to 50 with
                                                    dirty and clean victims on B0 and B1. The longest fresh
                                                    state seen was 34 cycles, and the worst ``starve`` wait was
                                                    0.45 of the response bound.
==================================================  ============================================================
