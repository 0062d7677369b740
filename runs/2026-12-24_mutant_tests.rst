Tests for the surviving mutants
===============================

Sign-off's mutant draw of release 2.2 left four survivors in
``signoff_2_2b``: mutants 3, 18 and 26 in ``tme_post_in`` and mutant 31 in
``tme_match``. The bars were met (26 of 30), but each survivor needs a
better test. The RTL is unchanged, so the layout and every other sign-off
figure stay those of ``layout_2_2b``.

How the mutants act
-------------------

We read each mutant in sign-off's own mutated design
(``build/signoff/tme/mutants/mutated.v``), where it sits at one Yosys cell
and is switched on by ``+signoff_mutant=N``. Two of them act far more
narrowly than their text suggests.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change as drawn
     - Where it acts in the mutated design
   * - 31
     - bit 0 of ``c3_uxv_next`` stuck at 1 after a pull's clear
     - only in a cycle in which C4 stores into the bucket of the header
       standing in C3, since the OR of the store sits behind the store's
       select
   * - 26
     - key bit 73 (``src`` bit 9) of the stored header inverted in
       ``c2_key_eq``
     - only the store pull's compare of overflow-queue place 4
   * - 3
     - ``skid_waiting[skid_rd_q]`` left out of ``need_now``
     - every skid head
   * - 18
     - bucket compare of ``skid_waiting`` inverted
     - only the term of place 4 for the second skid entry

TC-OV-42 had been written for mutant 31 and failed a copy mutated by hand,
which set bit 0 after every pull's clear. In TC-OV-42 the pull and the
store of the bucket never fall in one cycle, so sign-off's mutant survived.
TC-OV-36 stores a header of a waiting receive's key with at most three
receives ahead of it, so places 0 to 2 alone were ever compared.

Tests
-----

All four tests run in ``+test=overflow``, so sign-off's bench, coverage and
mutant checks run them.

* TC-OV-46 holds the responses so that a receive R of K0 waits in P4 with
  its pull, while a first packet H1 of the same bucket is stored into way 1
  and a second, H2, stands in C3 for R's pull. The responses are released
  0 to 8 cycles after H1, so that at one offset R's pull frees way 0 in the
  cycle in which H1 is stored from C4. H2 must be stored.
* TC-OV-47 fills the overflow queue with eight waiting receives of one
  full bucket, each of its own key, and stores a first packet of each key
  in turn with its pulled data one cycle behind. Every place's store pull
  is used, and the pulled data must be placed.
* TC-OV-44 lets a receive B of a bucket with one free way follow a new
  receive A of that bucket, which takes the way, beside a full overflow
  queue. B must be held for room until a freed way admits the oldest
  waiting receive, and may pull a stored header of its key only then.
* TC-OV-45 posts receives of two empty buckets back to back beside a full
  queue, so one of them is in the second skid entry. Neither may be held,
  and a first packet of each key 20 cycles later must hit.

Results
-------

TC-OV-46 and TC-OV-47 were first run against the mutated design of
``signoff_2_2b``, built with the bench of c0fb4b3 as sign-off builds it
(Verilator from ``mutated.v``), ``+test=overflow``::

    +signoff_mutant=31   BENCH FAIL: cycle 112070: restart response: expected kind=2 gen=11 msg=106 ..., saw kind=3 ...
    +signoff_mutant=26   BENCH FAIL: cycle 119842: header #2452 (msg 86 gen 12 cls 2 psn 0 ...): expected forward
                         (pulling; [0 ends applied: RS-03 inside the window]), saw    drop at cycle 119833
    +signoff_mutant=150  BENCH PASS

Mutant 31 fails at ``resume=3 gap=1``: H2 is refused (RETRY) where it must
wait (WAIT). Mutant 26 fails at place 4: the pulled data is dropped, since
the header was stored and not pulled. A copy of ``rtl/`` mutated by hand in
the same way failed at the same cases, and ``rtl/`` passes.

TC-OV-44 and TC-OV-45 were checked on copies of ``rtl/`` mutated by hand as
sign-off mutates mutants 3 and 18::

    mutant 3:  BENCH FAIL: ... TC-OV-44: the PULL of header #2168 (msg 51 ...) left at cycle 109011, before the
               decision at cycle 109028 that made room for B
    mutant 18: BENCH FAIL: cycle 108353: header #2156 (msg 39 ...): expected forward (MT-02 hit, ...), saw drop
               at cycle 108344

