Kept fill-table entries and ways, run R35
=========================================

In B1 a port whose replay with the replay priority parked on a full fill
table waited as long as three other ports streamed write misses. A pending
win goes ahead of the slots that a release wakes, and with four losses one
of the streaming ports is pending at almost every tag update, so a forced
new request took every freed fill-table entry. Only tracker entries were
kept for a parked port. B0 has the same order of grants, but no run of ours
starved there.

The mend is in ECO1's tag pipeline, so it reaches B0 and B1 and leaves A0 as
it is. The keep that A0 has for tracker entries now also counts parks for a
full fill table and for no way that can be reserved, and while a port holds
it every allocating lookup of another port is retried, forced ones included
(specification, Kept entries). The bench has a test for it, directed test 20
(``latency +eco +lone_port``), and ECO1's tag pipeline has a proof of the
keep rule.

R35 is the checks of this change at commit 3288083: the bench and function
checks of A0, B0 and B1, the proofs, the pipeline model, a trial synthesis
of the changed modules, and the review of the kept entries (design review).
The layout of these sources is run R36 (record Layout of the mended RTL).

Before and after
----------------

Port 1's longest wait in test 20, in cycles, with seed 1. Before is the
bench with test 20 on the patches of c414e6b, in a scratch copy; after is
the bench of this commit, from the function checks below.

================================  =======  ===============  ===============  =========  =========
Case                              Bound    B1 before        B0 before        B0 after   B1 after
================================  =======  ===============  ===============  =========  =========
port 1 writing, L 24, W 24        1,152    119              93               92         117
port 1 reading, L 24, W 24        1,152    9,690 (fails)    100              100        117
port 1 writing, L 44, W 40        1,508    11,987           100              100        116
================================  =======  ===============  ===============  =========  =========

The bench stops at the first failing case, so the figure for the write at
L 44 comes from a scratch copy that prints instead of stopping. Seeds 2 and
3 gave 10,081 and 10,097 cycles for the read and 12,010 and 12,012 for the
write at L 44 before the mend. The write at L 24 and W 24 stayed at 106 to
131 cycles before the mend over three seeds, and one of 18 scratch trials
with other start times and random lines went over the bound (4,073 cycles),
so that case of the fault rarely shows in this bench. The read at L 24 does.

.. code-block:: text

   BENCH FAIL port 1 reading alone at L 24, W 24: port 1 read of line 0x1fe4,
     answered at cycle 205780, waited 9690 cycles, the bound is 1152
   port 1 reading alone at L 24, W 24: 123 requests of port 1, longest wait 117
     cycles, bound 1152; 1519 fills and 1414 write-backs in 12190 cycles (B1 after)

Function checks
---------------

``signoff run ... --only lock,design,bench,coverage,mutants`` of
``hmb_engine.toml`` (``make test-function FUNCTION_CORES=4``),
``hmb_engine_eco2.toml`` and ``hmb_engine_b1.toml`` (``-j 4``), beside the
flow of R36:

========  ==================  ===========  =============================  ===============
Revision  Coverage            Draws        Survivors                      Bench RTL time
========  ==================  ===========  =============================  ===============
A0        99.5% of lines,     30 of 30,    105 (``proof-tag-enable``),    16.6 s
          98.9% of branches   18 of 20     109 (``proof-whole-line``)
B0        99.5%, 99.0%        30 of 30,    94 (``eco-proof-keep``),       23.8 s
                              18 of 20     107 (``proof-tag-enable``)
B1        99.5%, 98.8%        30 of 30,    107 (``proof-tag-enable``)     19.7 s
                              19 of 20
========  ==================  ===========  =============================  ===============

The bench RTL time is sign-off's ``rtl_simulation_s``, against 40 s. Every
revision gives 125 line fills and 125 write-backs per 1000 cycles in the
workload, and ``review +fill_rate`` gives 125.0 line fills per 1000 cycles
at L 24 to 50 with dirty and with clean victims on B0 and B1. Survivor 94
(``!(|fill_match)`` stuck at 0 in ``tracker_park``) never takes the keep,
and B0's bench passes on it because B0 does not starve in test 20 without
the keep either. B1's test 20 kills it. With its change applied to ECO1's
tag pipeline, the rule of ``eco-proof-keep`` fails at step 5 (the proof's
``bad`` task, a scratch run): three parks of port 0, then port 2 allocates a
fill-table entry.

Proofs and model
----------------

* ``make eco-checks-eco1``: ``eco-proof-keep`` proves the keep rule on
  ECO1's tag pipeline by k-induction at depth 4 in 4 s and reaches its four
  covers. ``eco-proof-keep-bad``, which counts full-tracker parks alone as A0
  does, fails at step 5. On the tag pipeline of c414e6b the proof fails at
  step 3 (scratch run).
* ``make model`` passes on all eight copies, the new ``pipeline_b0_keep``
  and ``pipeline_b0_fill`` among them, and the fourteen model mutants fail
  (record Protocol models). The model takes the keep at the first counted park
  and has no fresh entries or held ways, so it shows that the wider keep is
  safe and always ends, not that it is needed.
* ``make eco-sim-eco1``, ``make eco-sim-eco2`` and ``make eco-sim-b1`` pass
  every run with the arbiter monitor bound in.

Size
----

Yosys ``synth`` of each module alone, generic cells:

=================  =====  ==========================  ================
Module             A0     ECO1, keep of tracker only  ECO1, this commit
=================  =====  ==========================  ================
``hmb_arbiter``    529    670                         670
``hmb_tag_pipe``   6,418  6,522                       6,493
=================  =====  ==========================  ================

The wider keep replaces the retry term of A0's keep, so ECO1's tag pipeline
is 29 cells smaller than before the mend.

Not run
-------

* Test 20 on the netlists runs only inside sign-off's ``gatesim`` (R36).
* The review's scratch trials are not kept. Its figures are in the design
  review.
* The fill-rate cost of the keep where ports contend for one set was seen
  only in the review's scratch trials (1,411 fills against 1,435 in one
  set), not in a bench run.
