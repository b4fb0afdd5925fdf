Protocol models
===============

We checked the two Murphi models of the miss and eviction protocol with Rumur
2025.02.02 (Debian package), verifiers generated with ``--threads 4`` and
compiled with ``cc -O2 -mcx16``. All figures come from ``make model`` and
``make model-mutants`` on the development machine, with one model running at
a time.

Results
-------

======================  ==========  ===========  ========  ========  ===========
Model                   States      Rules fired  Wall      Peak RSS  Result
======================  ==========  ===========  ========  ========  ===========
host_protocol           12,075,708  44,338,391   122 s     496 MB    no error
pipeline (A0)           3,042,636   6,461,604    129 s     181 MB    no error
pipeline (B0, ECO1)     3,331,838   6,824,994    148 s     252 MB    no error
pipeline_keep (A0)      5,605,744   12,066,040   45 s      277 MB    no error
pipeline_b0_keep (B0)   6,046,162   12,566,754   49 s      294 MB    no error
pipeline_b0_fill (B0)   2,124,338   4,364,940    92 s      137 MB    no error
pipeline_reread (A0)    9,803,017   21,057,686   65 s      480 MB    no error
pipeline_poison (A0)    9,039,507   19,405,262   67 s      454 MB    no error
======================  ==========  ===========  ========  ========  ===========

These are the runs of the models with the wider keep of ECO1 (see the last
section), made with ``MODEL_THREADS=4`` one after the other, beside a flow
run. ``pipeline_keep`` and ``pipeline_b0_keep`` have four lines,
``pipeline_b0_fill`` has one fill entry, and ``pipeline_reread`` and
``pipeline_poison`` have one failing read per run. ``pipeline_b0_fill`` has
the liveness property, the other four do not.

About 20 s of the A0 and B0 runs is the state search. The rest is the
liveness proof. Every cover was hit, among them ``reset after 3 of 8 W
beats``, ``cut-off line poisoned``, ``stale host line poisoned``, ``error
write response``, ``beats of two fills interleave``, ``victim copy held
back``, ``fill beat held back``, ``fill beat waits for the victim copy``
(pipeline), ``fill beats wait for the victim copy`` (host), ``tag update
beside a valid way`` and the covers of the fill turn listed in the last
section.

The longest wait of a victim copy is 7 cycles, the hold-back threshold of 4
plus the 3 cycles the pipeline needs to empty. With the copy's bound at 6 the
A0 model fails (``victim copy starves``), and at 7 it passes. A fill beat now
waits at most 4 cycles in the model, which fails with the beat's bound at 3
(``fill beat starves``) and passes at 4. With two beats per line only the
last beat of a fill shares a macro with hits, and a held last beat asks for
its completion early, which takes the arbiter's slot and the empty one after
it and so breaks the write stream that held the beat for 7 cycles before.
Earlier beats of an 8-beat fill have no such request, so their bound of 7
rests on the bench.
In the B0 run the cover ``forced win`` was hit, so ECO1's forced grant was
exercised, and same-port order held.

Cutting the models down
-----------------------

The first host model had 2 ports of 2 slots with no limit on outstanding
requests, 8 beats per burst, 2 tracker entries and a liveness property. It
had explored 35 million states after 600 s with 3 million still queued, so
we stopped it. We then moved the tag update into the passing check, sent the
W burst as one step (the reset still cuts it after any beat), cut the R burst
to its first and last beat, allowed 2 requests outstanding, one tracker entry
and one error response per run. The liveness proof alone on the cut model
ran for more than ten minutes, so it was replaced by three invariants (a
waiting slot has its fill, a parked slot has a reason to wait, a stale
transaction is still outstanding) and Rumur's deadlock check.

The first pipeline model followed the data of every entry. One request at a
time gave 243,000 states against 192 with reads only, and 2 ports of 2 slots
passed 44 million states in 300 s. We now follow the data of one entry of one
line (lines are a scalarset), let clients use entry 0 of a line, and allow 2
requests outstanding. Three requests still gave more than 100 million states.

==================  ===============================  ==================
Model               Before                           After
==================  ===============================  ==================
host_protocol       over 35 M states, stopped 600 s  11.3 M, 178 s
pipeline            over 44 M states, stopped 300 s  2.6 M, 142 s
==================  ===============================  ==================