With mutant 3 the receive B passes the full queue and its append takes
place 0 from the oldest waiting receive. With mutant 18 a receive of an
empty bucket in the second skid entry counts as waiting beside a full
queue and is held, so its first packet finds no receive and is not
forwarded.

Whole sign-off
--------------

``signoff_2_2c`` is ``make record`` on c0fb4b3 (TC-OV-46 and TC-OV-47),
and ``signoff_2_2d`` is ``make record`` on 8e88e00 (all four tests), both
on ``layout_2_2b``, whose final DEF stays 4b6ef3446197. In
``signoff_2_2d`` every mutant of the draw failed ``overflow``. Its
mutant bench, run again with the four mutants one at a time, stops at::

    3   TC-OV-44: the PULL of header #2475 (msg 120 ...) left at cycle 121070, before the decision at cycle
        121087 that made room for B
    18  header #2462 (msg 94 ...): expected forward (MT-02 hit, ...), saw    drop at cycle 120402
    26  header #2452 (msg 86 ... cls 2 ...): expected forward (pulling; ...), saw    drop at cycle 119833
    31  restart response: expected kind=2 gen=11 msg=106 ..., saw kind=3 ...

and ``+signoff_mutant=150`` passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_2_2b``
     - ``signoff_2_2c``
     - ``signoff_2_2d``
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - Mutants, all
     - 86.7% (26 of 30)
     - 93.3% (28 of 30)
     - 100% (30 of 30)
   * - Mutants, control
     - 100% (20 of 20)
     - 100% (20 of 20)
     - 100% (20 of 20)
   * - Survivors
     - 3, 18, 26, 31
     - 3, 18
     - none
   * - Coverage, lines and branches
     - 99.29%, 99.40%
     - 99.29%, 99.40%
     - 99.29%, 99.40%
   * - ``overflow`` run (sign-off bench)
     - 1.12 s
     - not kept
     - 1.46 s

Every other figure is unchanged: setup +42.6 ps at SS, hold +13.0 ps at
FF, IR VDD 1.09% and VSS 1.19%, 84.15 mW, 230.42 Gb/s with decision
latency 4. The own checks after each run passed. ``make regress`` (seeds 1
to 6 with ``pull``, ``store_pull`` and ``room``) gives 78 of 78 on c0fb4b3
and on 8e88e00, and ``make ways`` passes ``+test=tables`` at 4 and 6 ways
on c0fb4b3, where ``+test=overflow`` with TC-OV-46 and TC-OV-47 also passes
on the same benches. ``make refcheck`` in full on 11c1472 (the bench of
8e88e00, ``REFCHECK_JOBS=4``): 19 builds in 69 min 22 s, the unmutated
copy passes, each of the 18 mutations fails the bench, ``refcheck: PASS``.
CI (``.ci/run`` on a clean clone of 8e88e00, empty home folder) passed in
1,725 s.

What failed or went unchecked
-----------------------------

* The first form of TC-OV-46 accepted R in the cycle of the first packet,
  which the reference rightly calls a free race (REQ-MT-04), so the run
  failed as a stimulus race. R now waits in P4 behind held responses.
* A first form of TC-OV-44 ended the hold with a store that the oldest
  waiting receive pulls, and failed on ``rtl/``: the reference gave the
  held receive, met by a header on its way back into the queue, a fixed
  store cause (``REQ-RP-01: PULL ... (store, cause cycle 108344) left
  before PULL ... (store, cause cycle 108324)``). The RTL can't send that
  PULL before the store that ends the hold, so we take this as a gap in the
  reference, which elsewhere gives a lookup that a hold may have delayed no
  latest cause. The reference is not changed, and no committed run reaches
  the case.
* No port signal shows that R's pull and H1's store fell in one cycle in
  TC-OV-46; the sweep of nine offsets covers it, and the mutant's failure
  at one offset shows it was reached.
* TC-OV-45 checks only that a receive beside a full queue is not held; the
  other way of mutant 18 (a receive of place 4's bucket not seen as
  waiting) was not tried on its own.
