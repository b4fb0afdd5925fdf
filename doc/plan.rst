HMB access engine specification
===============================

The HMB access engine (``hmb_engine``) caches the SSD controller's mapping
table, which lives in a 1 MB window of host DRAM, for four FTL lookup engines.
Clients read and write 64-bit mapping entries. Lines of 128 bytes move between
the cache and the host over one AXI4 master, and every line that arrives from
the host is checked against an on-chip integrity entry (CRC-32 and a sequence
tag) before any client sees it. The block is flat, in ASAP7 at 1.0 GHz, with
14 SRAM macros.

The ports and registers are specified in the interface specification. This
document gives the behaviour behind them and every rule and number that
verification needs.

Address map
-----------

A client address is a 17-bit index of a 64-bit entry.

============  ===================  ==========================================
Field         Bits of the address  Use
============  ===================  ==========================================
line          ``addr[16:4]``       one of 8192 lines of the window
set           ``addr[9:4]``        ``line[5:0]``, one of 64 sets
tag           ``addr[16:10]``      ``line[12:6]``, 7 bits
row           ``addr[3:2]``        256-bit row of the line
half          ``addr[1]``          128-bit half of the row (one data macro)
word          ``addr[0]``          64-bit word of the half
============  ===================  ==========================================

The host address of a line is ``base + line * 128``, where ``base`` is the
window base (aligned to 1 MB). Entry ``e`` of a line occupies host bytes
``8e`` to ``8e + 7`` of the line, least significant byte first. On the AXI
data bus, beat ``k`` of a line carries bytes ``16k`` to ``16k + 15``, byte
``j`` of the beat on ``data[8j+7:8j]``. Beat ``k`` is therefore row
``k[2:1]``, half ``k[0]``, and entry ``2k`` sits in ``data[63:0]``.

Cache organisation
------------------

The cache is 4-way set associative, with 64 sets of 128-byte lines (32 KB).