Counterexample against the specification
----------------------------------------

The first complete pipeline run failed the invariant ``parked slot has a
reason to wait``. The specification says a parked slot waits until a
fill-table or tracker entry is freed. A write response frees its tracker
entry at an edge, and T decides on the state before that edge, so a miss to
the line under write-back can park at the very edge at which the line is
released. Nothing wakes it. In the trace, port 0 writes line A (miss, fill,
hit, A dirty in way 1), reads line B into way 0, then reads line C, which
evicts A. It then reads A, and its lookup passes T at the edge at which A's
write response is taken::

    Rule "B", t: 0 fired.
    tracks[0].b_arrived:true
    Rule "edge" fired.
    slots[0][1].state:Parked
    tracks[0].state:TrackFree

Here C's fill is still outstanding, and its tag update would wake the slot.
If C's fill completes before the write response, the read of A never
completes. The model now wakes a slot that parks at the edge of a freed entry
(the mutant ``pipe_wakeup`` restores the old behaviour). The specification
needs the same sentence.

Fill issued ahead of its victim copy
------------------------------------

A fill used to go to the host only once its dirty victim was in the
write-back buffer. At the full fill rate the copy waits for the write-back
ahead of it to free buffer beats, and the fill waited with it, so the
specification's host latency bound was not met. A fill now goes to the host
at its allocation, and each beat waits in the read-channel slice until the
victim's row in its macro has been copied. Both models changed with it:

* host model: the copy is a step of its own, taken any time after the
  allocation, and an R beat of a fill whose victim is not yet copied is not
  taken (stale beats still are). With one tracker entry the buffer was always
  free at an allocation, so the copy used to happen inside the lookup and the
  ``victim copy`` rule never fired;
* pipeline model: a beat that targets a macro whose victim half is not yet
  copied waits without counting toward ``WAIT_BOUND``, since the pipeline
  does not hold it. A beat of a line that is not followed now clears the
  followed data in its macro, and a copy clears each half it reads, so a beat
  written ahead of the copy shows as ``victim copy misses a write``.

=====================  ==========================  ==========================
Model                  Before (4 threads)          After (3 threads)
=====================  ==========================  ==========================
host_protocol          11.3 M states, 178 s        12.1 M states, 230 s
pipeline (A0)          2.57 M states, 142 s        3.15 M states, 143 s
pipeline (B0, ECO1)    2.70 M states, 163 s        3.28 M states, 173 s
=====================  ==========================  ==========================

Registered wake and kept tracker entry
--------------------------------------

The pipeline model used to wake parked slots at the very edge of a release,
and a woken slot was a candidate in the next cycle. The RTL registers the
wake and the slot's candidacy, so a woken slot is granted two edges after
the wake's cause, and a lookup that parked in the two cycles before a
tracker entry was freed came back after a new request had taken it. The
model now registers the wake (set at a tag update grant, at the edge at
which a write response is taken, at its rewrite pick and at the free one
edge later) and applies it at the next edge before T, frees the tracker
entry two edges after the response, and keeps a freed entry from lookups
that are not replays for two T edges when a replay parked for the tracker
during the release.

At three lines no miss parks for the tracker alone, because the third line
is the one under write-back, so the keep is reached only in the four-line
copy. There the first run failed ``parked slot has a reason to wait``: a
read parked on a dirty victim with the tracker full, and a hit on the
victim's way then moved the pseudo-LRU tree to a clean way, so the slot had
no reason left while the tracker entry was still in use. The RTL wakes it
at that entry's release, so the invariant now asks that a wake is still to
come (a wake registered, or a fill or tracker entry in use). The mutant
``pipe_wakeup`` drops the wake of the free and fails that invariant.

=====================  ==================  =========================
Model                  Before              After
=====================  ==================  =========================
pipeline (A0)          3.15 M states       5.45 M states, 261 s
pipeline (B0, ECO1)    3.28 M states       5.73 M states, 284 s
=====================  ==================  =========================

The liveness proof of the four-line copy proved about 10,000 constraints a
second with 8.7 million of 9.7 million left, which would take about 15
minutes, so it was stopped and that copy checks safety and deadlock only. The A0 and B0 runs are now close to the five
minutes allowed.

Tracker keep of one port
------------------------

