Bench regression over seeds and the model's vectors on the RTL
==============================================================

Every bench run of ``design.json`` was run at seeds 1 to 6 by ``make
regress`` (one Verilator build, 4 runs at a time), on the RTL of commit
f530fc4 and the bench of commit 0ff0cad. Sign-off's bench check was run on
the same sources (``signoff run signoff/tme.toml --only bench --out
build/so_bench``).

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
     - FAIL
     - FAIL
     - FAIL
     - FAIL
     - FAIL
     - FAIL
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
     - FAIL
     - FAIL
     - FAIL
     - FAIL
     - FAIL
     - FAIL

48 of 60 runs pass. The two failing rows are misses of the RTL, both listed
in ``signoff/pending``:

* ``+test=messages`` fails at every seed on TC-RS-10, the known fault of the
  header lane's pull wait (REQ-MT-01)::

      BENCH FAIL: cycle 9420: header #581 (msg 52 gen 0 cls 2 psn 0 len 32 mlen 32 src aa03 ...,
      accepted cycle 9405): expected forward (pulling; [0 ends applied: RS-03 inside the window]),
      saw drop at cycle 9411

* ``+test=vectors`` reads no seed and fails in the same place each time. Every
  decision, DMA beat and response of both sets equals the model's, but the
  random set's ``POSTS_QUEUED`` is one short::

      BENCH FAIL: cycle 4382 (4873000): vectors tb/vectors/random: counter 11 POSTS_QUEUED: model 2, RTL 1

  Receive 40 of the random set is accepted into a full bucket (241) at
  vector cycle 727, and header 68 frees a way of that bucket two cycles
  later. In acceptance order (REQ-MT-01) the receive enters the overflow
  queue and is counted (REQ-RG-06), then admitted. The RTL ends the
  receive's lookup after the way is freed and inserts it directly. The bench's
  own reference also counts 2.

Sign-off's bench check gave 14 of 16 items passed, with ``test=messages``
and ``test=vectors`` open on the pending list (110 s). ``make ways`` passed
``+test=tables`` at 4 and at 6 posted ways.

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

Gate-level simulation, coverage and mutants were not run; all three stop at
``test=messages`` and now also at ``test=vectors``. The vectors of seeds 2
to 13 are not committed.
