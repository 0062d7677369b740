Bench regression over seeds and the model's vectors on the RTL
==============================================================

Every bench run of ``design.json`` was run at seeds 1 to 6 by ``make
regress`` (one Verilator build, 4 runs at a time), on the RTL of commit
1e0eed2 and the bench of commit a90b7cb. Sign-off's bench, coverage and
mutant checks ran on the same sources, each with its own ``--out`` folder
in ``build/``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
     - Seed 6
   * - ``+test=workload``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``+test=tables``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``+test=overflow``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``+test=messages``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``+test=staging``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``+test=backpressure``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``+test=resets``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``+test=random``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``+test=random +verilator+rand+reset+2``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``+test=vectors``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass

All 60 runs pass::

    regress: RTL at 1e0eed2, bench at e97ff60, with uncommitted changes
    60 of 60 runs pass

The uncommitted change was the run-time note of ``tb/README.rst``. The
first regression of this record, on the RTL of commit f530fc4 and the bench
of commit 0ff0cad, passed 48 of 60. ``+test=messages`` failed at every seed
on TC-RS-10, which commit 6b25678 fixed, and ``+test=vectors`` failed as
described below.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (RTL 6b25678, bench 8969ba1)
     - After (RTL 1e0eed2, bench a90b7cb)
   * - ``+test=vectors``, random set ``POSTS_QUEUED``
     - model 2, RTL 1 (fail)
     - 2, pass
   * - vectors of seed 13, ``POSTS_QUEUED``
     - model 13, RTL 12 (fail)
     - 13, pass
   * - sign-off bench
     - ``test=vectors`` open on the pending list
     - 16 of 16 items, 118 s
   * - sign-off coverage (lines, branches)
     - stops at ``test=vectors``
     - 99.5% (1292 of 1298), 99.7% (585 of 587)
   * - sign-off mutants (all, control)
     - stops at ``test=vectors``
     - 30 of 30, 20 of 20
   * - synthesis (cells, registers, area)
     - 61,073, 19,249, 18,473.8 um2
     - 60,819, 19,276, 18,483.3 um2
   * - synthesis estimate of the clock margin
     - 5 ps
     - 3 ps

``make ways`` passed ``+test=tables`` at 4 and at 6 posted ways, and the
model's 90 tests pass.

POSTS_QUEUED of the vector run
------------------------------

The random set failed at the counters after every decision, DMA beat and
response had matched::

    BENCH FAIL: cycle 4382 (4873000): vectors tb/vectors/random: counter 11 POSTS_QUEUED: model 2, RTL 1

Receive 40 is accepted at vector cycle 727 into bucket 241, which holds
three receives counting receive 39's insert. Header 68, accepted at 729,
hits one of them. In acceptance order (REQ-MT-01) the receive enters the
overflow queue and is counted (REQ-RG-06), and the freed way admits it at
once (REQ-MT-06). A trace of the RTL showed the receive deciding in P4 at
cycle 733, two cycles late behind receive 39's insert, in the cycle in
which header 68 stood in C4. The way that C4 was freeing was taken out of
the valid bits, so the receive was inserted and never counted. At seed 13
the header came in the receive's own cycle (256), its clear reached the
valid flops at 260, and the receive reached P4 at 261. The plan decides
fullness from the valid flops less the inserts in flight before entry, so
no later header can free a way for a receive, and the outcome is not free.

Commit 1e0eed2 keeps, from the skid buffer to P4, a mask of the ways of
each new receive's bucket that a later header freed, from the C4 clear and
the C4 header's order. An insert whose bucket is full with that mask added
back is counted in ``POSTS_QUEUED`` through a registered flag. The insert
itself still takes the freed way, so decisions, visibility and responses
are those of before. The change adds 27 registers (the masks, the C4
header's order and the flag).

Held receives and the surviving mutant
--------------------------------------

The reference pulled a stored header at the acceptance of a receive held
for room in the overflow queue, while the RTL looks it up when the hold
ends. The specification now says so (REQ-PI-01, REQ-MT-08), the reference
defers that pull and calls a header of the pulled message inside the
leaving window a stimulus race, and the model flags that window. TC-OV-08
sends pulled data during such a hold. With the earlier reference it fails::

    BENCH FAIL: cycle 6624: header #77 (msg 60 gen 0 cls 2 psn 0 len 32 mlen 32 src 2bbd ...,
    accepted cycle 6611): expected forward (pulling; [0 ends applied: RS-03 inside the window]),
    saw drop at cycle 6615

Pulled data moved into the leaving window stops the run as a stimulus race.

The last mutant survivor (bit 2 of the C2 header's order count stuck at 1
against the first skid entry) only delayed a decision by a cycle. TC-RS-17
requires that cycle, and sign-off's mutant run catches the mutant in
``test=messages``.

The tables run at seeds 2 to 6
------------------------------

Before the fix, ``+test=tables`` passed at seed 1, the only seed that
sign-off runs, and failed at every other seed as a stimulus race:

.. list-table::
   :header-rows: 1

   * - Seed
     - Before (bench of commit a683d89)
     - After (bench of commit 611f7ca on)
   * - 1
     - pass, 35,576 cycles
     - pass, 34,899 cycles
   * - 2
     - race at cycle 12,503
     - pass, 34,899 cycles
   * - 3
     - race at cycle 15,466
     - pass, 34,960 cycles
   * - 4
     - race at cycle 23,638
     - pass, 34,899 cycles
   * - 5
     - race at cycle 10,272
     - pass, 34,962 cycles
   * - 6
     - race at cycle 9,531
     - pass, 34,899 cycles

::

    BENCH FAIL: cycle 12503: bench stimulus race (the outcome is free and the bench cannot tell
    which was taken): header #884 (msg 121 gen 5 cls 0 psn 0 len 32 mlen 32 src dd28 ...,
    accepted cycle 12489) stored in bucket 49 while a waiting receive frees an unexpected way

TC-MT-08 walks every bucket and fills it to its three ways, and takes each
bucket to be empty. TC-MT-02 and TC-MT-05 leave receives behind (a post
whose header had another key, and 32 posts of random keys). Their buckets
depend on the seed. Where one lay in a bucket of TC-MT-08, the last receives
of that bucket's key went to the overflow queue. Later in the same case a
store triggered that receive's re-entry, and it pulled the header, freeing an
unexpected way at a cycle that REQ-MT-06 leaves open. The stores of the
next step came within 24 cycles of that pull, so whether they were stored
or refused was free, and the reference stopped the run.

TC-MT-08 now starts from an empty posted table. The receives left in it are
first taken by first packets of their keys, one a bucket and round (41 more
headers), and the run checks that no receive waits and no header is stored
before it goes on. The race check of the reference was left as it is.

Model faults found by replay
----------------------------

The vectors of seeds 2 to 13, written into ``build/`` and replayed with
``+vectors=``, showed three outcomes that the model took as fixed where the
specification leaves them free (REQ-MT-06 twice, REQ-ST-04 with REQ-PL-03).
The model now flags them, its 89 tests pass, and the committed vectors were
written again. Two RTL disagreements came from the vectors of the older
model (seeds 5 and 7), and they are described in the verification plan.

Not run
-------

Gate-level simulation was not run on the netlists of the new RTL, and it
stays on the pending list. The vectors of seeds 2 to 13 are not committed.
Seeds 5, 7 and 13 of the present generator were replayed and pass.