The keep of a freed tracker entry for two T edges after a late park gave way
in the RTL to a keep for one port, which lasts until a lookup of that port
hits, joins a fill or allocates, and which a port takes at its third park
for the tracker alone. The model follows it with ``KEEP_PARKS`` at one, so
the keep is taken at the first park, and a lookup of any other port that
needs the tracker gets the retry. At three lines the keep is not reached,
and the A0 and B0 runs have the same states as before. The four-line copy
grew from 9.72 M to 10.01 M states and found no error. The ten mutants fail
as before.

Fill turn of L + 14
-------------------

The RTL shortened a fill entry's turn in three places, and the pipeline
model now follows the two that it can see. A fill entry asks for its
completion in the cycle in which its check result is registered, and T takes
the tag update, the poison or nothing from that result. T does nothing on a
fail with a read left or while the last beat is still held, and the entry
then asks again. The slot after a write can take a completion. The slot
after a write that its own fill woke goes to the next lookup once no
fill-woken slot is presented, and a hit there changes nothing and gets a
retry. For that the model needed a slot state of its own for fill-woken
replays, which go ahead of the other replays as in the RTL. The AR slice
bypass changes neither model, because neither times the AR channel.

Check failures were not in the pipeline model before. A bad R beat now makes
its read fail, and the followed entry of that read carries the complement of
the latest value. Two new copies of A0 allow one failing read per run:
``pipeline_reread`` reads the line once more, and in ``pipeline_poison`` the
failing read is the last one. Two failing reads in one run, with one re-read,
gave 38.6 million states and 336 s without the liveness property, so each
copy has one. Two new checks go with them: a line goes valid only after every
beat is stored and its read passed, and a line is poisoned only after its
last read.

With ports as a range the A0 run grew from 5.45 to 5.99 million states and
took 322 s, over the five minutes. With two ports the round-robin order is
the pointer's port and then the other one, so ports became a scalarset. That
halved the state count and left out no behaviour.

=====================  ===========================  ===========================
Model                  Before (range ports)         After (scalarset ports)
=====================  ===========================  ===========================
pipeline (A0)          5.99 M states, 322 s         3.04 M states, 180 s
pipeline (B0, ECO1)    not run                      3.33 M states, 203 s
pipeline_keep (A0)     not run                      5.37 M states, 51 s
pipeline_reread (A0)   19.4 M states, 166 s         9.80 M states, 85 s
pipeline_poison (A0)   17.9 M states, 152 s         9.04 M states, 81 s
=====================  ===========================  ===========================

The "before" runs of the two new copies had no liveness property either.
The new covers were hit in A0 (counts from that run):

=======================================================  =======
Cover                                                    Hits
=======================================================  =======
``early completion with the last beat held``             133,248
``completion in the slot after a write``                 28,768
``retried lookup after a fill-woken write``              28,186
``lookup after a fill-woken write parks``                17,472
``lookup after a fill-woken write takes a fill entry``   9,100
``early completion before a re-read`` (reread copy)      370,634
``line poisoned`` (poison copy)                          294,026
=======================================================  =======

``lookup after a fill-woken write takes a fill entry`` is the case that the
rule is for: a parked miss takes the entry that a fill freed one cycle
earlier.

The model does not tell the probe rule from looser ones. With ports as a
range, A0 also passed, liveness included, when every slot after a write took
a lookup with its hits retried (6.10 M states, 324 s) and when the slot after a fill-woken write
took one while fill-woken slots were presented (6.06 M states, 324 s). Both
limits of the rule therefore rest on the bench.

Mutants
-------

Each mutant takes out one rule of the specification. All fourteen fail with
the expected message, and ``make model-mutants`` took 200 s, most of it in
the C compiler and in the liveness proof of ``pipe_keep_end`` (95 s).
``pipe_write_slot`` now grants a lookup in the slot after any write, and it
fails because a lookup after a write that its fill did not wake reads the
write's macro at its merge edge. ``pipe_early_fail`` runs with one failing
read and one re-read, as in ``pipeline_reread``.