* Tags are held in two ``fakeram7_64x21`` macros, addressed by set. Macro 0
  holds ways 0 and 1, macro 1 ways 2 and 3. A tag word is
  ``{5'b0, parity[1], tag[1], parity[0], tag[0]}``, each field belonging to
  the even and odd way of the macro, with ``parity`` the even parity of the
  7-bit tag. A lookup compares all 8 bits, so a tag whose parity is wrong
  never hits.
* Valid, dirty and pseudo-LRU state (3-bit tree per set) are flops.
* Data are held in eight ``fakeram_256x128`` macros. Pair ``p`` is macros
  ``2p`` (half 0) and ``2p + 1`` (half 1). Row ``r`` of way ``w`` is held in
  pair ``(w + r) mod 4`` at address ``{set, w}``. A line uses every data macro
  exactly once, and a 64-bit access touches one macro.
* Integrity entries are held in four ``fakeram7_2048x39`` macros. The entry
  of line ``L`` is in macro ``L[12:11]`` at address ``L[10:0]``, as
  ``{seq[6:0], crc[31:0]}``.

The macros have one port and no write mask. Read data are valid in the cycle
after the address edge and undefined after a cycle with the chip enable low,
so every read is registered in the cycle after its address edge. Both tag
macros are enabled only for the A edge of an operation and for the T edge of
a tag update that writes, so an idle engine leaves them disabled.

Victim choice
~~~~~~~~~~~~~

A way is reserved while a fill-table entry holds it. On a miss the victim is
the lowest invalid way that is not reserved; otherwise the pseudo-LRU way if
it is not reserved; otherwise the lowest way that is not reserved. With all
four ways reserved the request parks. The pseudo-LRU tree is updated on every
hit to point away from the way that hit. A fill completion does not update it.

Hit pipeline
------------

Edge n is the n-th rising edge of ``clk`` after the request handshake.

=====  =====  ==============================================================
Stage  Edge   Work
=====  =====  ==============================================================
Q      0      request registered into a free slot of its port
A      1      arbitration; set index captured by both tag macros
T      2      tag compare, fill-table and write-back match, allocation on a
              miss, pseudo-LRU and dirty update; result registered
D      3      address and chip enable captured by the one data macro
R      4      read data selected (AND-OR over the eight macros) and
              registered; a write merges its masked bytes and the macro
              captures the merged half at this edge. Each macro has its own
              write-owner and word-select registers, decoded at D
O      5      entry written into the slot's response storage, and into the
              port's output register when the slot is the oldest
=====  =====  ==============================================================

A read hit without contention completes its response handshake at edge 6.
The latency is measured as the response handshake edge minus the request
handshake edge, and is 6 cycles.

The arbiter grants one operation per cycle, in this order of priority:

1. a fill-table entry that is ready to complete (tag update, or poison
   completion, which takes a grant but writes no tag);
2. a slot woken by the completion of its own fill, round-robin over ports,
   oldest slot first;
3. any other slot waiting for replay, round-robin over ports, oldest slot
   first;
4. a new request, round-robin over ports, oldest slot first;
5. during a drain, a walk operation that looks up one set and way.

Replays and new requests have round-robin pointers of their own. The new
request pointer moves to the port after the one granted. A slot woken by its
own fill hits, so it goes ahead of the parked slots, which could otherwise
take the freshly filled way as their victim. In B0 and B1 a pending win can go
ahead of the woken slots, and the filled way is then kept out of its victim
choice (see Fresh ways under B0 changes). The first port whose parked
replay parks again holds the replay priority: the replay round starts at
that port until one of its parked replays passes T without parking, and the
replay pointer then moves to the next port. With no holder the round starts
at the replay pointer. The replay pointer moves only there, not at each
replay grant.

The cycle after a tag update or poison completion grant is left empty. A tag
update reads the tag word in A and writes the merged word at its T edge, so
the empty slot keeps the next tag read off that edge.

The cycle after a write grant grants no lookup, with one exception given
below. A write hit reads its macro at edge 3 and writes the merged half at
edge 4, so no later read of that macro is captured at edge 4, and no bypass
is needed. This gives one write hit every two cycles and one read hit every
cycle. A completion uses no data macro, so it may take the cycle after a
write.

The cycle after the grant of a fill-woken write goes to the lookup that the
rules above pick, once no fill-woken slot is presented. Such a lookup is
usually a parked miss, which uses no data macro. If it hits, T changes
nothing (no data access, pseudo-LRU or dirty update) and returns it to replay
at once, so no read lands on the write's edge 4. A retried slot is not a
parked slot, so it neither takes nor releases the replay priority. This lets
a parked write miss take the entry that a fill has freed one cycle earlier
(see Host latency bound).

Data macro ownership
~~~~~~~~~~~~~~~~~~~~

Each data macro has one access per edge. The pipeline owns a macro at the D
edge of any operation that targets it and at the R edge of a write. Fill beats
and victim row copies use only edges that the pipeline does not own.

* A fill beat whose macro is busy moves from the head of the read-channel
  slice into a one-beat holding register. At each edge one fill beat is
  written, the held one first. ``RREADY`` falls only while both the held
  beat and the head beat are blocked. Without the holding register about 3%
  of read-channel cycles were lost to pipeline conflicts, which left the fill
  rate at 120 lines per 1000 cycles.
* A fill beat is also blocked while its macro still holds a row of the
  fill's dirty victim that has not been copied (see Ordering). It is written
  from the edge after the copy has read that row.
* A victim copy reads every macro whose half of the victim has not yet been
  copied and which is free of both the pipeline and the fill beat at that
  edge. Several macros can be read at one edge.
* While a fill beat (held or at the head), or a victim copy, has waited 4
  consecutive cycles or more, the arbiter grants nothing but tag updates. A
  beat waits in a cycle in which the held beat's macro is owned by the
  pipeline. A beat that waits for the victim copy does not count, because
  holding the pipeline back does not free it. A copy waits in a cycle in
  which it has halves left to copy, with free buffer beats, but reads none.
  A fill beat or a victim copy therefore waits at most 7 cycles for the
  pipeline. The pipeline then empties within 3 cycles and the waiting access
  proceeds, so neither can starve.

Misses and parking
~~~~~~~~~~~~~~~~~~

The miss check is one cycle. In T a request whose line is not valid in the
set does one of these, and the next operation in T sees the result:

* joins the fill-table entry that holds its line, and waits for the fill;
* parks if its line matches a write-back in flight (``line under
  write-back``), if the table is full, if no way can be reserved, or if the
  victim is dirty and no write-back tracker entry is free;
* otherwise takes the lowest free fill-table entry, reserves the victim way,
  clears the victim's valid bit, and, if the victim is dirty, takes a
  write-back tracker entry for the victim's line. The request waits for the
  fill.

A waiting slot asks for replay when its fill completes, and a slot that T
returns from the cycle after a fill-woken write asks for replay at once. A
miss uses no data macro edge. A parked slot asks for replay on a wake. The wake is registered,
and a woken slot is presented to the arbiter two edges after the wake's
cause, so every release raises its wake early enough for the woken slots to
reach the arbiter before any lookup sees the resource free:

* A tag update or poison completion wakes the parked slots at its grant. Its
  fill-table entry and way are freed at its T edge, and the empty slot after
  the grant keeps every lookup back until the woken slots are presented.
* A write response wakes them as it is taken, and again when its rewrite is
  picked and when its tracker entry is freed. The entry is freed at the edge
  at which the integrity macro captures the rewrite, two edges after the
  response unless another rewrite goes first, so the woken slots are
  presented in the cycle in which the first lookup that could see the entry
  free is granted.

Waking parked slots only at the free let new requests of other ports take
every freed entry, and one parked request waited 6,894 cycles in the
workload. A request that parks at the very edge at which an entry is freed
has looked at the tables before that edge, so a park result in the same
cycle as a wake counts as woken. Without this rule the pipeline model finds
a read that parks on a line under write-back as its write response is taken,
and then waits for ever.

A woken replay is not always the first lookup in T after a tracker entry is
freed. It can park just before the free and come back two cycles after it,
and in B0 and B1 forced grants go ahead of it. With every victim dirty
another lookup then takes the entry, and this can repeat at every free. The
tag pipeline therefore keeps freed tracker entries for a port whose replays
with the replay priority have parked three times for them:

* A lookup has the replay priority when it is a replay of the port that holds
  the replay priority, or any replay while no port holds it.
* Each port counts its lookups with the replay priority that park for a full
  tracker alone (line not under write-back, a free fill-table entry, a way
  that can be reserved, a dirty victim). A lookup of the port that hits or
  waits for a fill clears its count.
* At the third such park of a port, every freed tracker entry is kept for
  that port until one of its lookups hits or waits for a fill. A lookup of
  another port that would take a tracker entry gets a retry result instead,
  forced lookups included. The port takes a retry as a park with a wake, so
  the slot is presented again as a replay two cycles later.
* One port holds the keep at a time. A port that reaches its third park
  while another port holds the keep takes it at its next such park after
  that keep ends.

Any lookup of the kept port may take a kept entry, so the keep always ends.
The parked slot is woken at every release, and with the entry kept it passes
T unless the fill table is full or no way can be reserved. Keeping entries
from the first park would leave a freed entry idle at almost every free
while the forced writes ahead of the woken replay are retried, each with the
empty slot after it, and with the tracker at its rate (W 42) that lowers the
write-back rate.

Ordering
--------

* Responses leave each port in request order. A request is accepted only when
  its port has a free slot, so the pipeline never waits on a response buffer. A slot is freed when its
  response moves into the port's output register, so a port holds up to
  ``QUEUE_DEPTH`` + 1 requests, one of them as a response waiting for
  ``rsp_ready``. An error response waits one cycle in its slot before it
  reaches the output register.
* A slot is not granted while an older slot of the same port with the same
  line is unfinished. A slot is finished once it has passed T with a hit, or
  has been given an error. Accesses from one port to one line therefore take
  effect in request order, whether they hit, wait on a fill, park or replay.
* Accesses from different ports to one entry take effect in the order in
  which they pass T. While several wait on one fill, the order in which they
  replay is free.
* A fill is issued at its allocation, while its dirty victim is still being
  copied into the write-back buffer. Each beat of the fill is written into its
  macro only after the victim's row in that macro has been copied, so a beat
  can wait in the read-channel slice with ``RREADY`` low. The copy needs only
  free macro edges and buffer beats, and never waits on the read channel. The
  buffer beats are freed as the W beats of the line before are transferred,
  so ``RREADY`` can wait for W handshakes. A held beat therefore moves on as
  long as the host accepts AW and W without waiting for R beats to be taken,
  which the integration notes require.
* A miss to a line whose write-back has not yet been acknowledged and
  entered into the integrity macro parks, because AXI4 does not order a read
  after a write.

Fill and check
--------------

A fill is one 8-beat INCR burst of 16-byte beats (``ARLEN`` 7, ``ARSIZE`` 4)
at ``base + line * 128``, with ``ARID`` equal to the fill-table index. The
read address register is loaded at the allocation edge, and the AR enters the
boundary slice at the next edge. If the register still holds an AR that the
slice has not taken, the new fill waits. Waiting fills and re-reads are
loaded first, lowest entry first. Beats of different IDs may interleave.
Beat ``k`` of a fill for way ``w`` is written into macro
``2 * ((w + k[2:1]) mod 4) + k[0]`` at address ``{set, w}`` at the first
edge at which that macro is free. Beats are counted and enter the fill CRC
tree, whose state is kept per entry, when they leave the slice, and the tag
update waits until a held beat has been stored.

When the entry is allocated, its expected integrity entry (CRC and sequence
tag) is read from the integrity macro. The check starts at the edge at which
the last beat leaves the slice, or once the expected entry has arrived if it
is later, and one check starts per edge. The computed CRC is folded with the
line and tag and compared with the expected one, over two registered cycles.
The check fails if they differ or if any beat had ``RRESP`` other than OKAY.

An entry asks the arbiter for its completion in the cycle in which its check
result is being registered, before the result is known. T then takes the
registered result: a pass writes the tag, a final fail poisons, and a fail
that is read again does nothing. T also does nothing while the fill's last
beat is still in the holding register, and the entry then asks again once
its result is in. Entries whose completion already waits go first, lowest
entry first, then the entry whose check is being registered, then a result
whose early request was not granted.

* On a pass the entry asks the arbiter for its tag update. The tag update
  writes the tag, sets the valid bit, clears the dirty bit, frees the entry
  and wakes the slots that wait on it, all at its T edge.
* On a fail the line is read again, at most twice. After the third fail every
  slot that waits on the entry completes with an error (``rsp_error`` high,
  ``rsp_rdata`` zero), a write among them is dropped, the line stays
  invalid, the way is released, the entry is freed, the poison counter
  counts one and the poison interrupt is raised. Every failed check,
  including a fail that is read again, counts one in the check-fail counter.
  A fail that is followed by a passing re-read raises no interrupt.
* A poisoned line stays poisoned for as long as the host returns bad data. A
  client write cannot repair it, because the write fetches the line first and
  is then dropped with an error. Window initialization repairs it.
* A line whose write burst had completed but had no write response at a core
  reset keeps its old integrity entry, and so fails its next check like a line
  whose burst was cut off.
* A request joins a fill until the entry is freed, so a request accepted up
  to about 16 cycles after the last beat of a third failing read can still be
  poisoned.
* A request queued behind an older request of its own port to the same line
  is looked up only after the older one has finished. It therefore never
  joins a fill that poisons the older one, and fetches the line again.
* The victim of a fill is evicted when the entry is allocated, and written
  back if dirty, whatever the outcome of the fill.

CRC
~~~

The CRC is CRC-32 as in IEEE 802.3: polynomial ``0x04C11DB7``, processed
least significant bit first (reflected, ``0xEDB88320``), initial value
``0xFFFFFFFF``, final value inverted. The message is 132 bytes: the 128 bytes
of the line in host address order, then the 32-bit word
``{12'b0, line[12:0], seq[6:0]}`` least significant byte first. In bus terms,
the CRC consumes bit 0 of beat 0 first and bit 127 of beat 7 last, then bit 0
of that word. For an all-zero line with sequence tag 0 the entry is
``{7'd0, crc32(zero line, line, 0)}``.

Write-back
----------

A dirty victim is copied into the one-line write-back buffer, one 128-bit
half per data macro, and the buffer drains as one 8-beat INCR write burst
(``AWLEN`` 7, ``AWSIZE`` 4, all strobes set) with ``AWID`` equal to its
write-back tracker index. Beat ``k`` of the buffer is freed when it is sent,
and the next victim's half ``k`` may be copied into it from then on, so a
copy overlaps the drain of the line before it. The victim's fill is already
in flight while it is copied, and its beats wait for the rows they replace
(see Ordering).

Lines go through copy, address and data phases in allocation order. The
copy runs at most one line ahead of the data phase, and a line's W beats are
sent only after its AW has entered the address slice.

A burst that follows the one before it back to back sends each beat as soon
as that beat is copied. A burst whose line is queued but not yet copied when
the burst before it ends waits until the whole line is in the buffer. A burst
that does not follow back to back also keeps its first beat out of the W
register until the sixth edge after the T edge at which its line was queued,
unless a later line is already queued behind it. Lines of window
initialization are not copied and are not held.

This margin covers the copy of the first row. The copy can read it from the
edge after the allocation, and that edge can belong to the merge of the
fill-woken write granted just before the allocating lookup (see Hit
pipeline). The next two edges can belong to fill beats for the same macro,
the beat that the merge displaced and, where two fills meet, the first beat
of the next fill. The row is then read at the fourth edge, its buffer beat
is loaded at the fifth and the W register takes it at the sixth. Once the
channel runs back to back at the full rate it keeps this distance from the
allocations, so such a copy costs no write cycle.

The write-back tracker has 8 entries. An entry holds its line from the
allocation of the victim until the integrity macro has been rewritten after
the write response; that line parks any miss to it. The sequence tag of the
victim is read from its integrity entry, and the write-back CRC tree computes
the CRC over the beats as they are sent, with the sequence tag incremented
(modulo 128). When the write response returns, the integrity entry is
rewritten with the new CRC and tag, whatever the response. An error response
(``BRESP`` other than OKAY) counts one in the write-back error counter and
raises the write-back error interrupt: the host may still hold the old line,
which then fails its next check instead of being returned stale.

Enable, drain and window initialization
---------------------------------------

The core is in one of four states: idle, active, draining and initializing.
``STATUS`` shows them.

* Idle to active: when ``CTRL.ENABLE`` is set and the core is idle, the core
  copies the window base, and clients are accepted from then on. The core
  works only from this copy.
* Active to draining: when ``CTRL.ENABLE`` is cleared, clients are no longer
  accepted. Every accepted request completes, then every dirty line is
  written back to the copied base by a walk of all 256 ways through the
  pipeline (one walk operation about every 2 cycles, retried while the tracker
  is full), then every write response is awaited,
  then every valid bit is cleared and the core is idle. If ``CTRL.ENABLE``
  is set again meanwhile, the drain still completes and the core then goes
  active with a fresh copy of the base. The core is idle for a few cycles
  between the end of the drain and the new session, and ``STATUS`` can show
  it.
* Window initialization is started by writing 1 to ``CTRL.INIT``. It is
  taken only while the core is idle and ``CTRL.ENABLE`` is clear; otherwise
  the command is ignored. It copies the base, writes every line of the window
  to zero over the AXI master and writes each line's integrity entry with
  sequence tag 0 when its write response returns. Each line is an ordinary
  write-back of zero beats through the tracker and the write-back CRC tree.
  It ends when every write response has returned (65,536 beats, about 66 us
  at one beat per cycle).
  While it runs, a set ``CTRL.ENABLE`` takes effect only when it ends.
* ``BASE_LO`` and ``BASE_HI`` ignore writes while ``CTRL.ENABLE`` is set.
  Writes during a drain are accepted and take effect at the next enable.
* The integrity macros have no reset, so their contents are undefined until
  the first initialization, and firmware must initialize the window before
  the first enable. Entries survive every reset. A window moved to a new base
  needs a new initialization, or its lines fail their checks.
* A write response with an error during initialization counts as a
  write-back error, and the entry is written with sequence tag 0 as usual.

Clocks
------

``clk`` runs at 1.0 GHz. ``clk_reg`` runs at 500 MHz, divided from ``clk`` by
the chip's clock generator, with every rising edge of ``clk_reg`` aligned
with a rising edge of ``clk`` at the block boundary. The SDC creates both on
their ports with aligned waveforms, so every path between them is timed as a
synchronous path, and the two trees are balanced to one insertion delay. No
synchronizer sits between the two domains.

A ``clk_reg`` edge is shared with every other ``clk`` edge. A toggle flop on
``clk_reg`` is sampled on ``clk``; when the sampled copy equals the toggle,
the next ``clk`` edge is shared.

* Core to registers: events (poison, check fail, write-back error, init done)
  are counted in the core and presented in the cycle before a shared edge,
  and the register block counts them at that edge. Status levels are handed
  over the same way. No event is lost or counted twice.
* Registers to core: commands and levels (``ENABLE``, the init command, the
  base) are registered on ``clk_reg`` and taken by the core only at shared
  edges, so a one-cycle ``clk_reg`` strobe is seen exactly once.

The ``clk_reg`` ports (AXI4-Lite and ``irq``) are timed against ``clk_reg``.

SRAM clock latency
~~~~~~~~~~~~~~~~~~

The SRAM clock pins come off the macro tree that the tree builder would make
and each gets a leaf buffer of its own, fed from the register tree one level
above the nearest leaves, so every SRAM is clocked with the registers around
it. We measured the result against the slacks on both sides of each macro at
the tree stage of run R14 (placement estimate, SS) and keep it as it is:

* The data macros were clocked 13 to 58 ps after the mean register latency.
  Their inputs are the critical side (10 to 59 ps of setup slack against 54
  to 286 ps on their read paths), so the lateness helps them.
* The integrity macros were 22 to 54 ps late, with 527 to 547 ps on their
  inputs and 70 to 160 ps on their read paths, which keep enough after the
  lateness.
* The tag macros were 24 ps early, with 2 to 4 ps on their address inputs
  after the repair and 47 to 81 ps on their read paths. A later tag clock
  would move slack to the inputs but costs hold buffers on every address pin,
  and it is not done.
* The write merge runs from a data macro's read data back into the same
  macro, so it does not see its macro's latency.

Resets
------

Each reset port is active low and is synchronized in its own domain by two
flops, assertion as well as release, so every other flop sees the internal
reset as synchronous data on one edge. ``core_rst_n`` also passes a second
synchronizer of the same depth on ``clk_reg``, where the two pins are compared
for the chip reset. All other flops have a synchronous reset, because no ASAP7
scan flop has an asynchronous one. In ``test_mode`` the synchronizers are
bypassed and the ports drive the internal resets.

A chip reset is taken when both resets, as synchronized on ``clk_reg``, are low
at 4 ``clk_reg`` edges in a row. A flop on ``clk`` asserts it from the 4th such
edge and holds it while both stay low. It is the only reset of the AXI master's
register slices and burst tracker. The interconnect toward the host is reset
with a chip reset and runs on through every other reset, so any shorter overlap
of the two resets acts at the master as a core reset alone.

=========================  ======================================================
Reset                      Effect
=========================  ======================================================
``core_rst_n`` alone       Clients, pipeline, fill table, write-back buffer and
                           tracker, valid bits and core state are cleared.
                           Dirty data is lost. Registers and integrity macros
                           are left intact. The AXI burst tracker survives: it
                           finishes an open write burst with zero strobes,
                           drops read data and write responses of transactions
                           issued before the reset, and holds new reads and
                           writes until every read and write issued before it
                           has completed. Every W burst owed to an AW issued
                           before the reset is finished. Up to 3 beats already
                           in the boundary slice keep their data; every later
                           beat has zero strobes. A line whose cut burst
                           changed the host copy through a kept beat fails its
                           next check and is poisoned; one whose kept beats
                           match the host copy keeps its old data. After the
                           reset the core follows ``CTRL.ENABLE`` again.
``reg_rst_n`` alone        Registers return to their defaults. The core sees
                           ``CTRL.ENABLE`` clear and drains to its copied base.
                           A window initialization that runs continues to its
                           end and sets ``STATUS.INIT_DONE``.
                           With ``E`` the last ``clk`` edge at which the
                           synchronized register reset is asserted,
                           ``CHECK_FAIL_COUNT`` counts a failed check whose
                           last R beat is transferred at ``E - 3`` or later,
                           ``WB_ERROR_COUNT`` an error response whose B
                           handshake is at ``E - 1`` or later and
                           ``POISON_COUNT`` a poisoned line whose completion
                           has its T edge at ``E`` or later. Earlier events
                           are lost.
chip reset                 Both rows above, and the AXI master's slices and
                           burst tracker are cleared. Every transaction open at
                           the host is abandoned with the interconnect.
shorter overlap            Each reset acts as it does alone, and the AXI master
                           sees a core reset.
=========================  ======================================================

Minimum lengths, counted as rising edges with the port low:

* ``core_rst_n``: 4 edges of ``clk`` (two synchronizer stages and two edges
  of internal reset, so the pipeline and every handshake register see one).
* ``reg_rst_n``: 4 edges of ``clk_reg``.
* Chip reset: both low over the same 6 edges of ``clk_reg`` (two synchronizer
  stages and four counted edges). The chip reset reaches the AXI master at the
  6th edge, and its slices clear at the next ``clk`` edge. Both low over the
  same 4 or 5 edges is also taken as a chip reset, but the master is then
  cleared after the pins have risen.

A pin that changes within the setup and hold window of a ``clk_reg`` edge can
be taken at that edge or at the next. Both pins low together for 7 ``clk_reg``
periods (14 ``clk`` cycles) or more is therefore always a chip reset that
clears the master before the pins rise, and an overlap of 5 ``clk`` cycles or
less is sampled low together at 3 ``clk_reg`` edges at most and is never a
chip reset. The integration notes (Resets) rule out the lengths in between
and say what the chip must do at power-up.

No port accepts a transfer while the logic behind it is in reset: the client
ports' ``req_ready`` and ``rsp_valid`` are low from the third ``clk`` edge
with ``core_rst_n`` low through the second edge after its release, the AXI4-Lite ready and valid signals
follow the same rule in ``clk_reg`` edges, and the AXI master issues and accepts
nothing during a chip reset. In a core reset alone or a shorter overlap, the
master holds every VALID until its handshake and goes on taking R and B beats,
which the tracker drops.

Scan
----

Full scan uses 8 chains stitched by placement, with the ``clk_reg`` flops on
a chain of their own. Clock gates are ``hmb_clock_gate`` instances (ASAP7
ICG) with the test enable on ``scan_en``, used on the write-back buffer, the
response storage and the fill-table storage. In the RTL ``scan_in`` is
unread and ``scan_out`` is tied low, and the chains are added in the layout.

The block has two modes. In shift the tester drives both clock ports with its
100 MHz shift clock and holds the resets inactive. ``test_mode`` stays high
for the whole scan test, so the reset ports reach the flops directly and no
synchronizer stage holds them.

=======  ===========  =============  ===========================  ==================================
Mode     ``scan_en``  ``test_mode``  Resets                       Clock periods
=======  ===========  =============  ===========================  ==================================
func     0            0              free                         ``clk`` 1.0 ns, ``clk_reg`` 2.0 ns
shift    1            1              held at 1                    both 10 ns
=======  ===========  =============  ===========================  ==================================

The chains are built in the layout as follows:

* At the floorplan every flop is replaced by the scan flop of the same drive
  and Vt under the same name (``DFFHQNx1`` becomes ``SDFHx1``), with SE on
  ``scan_en``. ``DFFHQx4`` is kept out of synthesis because it has no scan
  twin.
* After global placement the chains are stitched by location. Chains 0 to 6
  take the ``clk`` flops in seven horizontal bands of equal count, chain 0
  the northmost. Chain 7 takes the ``clk_reg`` flops, so no chain crosses
  between the two clock trees and no lockup latch is needed.
* Each chain runs as a U from the west edge, east along the upper half of its
  band and back west along the lower half, so both of its ends lie near the
  scan pins.
* The flops behind one clock gate follow each other in the chain, placed as
  a group at their mean position along the U. A link between two gated
  subtrees, whose insertion delays differ by up to 160 ps, would otherwise
  need hold buffers. On the placement of the freeze netlist this cuts such
  links in chains 0 to 6 from 2,848 to 134 and lengthens the scan wiring
  from 33 to 46 mm.
* A chain never ends on a flop whose D comes straight from a port (the first
  stage of a reset synchronizer). Such a flop is moved to the head of its
  chain.
* The scan flop has only a QN output, so the chain inverts at every stage,
  and the patterns must allow for it. The last QN of each chain drives its
  ``scan_out`` bit through an ``AND2x2_ASAP7_75t_L`` whose other input is
  ``test_mode``, so ``scan_out`` is low in functional mode as in the RTL.

``scan_en`` has a load on every flop. The functional SDC holds it at 0, and
the resizer leaves a constant net alone, so the case analysis is released
just before ``repair_design``, which then buffers the net like any other.

Sizing and throughput
---------------------

``QUEUE_DEPTH`` is the number of slots per client port. Throughput holds at
any depth from 2 to 8 within the host latency bound below.

Host latency bound
~~~~~~~~~~~~~~~~~~

The host read latency ``L`` is counted from the AR handshake to the first R
beat, and the host write latency ``W`` from the later of the AW handshake and
the last W beat to the B handshake, both in ``clk`` cycles.

With every access a miss and every victim dirty, the fill rate of 125 lines
per 1000 cycles needs a new fill every 8 cycles. A fill-table entry is held
``L + 11`` cycles from its allocation to its free: the AR handshake 1 edge
after the allocation (the AR slice passes the AR register through while it
is empty), ``L``, 7 more beats, one edge in the slice, and the tag update's A
and T edges, the A edge being the edge at which the check result is
registered. A freed entry is allocated again 3 edges later, with read and
with write misses: the tag update's empty slot, the fill-woken hit, then the
parked miss, which for writes takes the cycle after the write hit. 8 entries
therefore hold the rate while ``L + 14 <= 64``, that is ``L <= 50``. The
fill-rate run of the testbench gives 125.0 lines per 1000 cycles up to
``L`` = 50 with dirty and clean victims, and 123.1 at 51 and 121.2 at 52.

A client slot is held about ``L + 22`` cycles at that rate (acceptance to
allocation, the fill, replay and response), so ``4 * QUEUE_DEPTH`` slots
hold the rate while ``L + 22 <= 32 * QUEUE_DEPTH``. At ``QUEUE_DEPTH`` 3 and
more the fill table binds and the bound is 50 cycles. At 2 the slots bind at
about 42 cycles. The fill-rate traffic on A0 built with ``QUEUE_DEPTH`` 2
gives 125.0 lines per 1000 cycles at ``L`` = 40 and 119.4 at 45, and built
with 3, 125.0 at 50. The workload uses 24 cycles.

The 8 write-back tracker entries bound ``W`` in the same way. An entry is
held from the allocation of the dirty victim to the integrity rewrite after
its write response, about ``W + 18`` cycles with the write channel at its
margin behind the allocations and up to ``W + 22`` when held-up copies put
it further behind, so with every victim dirty the rates hold while
``W <= 42``. In the fill-rate traffic of the testbench they hold up to
``W`` = 46 at ``L`` = 24 (120.4 lines per 1000 cycles at 47) and up to 45
at ``L`` = 47. With every victim dirty and ``L`` well inside its bound the tracker, not
the fill table, is the resource that paces new fills.

Port timing
-----------

A port budget is the part of the clock period spent outside the block, and
counts from the mean clock arrival at the registers. Every budget applies to
both directions, with a minimum of 0.

=====================================  ===========  ========  ========
Ports                                  Clock        func      shift
=====================================  ===========  ========  ========
``m_axi_*``                            ``clk``      450 ps    450 ps
``client*``                            ``clk``      400 ps    400 ps
``s_axil_*``, ``irq``                  ``clk_reg``  1.0 ns    1.0 ns
``scan_in[6:0]``, ``scan_out[6:0]``    ``clk``      0.5 ns    2.0 ns
``scan_in[7]``, ``scan_out[7]``        ``clk_reg``  0.5 ns    2.0 ns
=====================================  ===========  ========  ========

* The functional ports keep their func budgets in shift.
* A flop's SI input is timed whatever ``scan_en`` holds, so in func the chain
  ends keep half a ``clk`` period. In shift the tester's scan channels get a
  fifth of the 10 ns period.
* The resets have no budget. Each is bounded to 0.5 ns from its port to the
  first synchronizer stage, and hold is not checked on them, because a
  synchronizer samples them.
* Every input is driven by a ``BUFx2_ASAP7_75t_L``, the two clock ports by a
  ``BUFx4_ASAP7_75t_L``, and every output drives 4 fF.

Floorplan
---------

The die is 336.96 x 211.41 um and the core 334.8 x 209.25 um (1.6:1), inset
by 1.08 um (four rows) on every side so that the pins stay off the rows.

The core is derived from the freeze netlist so that the standard cells of the
scan netlist, the taps and the macros fill 46% of it at an aspect of 1.6:1.
The areas are read from the floorplan database after the scan swap and tap
insertion.

==================================  ========  ============
Item                                Count     Area (um2)
==================================  ========  ============
Logic and ties                      42,786    4,091
Scan flops (``SDFHx1``)             8,052     2,935
Taps and end caps                   9,800     286
Macros                              14        24,907
Total                                         32,219
==================================  ========  ============

At 46% the total needs 70,041 um2, which at 1.6:1 is 334.76 x 209.22 um. The
width is rounded to 6,200 sites of 0.054 um and the height to 775 rows of
0.27 um, which gives 334.8 x 209.25 um (70,057 um2) and a utilization of
45.99%. The die adds the 1.08 um inset on every side. A later change of the
netlist that moves the total by more than about 1,400 um2 takes the
utilization out of 46 +/- 2% and calls for a new outline.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The macros carry their pins on one edge in M4, so each faces its channel
with R0 or MY only. The first macro of every pair is mirrored (MY) and the
second is not (R0), which puts both pin edges in the pair's channel.

==================================  =============  ==========================================
Macros                              Size (um)      Place
==================================  =============  ==========================================
data, ``fakeram_256x128``           16.72 x 84.0   flush south from the west corner, pairs
                                                   0 to 3 in order
integrity, ``fakeram7_2048x39``     20.33 x 166.6  flush south, east of the data row, as two
                                                   pairs
tag, ``fakeram7_64x21``             5.51 x 11.2    one pair centred on the core, 40 um above
                                                   the data row
==================================  =============  ==========================================

=========================================  ==============  =====================================
Gap                                        Size (um)       Use
=========================================  ==============  =====================================
data channel, inside a pair                22.0            the pair's row logic
integrity channel, inside a pair           13.338          check and rewrite logic
tag channel                                10.0            tag compare
between pairs, back to back                1.0             absorbs the snap of each macro to
                                                           the routing tracks
row halo around every macro                2.0             keeps the macro pins reachable
soft blockage at a data channel's mouth    22.0 x 6.0      kept free at global placement
=========================================  ==============  =====================================

The macro row spans the core. Four data pairs of 2 x 16.72 + 22 um and
1 um after each take 225.76 um, and the two integrity pairs take the rest:
their channels get what is left after 4 x 20.33 um of macros and the 1 um
between the pairs, rounded down to the 0.054 um site, so the last macro ends
0.04 um short of the core's east edge. The integrity macros leave 42.6 um
above them. With 15 um data channels and 8 um integrity channels, the
global-route map of the placed design showed the congestion in the data
channels and north of them, while a 37.7 um strip east of the integrity row
stayed empty; the wider channels took the total global-route wire length
from 756,705 to 720,633 um and M5 from 10.3% to 8.6% (runs record, closure
trials).

Every wide bus leaves a data channel at its north end, where the row logic
meets the pair mux. The soft blockage keeps global placement from filling
the mouth, so the wires can fan out. It must stay soft, because the
legalizer counts the taps under a hard or partial blockage as off row.

Pins
~~~~

North and west carry every pin. South and east have none, because the flash
channel controllers abut there. A port that belongs to neither edge stops the
flow.

* North: the wide interfaces in the order of the north pin file
  (``flow/north_pins.txt``), host AXI first, then clients 0 to 3, west to
  east. The pins are spread evenly between 2 um inside the core corners and
  alternate between M5 and M7. The pitch must be at least 0.25 um, and the
  1,090 pins get 0.30 um.
* West: from north to south the groups ``s_axil_*``, ``irq``, the resets,
  the clocks and the scan pins (``scan_en``, ``test_mode``, ``scan_in``,
  ``scan_out``), each group in dictionary order. They are spread from 2 um
  below the core top down to 15 um above the data row, and alternate
  between M4 and M6.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

One VDD and one VSS net cover the core and the macros. The M8 and M9 straps
are the block's supply pins. Signal and clock routing stop at M7.

=======  ===============  ==============  ==========  ========================================
Layer    Width (um)       Pitch (um)      Direction   Use
=======  ===============  ==============  ==========  ========================================
M1, M2   0.018            0.54            rows        cell rails
M5       0.12             5.4             vertical    core straps, VDD and VSS 0.072 um apart
M6       0.288            5.4             horizontal  core straps, 0.096 um apart
M7       0.544            10.8            vertical    vias from M6 to M8, 0.512 um apart
M8       1.6              7.2             horizontal  supply pins, 1.6 um apart
M9       1.6              7.2             vertical    supply pins and feed points, 1.6 um
                                                      apart
M5       0.12             4.0             vertical    over each data and integrity macro,
                                                      tying its M4 rails to M6
M5       0.12             0.768           vertical    over each tag macro, tying its M4
                                                      rails to M6
=======  ===============  ==============  ==========  ========================================

* pdngen cannot stack vias from M6 straight to M8, so the M7 straps carry
  them. They take about 10% of the M7 width; signal routing used 4.4% of M7
  at global route in run R10.
* M8 and M9 carry no signals, so their straps are dense. With M7, M8 and M9
  all at 21.6 um, run R10 measured 5.66% drop on VDD and 5.43% on VSS. On
  the same layout with only the grid redrawn as in the table, sign-off's IR
  check gives 1.62% on VDD and 2.12% on VSS (run record Grid and ECO trials
  on R10; a trial, not a layout run). On R11's layout with the grid
  redrawn, feeding at the strap crossings took VSS from 2.08% to 1.59% and
  VDD from 1.62% to 1.59%, both worst at tag macro 0 (runs record, closure
  trials).
* The tag macros are 5.5 um wide. Sign-off puts a macro's current on one
  node of its rails, and with the 4 um pitch each tag macro had one strap
  per rail; its node was the worst point of the grid. The tag macros have
  their own grid with M5 straps every 0.768 um.
* The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias one of
  0.114 um, because the default via arrays break the V6 and V8 spacing rules.
* The M1 and M2 rails are joined by a via every 1 um. The default array of
  a via every 0.06 um gave 4.3 million vias, which the detailed router keeps
  in every region it works on. With the sparse vias its memory at a fifth of
  the first pass fell from 24 GB to 14 GB on R10's global route, and the
  sign-off IR drop rose by 0.04% of VSS.
* The M5 straps over a macro stay 1 um clear of its edges, where its M4 rails
  end.
* The platform gives M8 and M9 no resistance, which stops the flow's grid
  analysis (PSM-0021), so the flow sets one. Sign-off uses the kit's own
  values.

Static IR drop is judged on the power of the workload run in func at the
typical corner (TT, 0.7 V), where the SRAM views and the macro powers of the
requirements apply. The limit of 2.5% per rail is 17.5 mV. It covers the
block's own grid from its feed points to the cell rails. The bumps, the
package and the chip's wiring above the block are not part of it.

A grid fed over every top strap would show almost no drop, so we feed it
where the chip's bumps would. The chip's bump pitch is not given yet, and we
assume the following, which chip integration must confirm:

* Each rail has a bump every 43.2 um along every sixth one of its M9
  straps (every 43.2 um across), so 8 of its 46 or 47 straps carry bumps.
* The VSS columns lie on the VSS straps between the VDD columns, and the
  VSS rows lie 21.6 um above the VDD rows. The two rails then form a
  staggered array with about 30 um between the nearest bumps of opposite
  rails.
* The first VDD column is the westmost VDD strap, and the first VDD row lies
  a quarter pitch (10.8 um) above the core's south edge.
* A bump lands where its M9 strap crosses the nearest M8 strap of its rail,
  so a feed point is the middle of that crossing's via array, at most 3.6 um
  from the lattice position. The analysis joins each stretch of M9 between
  two crossings only to the crossing above it. A point between crossings,
  as on every VSS row of the unsnapped lattice, then fed the grid through
  about 1 ohm of M9, and the VSS drop averaged 4.74 mV against 1.40 mV on
  VDD with symmetric straps and vias.

The straps without bumps draw from the M8 straps, which cross them every
7.2 um. This gives 40 feed points per rail, 8 columns of 5, one for every
1,750 um2 of core. The macros alone draw 21.8 mW (31 mA at 0.7 V), and the
workload run gives the rest. The points stand in the sign-off
configuration, and ``flow/power_sources.py`` writes them from the floorplan
database. It must be run again after a change of the outline or the grid.

Design decisions
----------------

* A read hit owns only its D edge. The R edge of a read is free for fill
  beats and copies, because the macro's output is registered at that edge
  before a write can change it.
* A parked slot replays on any freed fill-table or tracker entry, not on the
  one it needs. A replay that still cannot proceed parks again.
* Error counters are 16 bits and saturate.
* In test mode the reset ports drive the internal resets directly, so one
  edge of a reset port low is enough to reset its domain. A chip reset still
  needs both ports low at 4 ``clk_reg`` edges in a row.
* In the first cycle of a reset every ready and valid at the client ports and
  the AXI4-Lite slave is forced low, before the reset has reached the rest of
  the logic. The AXI master does this only in the first cycle of a chip reset,
  when the interconnect is in reset too, because AXI4 lets a VALID fall before
  its handshake only in reset.
* One port streaming hits to one line gets at most one every two cycles,
  because a slot counts as finished only once it has passed T.
* The AR and AW register slices survive a core reset and every shorter
  overlap of the two resets. A transaction already presented to them counts
  as issued before the reset, and the hold after the reset covers re-reads
  too.
* The integrity macros are reached by one access per cycle over all four.
  The priority is a rewrite after a write response, then a sequence-tag read
  for a write-back, then an expected-entry read for a fill, lowest entry
  first.
* Clock gates sit on every write-back buffer slot, every fill-table entry,
  and each entry's CRC accumulator and expected entry, as well as on each
  client port's response storage.
* Parked requests are retried on any freed resource. With more than four
  contended lines in one set across ports, a port's replays could be passed
  over for good, and five lines of one set with a short host latency once
  evicted every fill before its own waiters were looked up, so that no
  response came at all. Slots woken by their own fill now go first, and the
  replay priority stays with a port whose parked replay parks again (see
  Hit pipeline).
* With that rule a request is answered within (4 x ``QUEUE_DEPTH`` + 1)(L +
  40) + W + 40 cycles when the host returns no errors, where L and W are the
  longest host read and write latencies (see Host latency bound). A fill
  always serves the requests that joined it. Every release of a fill entry,
  way or tracker entry presents the slots parked for it to the arbiter before
  a new request can see it: a completion through its wake at the grant and
  the empty slot after it, a tracker entry through the wake at its write
  response, two edges ahead of the free. Other lookups can still reach T
  first, but from the third park of a port's replays with the replay
  priority for a full tracker, with no lookup of that port passing T in
  between, freed tracker entries are kept for it (see Misses and parking). Replays go ahead of new requests, and a port gets the
  replay priority after at most three others, so a parked request passes T
  within 4 x ``QUEUE_DEPTH`` releases that it can use. The 40 cycles allow
  for the pipeline and the write-back of a dirty victim. This is an
  argument, not a proof. The ``starve`` test of the testbench runs five to
  twelve lines of one set from every port, with short, long and random host
  latency and in-order, reversed and random response order, and fails a
  request that waits longer than this bound.
* In B0 and B1 a fill also serves the requests that joined it, because a
  forced lookup keeps off a held way, also after a forced lookup has
  allocated the completed entry again, and a lookup refused for it is woken
  when the fresh state ends (see Fresh ways). The wakes and the replay
  priority work as in A0, and freed fill-table entries, ways and tracker
  entries are kept as Kept entries describes. The count of releases above does
  not carry over as it stands. Forced grants can take a release ahead of a
  parked replay at each of the first three counted parks of its port, and
  again after any lookup of that port hits or waits for a fill, because that
  ends the keep and restarts the count while the parked replay still waits.
  A port can also take the keep while another port holds the replay
  priority, and its replay can then wait for its own forced win. For B0 and
  B1 the bound therefore rests on the argument for A0 and on the bench. The
  ``starve`` test runs on both with the arbiter monitor bound in, and its
  tracker trials hold the tracker full at ``W`` = 42 and ``W`` = 60.
  Directed test 20 holds the fill table full while one port waits alone, and
  it fails on B1 without the wider keep.

ECO provisions
--------------

The B0 stepping adds two functional ECOs to the routed A0 database, the
starvation cap (ECO1) and the first-failure capture (ECO2). Each is a script
on that database. Its RTL and testbench changes are patches that the build
applies to a copy of the A0 sources, so A0 still builds from its own. An ECO
adds or moves at most 300 cells, the clock tree and the placement of every
other cell stay as they are, and new flops join existing clock leaves and
scan chains.

A0 already has what the two ECOs need at their boundaries:

* Each client port chooses its own candidate slot (replays first, oldest
  first, same-line rule), and the arbiter only chooses the port, so the
  grant rules of ECO1 stay inside ``hmb_arbiter``. The held ways of ECO1
  sit in the tag pipeline, which takes the end of the fresh state from the
  arbiter and gives back whether a way is held.
* ``FIRST_FAIL`` (0x028) is decoded by ``hmb_regs`` and reads zero.
* The fill check takes one fill-table entry per cycle. Its last stage
  registers the entry and its result (``check_done``, ``check_done_entry``,
  ``check_pass``), from which the fill table already decides, with the
  entry's re-read count, whether the failure is final. The line index that
  the check folds into the CRC (``fill_line[check_request_entry]``) is one
  stage earlier, and ECO2 registers it beside the result.

Both ECOs add only ``clk`` flops, which join the ``clk`` chains 0 to 6.

B0 changes
----------

Starvation cap (ECO1)
~~~~~~~~~~~~~~~~~~~~~

In A0 a port can lose arbitration for as long as other ports keep replays
coming, because every replay goes ahead of every new request. ECO1 bounds
this. A port requests in a cycle in which it presents a candidate slot to
the arbiter (``cand_valid``), which is a new request or a replay that the
same-line rule lets through. A client grant is the grant of a port's
candidate. Each port gets a 3-bit loss counter and a pending-win flop, which
together hold the nine states from no loss to eight losses.

* A loss is a cycle in which the port requests and another port gets the
  client grant. A port that presents a new request loses to every replay of
  another port, and a port that presents a replay loses to the replay that
  the round-robin picks ahead of it.
* A cycle without a client grant leaves the count as it is. Such a cycle
  grants a tag update or poison completion, or nothing (the empty slot after
  a tag update, a cycle after a write that grants no lookup, or a hold-back
  for a waiting fill beat or victim copy). A walk operation is granted only when no port requests.
* The count restarts at zero in a cycle in which the port is granted, and in
  every cycle in which it does not request. A port whose slots all wait on a
  fill, are parked, or are held back by the same-line rule does not request,
  so its count starts again when one of them becomes a replay.
* The eighth loss in a row sets the pending win. The port then takes the
  next client grant, or, when other wins are pending, its turn among them in
  the round-robin order given below, whatever the replays, the fill-woken
  slots, the replay priority and the round-robin pointers of A0 would pick.
* A core reset clears every count and pending win. A register reset leaves
  them alone.

The forced grant changes only which port is granted, in a cycle in which A0
grants some port. The port's own rules still choose the slot, so accesses of
one port to one line stay in request order while replays compete. A slot is
not a candidate while an older slot of its port and line is unfinished (see
Ordering), whichever port wins. The pipeline model checks B0 with a threshold
of one loss (see Pipeline model in Protocol models), and its mutant that forces
the port's oldest new request instead finds a read that passes the older
write of its port.

Passing over the replays of other ports does not disturb ordering, because
accesses of different ports to one entry take effect in the order in which
they pass T, and the order of replays is free. A replay that was passed over
can find its freed entry taken by the forced request. It then parks again
and is woken at the next free, like any parked slot.

A forced lookup can get a retry result in T, when it hits in the cycle after
a fill-woken write or when it would allocate while another port holds the
keep (see Kept entries). The retry uses up the win like any grant. The
count restarts, the slot is presented again as a replay two cycles later,
and the port needs eight new losses before its win is pending again. The rule
that a pending win takes the next client grant therefore holds, and a kept
resource stays with the port that it is kept for.

The pending win never takes a cycle in which a tag update or poison
completion is ready, the empty slot after a tag update, a cycle after a write
that grants no lookup, or a hold-back. In the cycle after a fill-woken write
it is granted as any lookup would be there, and T returns it to replay if it
hits. The tag word merge, the spacing between a write and the next read
of its data macro, and the 7-cycle bound on a waiting fill beat or victim
copy therefore hold as in A0, and no fill-table entry waits longer for its
completion. Completions cannot hold a port back for long either. Only a
client lookup allocates a fill-table entry, so at most eight completions
come between two client grants.

When several ports hold a pending win, they are granted in the round-robin
order of that cycle, which starts at the port that holds the replay priority
or at the replay pointer if any port presents a replay, and at the
new-request pointer otherwise (see Hit pipeline). The pointers and the
replay priority move as for an ordinary grant to the same port.

A port that wins needs eight new losses before it is pending again, so while
one port waits with its win pending, every other port takes at most one
grant. A requesting port therefore sees at most eight client grants to other
ports before its win is pending. The port that took the eighth of them has
just restarted its count, so at most two more ports are pending ahead of it.
It is granted by the eleventh client grant from the first cycle in which it
requests, or by the ninth when no other port is pending. A proof on the
arbiter alone, with free inputs, finds no run with more than ten client
grants to other ports. Cycles without a
client grant are not counted. A granted request can still park and replay,
so ECO1 bounds the grants that a port waits for, not the time to its
response, which the bound of the design decisions covers.

Fresh ways
^^^^^^^^^^

A forced grant can put a lookup ahead of the slots that a tag update has just
woken. If that lookup missed in the same set, it could take the filled way as
its victim, because a fill does not move the pseudo-LRU tree, and the woken
slots would then miss again. Repeated in rounds, this kept one read waiting
past the response bound in B0 and B1 (the starved read of the testbench).
ECO1 therefore holds the filled way for the woken slots:

* At the T edge of a tag update that writes its tag, the tag pipeline holds
  the way (``held_way``) and records the set (``held_set``). The fill-table
  entry is freed as in A0 and can be allocated again at once.
* The fresh state lasts while a way is held. It ends at the end of a cycle
  in which no port presents a fill-woken slot, except the cycle right after
  a completion grant or after the grant of a write that no fill woke, before
  the woken slots show. Every held way is then released.
* A held way is reserved in the recorded set, as if its fill were still in
  flight. When a tag update of another set comes while a way is held, a
  flag (``held_sets``) is set, and from then on the held ways are reserved in
  every set until the fresh state ends.
* A lookup that parks while a way is held may have been refused only because
  of that way, so the end of the fresh state raises a wake in that case. The
  woken slots are presented two cycles later, and no new request is granted
  in the cycle in which the fresh state ends or in the next, so none can take
  the way before them. Forced grants and replays are granted as usual in
  those cycles.

Outside a forced grant, only fill-woken slots are granted while a woken slot
is presented, and they hit. The lookup in the cycle after a fill-woken write
is granted only once no woken slot is presented, and the fresh state ends
in that cycle, so it reaches T with no way held. A lookup that a held way can
turn away is therefore a forced one, and without a pending win B0 behaves as
A0. The grants and their order are those of the rules above in every case.

The hold belongs to the set and way, not to the fill-table entry, so a forced
lookup that allocates the freed entry again for another line leaves the way
held. One set is held exactly. The ways of two sets are held together only
when a second tag update is granted before the slots that the first one woke
have all been granted. A forced lookup in a third set can then take another
victim, or park when no way is left, and it is woken with the others. The
hold costs 11 flops in the tag pipeline (four held ways, the set and the
flag) and one more term in the reservation of each way in T, beside A0's
reservation by the fill-table entries in flight. A copy of the set and way of
every entry would cost 64 flops and eight more set compares in T.

We chose this over other ways. Putting the fill-woken slots ahead of a
pending win ends the failure but breaks the cap's rule that a pending win is
granted ahead of every port without one. Holding completions back while a
forced lookup is presented, or while a fill round runs, leaves a port that
becomes pending in the middle of a fill round free to take the way, or
changes the order in which each port's woken slots are granted. A fill that
moves the tree is an A0 change, and the tag updates of other fills in the set
can point the tree back at the filled way. Keeping the completed entry out of
allocation until the fresh state ends would also keep the filled way, but a
forced lookup would then park whenever every free entry is one of them, which
lowers the fill rate. Holding the ways in every set from the first tag update
turns away so many forced lookups that B1's workload fell below 125
write-backs per 1000 cycles (record Layout of the mended RTL, runs R36 and
R37).

Kept entries
^^^^^^^^^^^^

A pending win goes ahead of the slots that a release wakes, the one with the
replay priority included. With three ports streaming misses that hold the
fill table full, one of them is pending at almost every tag update in B1, so
its new request took every freed fill-table entry, and a fourth port's parked
write waited until the streams ended. ECO1 therefore widens the keep of
tracker entries (see Misses and parking) to every resource that a lookup
allocates:

* A park of a lookup with the replay priority is counted when its line is
  neither under write-back nor in a fill, and the lookup finds the fill
  table full, no way that can be reserved, or a dirty victim with the
  tracker full. A0 counts only the last case.
* From the third counted park of a port until one of its lookups hits or
  waits for a fill, a lookup of another port that would allocate gets a
  retry and allocates nothing, whatever its victim, forced lookups included.
* One port holds the keep at a time, and the count and the end of the keep
  are as in A0, on the same flops.

The kept port is woken at every release and is the only port that can
allocate, so its parked replay allocates once its lookup finds a fill-table
entry, a way and, for a dirty victim, a tracker entry free. Any lookup of the
kept port that hits or waits for a fill ends the keep, a fill-woken slot or a
younger request of the port included, and its count then starts again while
the parked replay may still wait. The keep goes to the port whose third
counted park it is, so it can start while another port holds the replay
priority, when that park was granted before the other port took the priority.
The kept port's replay then goes after that port's replays in the replay
round, and it is granted at the latest by its own forced win.

The keep holds back other ports' misses in every set, also while the kept port
waits for a way in a set whose ways are all reserved and a fill-table entry is
free. Where ports contend for one set this lowers the fill rate, which we
accept because the keep is taken only after three parks. The
``review +fill_rate`` runs, whose misses spread over the sets, keep 125 line
fills per 1000 cycles up to L = 50 on B0 and B1. The pipeline model has the
wider keep in its B0 runs, but it takes the keep at the first counted park and
has no held ways, so it shows that the keep is safe and ends,
not that it is needed.

ECO1 adds 19 flops next to the arbiter (the loss counts, the pending wins and
the fresh wake) and 11 in the tag pipeline (the held ways). Its RTL keeps
A0's reservation of ways, A0's client result and A0's allocation as nets of
their own (``reserved_fill``, ``client_kind_open``, ``allocate_open``,
``fill_alloc_open``), and the held ways and the wider keep each add one term
to them. The patch of the routed A0 layout then reuses A0's logic for these
and adds 246 cells, the 30 flops and 216 gates, with none moved (run R39).

First-failure capture (ECO2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A final failure is the failed check of a fill's third read, its second
re-read (see Fill and check), either a CRC or sequence-tag mismatch or a
beat whose ``RRESP`` was not OKAY. A failed check that is read again is not
a final failure. The check result is registered one edge after the check
starts, and the failure is captured at the next ``clk`` edge, at which the
result takes effect, called F below. When the last beat leaves the R slice
at the edge after its handshake and the expected entry is already in, F is
3 edges after that handshake. The check takes one entry per cycle, so two
final failures never fall on one edge, and the capture follows the order of
the final checks.

The entry asks for its completion in the cycle in which the result is being
registered (see Fill and check). With nothing else ready at the arbiter the
completion is granted in that cycle, so its A edge is F - 1 and its T edge,
where the entry is freed and the poison event for ``POISON_COUNT`` and
``IRQ_STATUS.POISON`` is raised, is F. The empty slot after a tag update or
another completion, or a completion that already waits, delays it to a later
T edge. Waiting completions are
granted lowest entry first, so two lines that fail on nearby edges while
completions are held back can get their poison completions and error
responses in the opposite order to their final failures. For a request that
waits on the line while its port has no other response outstanding,
``rsp_valid`` and ``rsp_error`` rise at T + 1, which lets the testbench
place F in either phase of ``clk_reg``.

The capture is the ``FIRST_FAIL`` register of the interface specification.
It is held in 15 flops on ``clk`` in ``hmb_regs``, and the line comes from
13 flops on ``clk`` beside the check result in ``hmb_integrity``. At a final
failure with ``VALID`` clear, ``LINE`` takes the line index in the window
(``line[12:0]``) and ``VALID`` is set. With ``VALID`` already set,
``OVERFLOW`` is set and ``LINE`` is kept.

The flops are written at the failure's own edge, so no failure is ever in
flight between the clocks. ``clk_reg`` is divided from ``clk`` and every
path between the two is timed (see Clocks), so the AXI4-Lite read data
register on ``clk_reg`` samples the flops directly, on a path of one ``clk``
period like the event counts of A0. A clear is a ``clk_reg`` write strobe.
By the rule for such strobes it is taken on one ``clk`` edge only, the shared
edge at which the write takes effect, which is the edge at which ``BVALID``
rises. Holding the line in the core until a shared edge, as the counts are
held, would cost another 13 flops and gain nothing.

The clear, and what a read or clear at the capture's edge sees, are given
with the register map of the interface specification. The phase of F then
gives these edges:

=========================  ==========================================
F                          First read that returns the capture
=========================  ==========================================
a ``clk_reg`` edge         ``RVALID`` at F + 2. A read with ``RVALID``
                           at F returns the old value, and a clear
                           with ``BVALID`` at F leaves the capture in
                           place.
between ``clk_reg`` edges  ``RVALID`` at F + 1. A clear with
                           ``BVALID`` at F + 1 removes it.
=========================  ==========================================

``POISON_COUNT`` counts the failure and ``IRQ_STATUS.POISON`` is set at
T + 4 when T is a ``clk_reg`` edge and at T + 5 otherwise. With T at F
that is F + 4 when F is a ``clk_reg`` edge and F + 5 otherwise. The capture can therefore be read before the same failure
raises the interrupt, so an interrupt handler always finds it.

=================  ===========================================================
Reset              ``FIRST_FAIL``
=================  ===========================================================
``core_rst_n``     Kept. No failure is captured at an edge at which the
alone              synchronized core reset is asserted. At the first such edge
                   the check result flops still hold their result, so the
                   capture is enabled only while the synchronized core reset
                   is inactive. A clear or read in progress completes, since
                   the shared edge comes from flops that no core reset
                   touches. A failure captured before the reset stays
                   captured, even when the reset clears its fill-table entry
                   before the poison completion. After a core reset first seen
                   at an edge from F + 1 to T + 2 no request gets
                   ``rsp_error`` for the line, since ``rsp_valid`` is held low
                   while the synchronized core reset is asserted. With the
                   reset first seen at T + 3 or later, a request whose port
                   has no other response outstanding and holds ``rsp_ready``
                   high gets it at T + 2. The core drops an event that it has
                   not yet handed to the register block, so after a core reset
                   first seen from F + 1 to T + 1, or to T + 2 when T is not a
                   ``clk_reg`` edge, ``FIRST_FAIL`` holds a failure that
                   ``POISON_COUNT`` never counts and that raises no interrupt.
                   We keep such a capture because the line did fail its final
                   re-read.
``reg_rst_n``      Cleared. The synchronized register reset acts as a clear at
alone              every ``clk`` edge at which it is asserted, from the ``clk``
                   edge before the first ``clk_reg`` edge that resets the
                   register block to the last one. A failure with F at the
                   last edge is captured after that clear, as at a write
                   clear, and stays. ``POISON_COUNT`` counts the failures
                   whose T is at or after the last edge. With nothing else
                   ready at the arbiter T is F, so these are the failures
                   that ``FIRST_FAIL`` holds. A failure whose completion is
                   delayed past the last edge is counted and not held. A
                   read or clear in progress is abandoned with its
                   AXI4-Lite transfer.
both together      Cleared. No failure is captured while the core is in reset.
=================  ===========================================================

ECO2 adds 28 flops and an estimated 35 gates, including the read mux input
and the final-failure select, next to the register block and the fill
check.

Directed tests
~~~~~~~~~~~~~~

These tests run on the B0 RTL and netlist. Grants are client grants, edges
are ``clk`` edges, F is the edge of a final failure and T the T edge of its
poison completion, which is F unless the case says otherwise.

==  ============================================  ============================================
#   Case                                          Expected result
==  ============================================  ============================================
1   Port 0 presents one read while ports 1 to 3   Grants 1 to 8 go to replays, so seven losses
    present four replays each (slots parked on a  do not force a grant. Port 0's read is grant
    full fill table, then woken), once with the   9, or grant 10 when the round starts at port
    replay round starting at each port            1, where port 3 has also lost eight times and
                                                  comes first. The replays follow.
2   As case 1, with port 0 holding a write to     The write is granted by grant 9. The read is
    line X waiting for replay and a younger read  granted only after the write has passed T,
    of X                                          and returns the written data.
3   Ports 0 and 2 start to request in one cycle   Both are pending after grant 8. Grants 9 and
    while ports 1 and 3 present replays for at    10 go to ports 0 and 2 in round-robin order
    least 10 grants                               from the start of the replay round.
4   Port 0 pending in a cycle in which a tag      The tag update is granted first and the next
    update is ready                               cycle is empty, with no loss counted. Port 0
                                                  takes the following client grant.
5   Core reset while port 0 is pending            Every count is zero after the reset, and
                                                  grants follow the round-robin of A0.
6   Every B0 run (testbench assertion)            No requesting port sees more than 10 client
                                                  grants to other ports before its own.
7   F at a ``clk_reg`` edge, no earlier capture,  The first read returns zero, the second
    a read with ``RVALID`` at F, and in a second  ``VALID`` and ``LINE``. ``POISON_COUNT``
    run one with ``RVALID`` at F + 2 (one read    counts the failure at T + 5.
    takes three ``clk_reg`` cycles, so
    ``RVALID`` rises at most every 6 edges)
8   F between ``clk_reg`` edges, read with        The read returns ``VALID`` and ``LINE``.
    ``RVALID`` at F + 1                           ``POISON_COUNT`` counts it at T + 4.
9   Two more lines fail later, the first of them  ``OVERFLOW`` is set after the first of them,
    the captured line again                       ``VALID`` and ``LINE`` are unchanged.
10  After a capture with ``OVERFLOW`` set, a      The register holds ``VALID`` and the new
    clear with ``BVALID`` at F, F at a            ``LINE`` with ``OVERFLOW`` clear. The read
    ``clk_reg`` edge, read with ``RVALID`` at F   returns the value from before both.
11  F between ``clk_reg`` edges, clear with       The register reads zero. ``POISON_COUNT``
    ``BVALID`` at F + 1                           counts the failure.
12  Write to ``FIRST_FAIL`` with no strobe set    Nothing changes.
13  Core reset after a capture, and a core reset  ``FIRST_FAIL`` keeps the line every time.
    first seen at each edge from F + 1 to T + 3,  ``POISON_COUNT`` counts it only for a reset
    in both phases of ``clk_reg``                 first seen after T + 2, or at T + 2 when T
                                                  is a ``clk_reg`` edge. No request gets
                                                  ``rsp_error`` for a reset first seen up to
                                                  T + 2, and the read gets it at T + 2 for
                                                  a reset first seen at T + 3.
14  Register reset alone after a capture, with    ``FIRST_FAIL`` reads zero, or holds the line
    failures from before the reset to after its   with ``VALID`` set when F is at the last
    release                                       edge of the reset or later. ``POISON_COUNT``
                                                  counts the failure when T is at that edge
                                                  or later, which is the same failures.
15  Both resets after a capture                   ``FIRST_FAIL`` reads zero.
16  Core reset first seen at F, in both phases    Nothing is captured. ``POISON_COUNT`` does
    of ``clk_reg``                                not count the failure, and no request gets
                                                  ``rsp_error``.
17  Core reset of minimum length, first seen at   The clear takes effect at the ``BVALID``
    each edge from the AW and W handshakes of a   edge, and the read returns the register as
    ``FIRST_FAIL`` clear to ``BVALID``, and from  at its ``RVALID`` edge. Both transfers
    the AR handshake to ``RVALID``, with a line   complete.
    captured
18  Register reset of minimum length, first seen  The transfer is abandoned. A read accepted
    at each ``clk_reg`` edge of the transfers of  at the first ``ARREADY`` after the reset
    case 17                                       returns zero.
19  Lines X and Y fail their final re-reads at    In both runs ``FIRST_FAIL`` reads ``VALID``,
    consecutive edges, X first, with Y in the     ``OVERFLOW`` and ``LINE`` = X, and
    lower fill-table entry. In the first run the  ``POISON_COUNT`` counts both failures. In
    last beats of a passing fill, X and Y arrive  the second run Y's error response comes
    on consecutive edges. In the second the last  before X's.
    beats of passing fills Z and V and of X and
    Y arrive at R, R + 2, R + 3 and R + 4. The
    empty slot after V's tag update holds back
    X's early request, and Y's early request
    goes ahead of X's result, so that Y's is
    granted first
20  Every way of every set is dirty. Ports 0, 2   Every request of port 1 is answered within
    and 3 present write misses to new lines       the response bound of the design decisions
    with a request always waiting, so the fill    while the other ports go on streaming.
    table stays full. Port 1 presents one
    request at a time to new lines and waits a
    random time after each response. Port 1
    writes at L 24, W 24, reads at L 24, W 24
    and writes at L 44, W 40, for 12,000 cycles
    each, with host latencies of exactly L and W
==  ============================================  ============================================
