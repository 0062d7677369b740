Trace of waiting receives that leave the queue (POSTS_QUEUED)
=============================================================

Release 1.2 left open how a new receive R2 is counted when a waiting
receive R1 of its bucket leaves the overflow queue in other ways than by
the two that set the late flag, and when the bucket has three ways. We
wrote directed cases from REQ-RG-06 and REQ-MT-06 for every way in which
R1 leaves while R2 is accepted: its recheck pulls (TC-OV-17), its recheck
is inserted (TC-OV-18, and TC-OV-19 with two freed ways), a receive that
joined it after a hit leaves by its join (TC-OV-20), and a first packet of
R1's key takes it in P4 (TC-OV-21). The leaving header is accepted before
or after R2. ``make queue_trace`` runs each case alone on the folded 1.2
RTL (commit 2884936, rebuilt by reversing ``eco/trace/queue_fix.patch`` on
a copy of ``rtl/``) and on ``rtl/``. Three of 22 cases fail on 1.2, all with
``POSTS_QUEUED`` one too low, and the fix passes all 22.

Cause
-----

Two exits were judged wrongly.

* TC-OV-19 with the lowest way freed after R2 and the highest before. The
  recheck takes the lowest free way, the one freed later. In acceptance
  order R1 took the highest way before R2 came, so the bucket was full and
  R2, which misses, is queued and counted. On 1.2 R2's freed mask holds
  only the lowest way, the highest looks free, and R2 is inserted without
  a count. The late flag is not set either, because not every free way was
  freed later.
* TC-OV-21. A first packet S of R1's key stands in C3 while R1 waits in P4
  to be inserted, and takes it (``p4_taken``). No flag is set for this
  exit. With the way freed after R2, R1 still waited when R2 came, so R2
  joined it and counts even though it pulls at once. With the way freed
  before R2, R1 held that way when R2 came, and R2, which misses, is
  inserted into it uncounted although the bucket was full.

The signals come from ``make queue_trace TRACE_CASES="10 18 21"`` (dumps of
``u_match`` and ``u_post_in``, ``build/trace/runs``). In TC-OV-19
later=lowest miss, H2 (accepted in cycle 135, before R2 in 136) frees way 2
in cycle 231 and H0 (accepted 137) frees way 0 in cycle 232. R1's recheck
enters in 234 and is inserted into way 0 in 238, and R2 is inserted in 241:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Design
     - ``insert_go``
     - ``exit_q``
     - ``p4_freed_q``
     - ``p4_order_full``
     - ``ev_posts_queued``
   * - 238
     - both
     - 1 (R1)
     - 0
     - n/a
     - n/a
     - 0
   * - 239
     - fix
     - 0
     - 1
     - n/a
     - n/a
     - 0
   * - 241
     - 1.2
     - 1 (R2)
     - n/a
     - 001
     - 0
     - 0
   * - 241
     - fix
     - 1 (R2)
     - 0
     - 101
     - 1
     - 0
   * - 243
     - fix
     - 0
     - 0
     - 101
     - 1
     - 1

In TC-OV-21 after hit, H frees way 0 in cycle 173 while R2 stands in the
skid buffer behind ten pulls. S takes R1 in P4 in cycle 226
(``c4_took_post_q``, ``p4_taken``), the fix registers the exit in 227 and
R2's late flag is set in P4 in 228. R2 pulls in 229 on both designs and is
counted in 231 only on the fix.

Fix
---

P4 registers every exit of a waiting receive, whether it pulls, is inserted
or is taken (``exit_q``), with the free ways of its bucket, the pulled
unexpected way and the taking header's order. Each stage from the skid
buffer to P4 judges an exit of its bucket in the next cycle. A cause later
than the stage's receive (a pulled way in its stored mask, a taking header
younger than the receive, or an insert) sets the late flag when every free
way was freed later, and otherwise adds the lowest free way outside the
freed mask, the way that R1 held in acceptance order. This replaces the 1.2
rules for a pull and an insert, which it contains. P4 keeps a stored mask
of its own, because a receive can follow the leaving receive from P3 in the
exit's cycle. The holds are unchanged. Review row R-07 gives the
alternatives that were weighed.

Results
-------

Each case is one run on each design (``build/trace/runs/cases.md``, log in
``runs/2026-12-22_queue_trace.log``). Every case was reached on both
designs: its leaving headers were still undecided four cycles after R2's
acceptance.