===================  ==========================================================
Mutant               Failure
===================  ==========================================================
pipe_write_slot      two accesses to one data macro at one edge
pipe_copy_hold       victim copy starves
pipe_copy_interlock  victim copy misses a write
pipe_eco1_order      same-port access to one line out of order
pipe_tag_merge       invariant "tag word holds every valid way" failed
pipe_wakeup          invariant "parked slot has a reason to wait" failed
pipe_probe_hit       two accesses to one data macro at one edge
pipe_early_held      line goes valid before its last beat is stored
pipe_early_fail      line poisoned before its last read
pipe_keep_end        liveness property "every request completes" violated
host_wb_park         invariant "one owner per line" failed
host_wb_error        invariant "cached line holds the latest data" failed
host_reset_hold      ARID reused before its last beat
host_reset_burst     deadlock
===================  ==========================================================

In the ``pipe_probe_hit`` trace port 0 writes line A and misses, the fill
completes early and the woken write is granted. A new read of A from port 1
takes the next slot and hits, so its D edge meets the write's merge edge in
the same macro. In the ``pipe_early_fail`` trace the second beat of a read
for port 0 is bad, and its early completion poisons the waiting read at once
instead of reading the line again.

What was not checked
--------------------

* Anything beyond the sizes in the models' notes: three or more outstanding
  requests, more than one tracker entry, the write-back buffer overlap and
  the real ECO1 threshold of 8.
* A liveness search in the host model. It rests on the deadlock check and the
  invariants above.
* Register reset, enable, drain and window initialization.
* The liveness property at four lines since ports became a scalarset.
* The liveness property with failing reads, and a line that is read again
  and then poisoned in one run. The host model has both re-reads and the
  poison.
* The limits of the lookup in the slot after a fill-woken write (only after
  a fill-woken write, only once no fill-woken slot is presented). The model
  passes without them.
* The timing of the AR channel and of a late integrity entry. The check
  starts in the model as the last beat leaves the slice.
* That the wider keep of ECO1 is needed, the park for no way that can be
  reserved, a forced lookup turned back by the keep, and ECO1's fresh
  entries and held ways, which the model does not have.

Wider keep of ECO1
------------------

ECO1's tag pipeline now counts a park of a replay with the replay priority
for a full fill table, for no way that can be reserved or for a full
tracker, and while the keep is held it turns back every lookup of another
port that would allocate. The model follows it when ``ECO1`` is true, and A0
keeps the narrower rule. The runs of the five earlier pipeline copies have
the same states as before, since at three lines no replay parks for a kept
resource in B0.

Two fill entries never fill up with a request left over, because two
requests are outstanding at most, so the park for a full fill table was not
reached in any copy. We added ``pipeline_b0_fill`` with one fill entry,
where the park is reached, and ``pipeline_b0_keep`` at four lines, where a
clean victim is turned back. The first run of ``make model`` failed on A0
with ``cover "replay parks on a full fill table and takes the keep" not
hit``, because the cover was placed inside the branch that takes the keep,
which A0 never enters. It now follows that branch. The keep's covers were
hit in the B0 copies (counts from the runs above):

==========================================================  ================  =====
Cover                                                       Copy              Hits
==========================================================  ================  =====
``replay parks on a full fill table and takes the keep``    pipeline_b0_fill  5,952
``kept port takes a freed fill entry``                      pipeline_b0_fill  2,496
``lookup turned back on a clean victim``                    pipeline_b0_keep  2,048
``lookup turned back from a kept tracker entry``            pipeline_b0_keep  1,280
==========================================================  ================  =====

Two traces of the first cover, found with a scratch assertion, show two
ways in. In one, a forced lookup takes the only entry and the way that the
other port's fill-woken slot was to hit, which the design's held ways
prevent. In the other, a hit in the slot after a fill-woken write is
retried, a new request of the other port takes the entry and evicts the
line, and the replay then misses.

Scratch copies, run once and not kept, showed what the model cannot tell:

======================================================  ==========  ====  =========
Copy, covers left out                                   States      Wall  Result
======================================================  ==========  ====  =========
pipeline_b0_fill, keep never taken                      2,117,906   92 s  no error
pipeline_b0_keep, keep never taken                      5,851,122   48 s  no error
pipeline_b0_keep, ECO1 turns back tracker lookups only  6,146,418   49 s  no error
pipeline_b0_fill, kept port turned back as well         2,150,546   94 s  liveness
======================================================  ==========  ====  =========

The liveness property holds when some path completes every request, and two
requests cannot stream, so the model does not show that the keep is needed.
With a cover for a forced lookup that is turned back, that cover was not hit
in either B0 copy. The last row is now the mutant ``pipe_keep_end``.
