Protocol models
===============

We checked the two Murphi models of the miss and eviction protocol with Rumur
2025.02.02 (Debian package), verifiers generated with ``--threads 4`` and
compiled with ``cc -O2 -mcx16``. All figures come from ``make model`` and
``make model-mutants`` on the development machine, with one model running at
a time.

Results
-------

=====================  ==========  ===========  ========  ========  ===========
Model                  States      Rules fired  Wall      Peak RSS  Result
=====================  ==========  ===========  ========  ========  ===========
host_protocol          12,075,708  44,338,391   153 s     496 MB    no error
pipeline (A0)          5,453,307   11,726,319   274 s     288 MB    no error
pipeline (B0, ECO1)    5,731,311   12,087,721   290 s     299 MB    no error
pipeline_keep (A0)     10,011,995  21,770,715   91 s      477 MB    no error
=====================  ==========  ===========  ========  ========  ===========

These are the runs of the models with the registered wake and the tracker
keep of one port (see the last two sections), made with ``MODEL_THREADS=4``.
``pipeline_keep`` has four lines and no liveness property.

About 35 s of the pipeline runs is the state search. The rest is the
liveness proof. Every cover was hit, among them ``reset after 3 of 8 W
beats``, ``cut-off line poisoned``, ``stale host line poisoned``, ``error
write response``, ``beats of two fills interleave``, ``victim copy held
back``, ``fill beat held back``, ``fill beat waits for the victim copy``
(pipeline), ``fill beats wait for the victim copy`` (host) and ``tag update
beside a valid way``.

The longest wait of a fill beat and of a victim copy is 7 cycles each. With
the bound at 6 the pipeline model fails (``fill beat starves``, and with the
beat's bound left at 7, ``victim copy starves``), and at 7 it passes. That is
the hold-back threshold of 4 plus the 3 cycles the pipeline needs to empty.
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

Mutants
-------

Each mutant takes out one rule of the specification. All ten fail with the
expected message. The slowest, ``pipe_copy_hold``, took 10 s.

===================  ==========================================================
Mutant               Failure
===================  ==========================================================
pipe_write_slot      two accesses to one data macro at one edge
pipe_copy_hold       victim copy starves
pipe_copy_interlock  victim copy misses a write
pipe_eco1_order      same-port access to one line out of order
pipe_tag_merge       invariant "tag word holds every valid way" failed
pipe_wakeup          invariant "parked slot has a reason to wait" failed
host_wb_park         invariant "one owner per line" failed
host_wb_error        invariant "cached line holds the latest data" failed
host_reset_hold      ARID reused before its last beat
host_reset_burst     deadlock
===================  ==========================================================

What was not checked
--------------------

* Anything beyond the sizes in the models' notes: three or more outstanding
  requests, more than one tracker entry, the write-back buffer overlap and
  the real ECO1 threshold of 8.
* A liveness search in the host model. It rests on the deadlock check and the
  invariants above.
* Register reset, enable, drain and window initialization.