.. list-table::
   :header-rows: 1

   * - Test
     - Leave way
     - Cases
     - Folded 1.2
     - Fix
   * - TC-OV-17, before and after, d = 1, 2
     - recheck pulls
     - 4
     - 4 pass
     - 4 pass
   * - TC-OV-18, before and after, d = 1, 2
     - recheck inserts
     - 4
     - 4 pass
     - 4 pass
   * - TC-OV-19, later none, lowest, highest, both; miss and hit
     - recheck inserts, three ways
     - 8
     - 7 pass, 1 fail (later=lowest miss: read 1, expected 2)
     - 8 pass
   * - TC-OV-20, before and after
     - join
     - 2
     - 2 pass
     - 2 pass
   * - TC-OV-21, before and after; miss and hit
     - taken in P4
     - 4
     - 2 pass, 2 fail (before miss and after hit: read 1, expected 2)
     - 4 pass
   * - all
     -
     - 22
     - 19 pass, 3 fail
     - 22 pass

The post rate was measured with ``+test=post_rate``: 32 receives that pull
stored headers of other buckets, offered back to back beside filler
headers.

.. list-table::
   :header-rows: 1

   * - Queue
     - Folded 1.2
     - Fix
   * - empty
     - 32 in 32 cycles (1.000 a cycle)
     - 32 in 32 cycles (1.000 a cycle)
   * - one receive waiting
     - 32 in 47 cycles (0.681 a cycle)
     - 32 in 47 cycles (0.681 a cycle)

The lower rate with a receive waiting is the one-cycle hold of a fresh
skid entry while a header stands before C4, which the fix leaves as it was.

Bench runs and synthesis
------------------------

All on the fix unless named otherwise.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/tme.toml --only lock,design,bench``
     - pass, 16 of 16 bench items; the runs take 4.07 s together;
       ``bench_payload_gbps`` 230.42, ``bench_headers_per_cycle`` 1,
       ``bench_decision_cycles`` 4
   * - ``make regress``, seeds 1 to 6
     - 60 of 60 pass; ``REACHED TC-OV-17 to TC-OV-21: 22`` at every seed
   * - ``make ways`` (``tables`` at 4 and 6 ways), and ``overflow`` at 4 and
       6 ways
     - pass
   * - ``signoff run signoff/tme.toml --only bench,mutants,coverage``
     - pass; lines 99.57 % (1,387 of 1,393), branches 99.67 % (603 of
       605), the misses in ``tme_resume`` as before; mutants 30 of 30 and
       20 of 20 in control logic
   * - synthesis (``tools/synth.tcl``, SS), folded 1.2 against the fix
     - 61,504 against 62,255 cells, 19,298 against 19,319 registers,
       18,576.3 against 18,655.7 um2 (0.43 % more)
   * - timing of that synthesis, ideal clocks, worst setup slack into the
       registers the fix touches
     - ``p1_freed_q`` +253 against +212 ps, ``p1_late_q`` +278 against
       +217 ps, ``post_res_queued`` +277 against +218 ps, ``exit_*`` +264 ps,
       ``skid_late_q`` and ``skid_freed_q`` +394 and +457 against +432 and
       +406 ps

The new logic is a bucket compare, an order compare and a lowest-bit pick
in each stage, all from registers, and the exit registers load from P4's
existing decision terms.

Checks of the checks
--------------------

* ``eco/trace/queue_patch.py --check`` stops on a patch that differs from
  the change of ``rtl/`` since 2884936 (seen with one line of the patch
  edited), and the base copy equals ``git archive 2884936 rtl``.
* ``eco/trace/run_cases.py`` exits 1 when the folded 1.2 bench stands in for
  the fix (three cases fail).
* The reach check stops a case whose leaving header has decided: a trial
  build with two misses ahead instead of six stops TC-OV-17 before d=1 with
  ``message 1 was decided within 4 cycles of the receive``.

Not checked
-----------

* A first packet of R1's key that R1 meets in P4 (``p4_convert``) after a
  way freed before R2. The case needs the first packet accepted within 7
  cycles of the freeing header and stored after R1's lookup, which neither
  hold reaches. When the first packet comes 1 or 2 cycles after the freeing
  header's decision behind a held header lane, or within the pull hold, R1
  meets it, and the reference fails the run on the outcome: R1 was admitted
  at the freeing header's acceptance, more than 7 cycles before, so the
  packet must hit R1's entry (REQ-MT-06). Both designs do the same, so this
  is a question for REQ-MT-06's window while a lane is held, not for the
  count.
* A leaving receive that another new receive ahead of R2 takes the free way
  from, and several waiting receives leaving by one header.
* The pipeline model was not run. It still has the 1.2 flag. At one posted
  way the new rule gives the same flag for an insert and for a pull with no
  free way, and differs for an exit taken in P4 and for a pull beside a way
  freed before the receive.
* Layout and timing after layout. The slack above is from synthesis with
  ideal clocks and fan-out wires.
