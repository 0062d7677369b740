Pipeline model findings on the 2.0 RTL
======================================

The overflow queue looks up the waiting receives of a bucket again when a
header frees a way of the bucket or is stored in it (``post_trig_valid =
c4_pt_clear | c4_store`` in ``tme_match``). The receives of a bucket look
up one at a time, oldest first, and a trigger of the chosen bucket makes
the choice again from the oldest. The pipeline model
(``model/murphi/pipeline.m``) passes only with two rules that the RTL does
not have: a header that takes a waiting receive's insert in P4 triggers the
bucket like a freed way (``TAKEN_FREES_WAY``), and a header stored for a
key is pulled by the oldest waiting receive of that key
(``MEET_OLDEST_FIRST``).

We read the RTL for both, wrote directed cases from REQ-MT-06, REQ-MT-08
and REQ-RG-06 (TC-OV-22 and TC-OV-23, ``+test=queue_open``) and ran them
with ``make queue_trace_open`` on the folded 1.2 RTL (commit 2884936, as
in ``make queue_trace``) and on ``rtl/``. Both findings are faults of the
frozen RTL, and the folded 1.2 RTL has them as well, with the same
signals cycle for cycle in the three traced cases. Until the fix below,
the cases were kept out of every run of ``design.json`` and their seven
misses on ``rtl/`` were listed in ``tools/trace.mk``.

A take in P4 leaves its way free (TAKEN_FREES_WAY)
--------------------------------------------------

A first packet S in C3 whose key is that of a recheck waiting in P4 to be
inserted takes the receive (``c3_post_hit``, then ``c4_took_post_q`` and
``p4_taken``). The way that the recheck was heading for stays free, but
``post_trig_valid`` stays low, so the other waiting receives of the bucket
look up again only if their trigger bit was already set. A receive R3
whose join resolves in P4 after the trigger of the freeing header H has
its bit clear. It then waits beside the free way until the next trigger,
and a new receive of the bucket joins it and is counted. In acceptance
order H admitted R1, S hit R1's entry, and R3 was admitted into the way
that S freed.

TC-OV-22 reaches this with R3 accepted in H's cycle, which puts R3 ahead
of R1's recheck in the post lane and its P4 one cycle after H's decision.
S follows H's decision by 3 cycles. The count cases then post a receive
R4 that hits a stored header of the bucket, and the placement cases send
a first packet of R3's key. The signals of TC-OV-22 count early=0 on
``rtl/`` (``build/trace/open/case0_fix.md``). Slot 0 is R1 and slot 1 is
R3, and the masks show slot 1 on the left:

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``post_trig_valid``
     - ``p4_join``
     - ``probe_any``
     - ``p4_taken``
     - ``slot_valid_q``
     - ``slot_trig_q``
     - ``ev_posts_queued``
   * - 147 (H frees way 0)
     - 1
     - 0
     - 0
     - 0
     - 01
     - 00
     - 0
   * - 148 (R3 joins)
     - 0
     - 1
     - 0
     - 0
     - 01
     - 01
     - 0
   * - 149 (R1's recheck)
     - 0
     - 0
     - 1
     - 0
     - 01
     - 01
     - 0
   * - 150
     - 0
     - 0
     - 0
     - 0
     - 11
     - 00
     - 1
   * - 154 (S takes R1)
     - 0
     - 0
     - 0
     - 1
     - 11
     - 00
     - 0
   * - 156
     - 0
     - 0
     - 0
     - 0
     - 10
     - 00
     - 0
   * - 217 (R4 joins R3)
     - 0
     - 1
     - 0
     - 0
     - 10
     - 00
     - 0
   * - 219
     - 0
     - 0
     - 0
     - 0
     - 11
     - 01
     - 1

R4's recheck pulls the stored header in cycle 224, and the count check
reads ``counter POSTS_QUEUED ... read 3, expected 2``. In the placement
case the first packet of R3's key (accepted in cycle 212) is stored
instead of hitting R3: ``expected forward (MT-02 hit ...), saw drop at
cycle 216``.

A fix needs the take of a recheck in P4 to trigger the waiting receives of
its bucket in the same way as a freed way, for example with
``c4_took_post_q`` of a take whose P4 receive is a recheck as a third term
of ``post_trig_valid``. Since the skid-buffer holds already follow that
trigger, new receives of the bucket would wait for the recheck as they do
after a freed way. The exit event for the count of new receives in the
lane is not affected.

A younger recheck takes the header (MEET_OLDEST_FIRST)
------------------------------------------------------

A recheck in P4 pulls a header without any check of older waiting
receives of its key. This happens in two ways, both of which the cases
reach. The recheck can hit the header in P3 (``p4_pull`` does not apply
the join to rechecks), or it can miss in P4 beside the header's store and
convert (``p4_convert`` has no such condition either). The restart from
the oldest that the store triggers comes too late once the younger
recheck has taken its P0 slot. That includes a store in the very cycle of
that slot, because the trigger only cancels the next choice.

TC-OV-23 makes R1 and R2 of one key wait in a full bucket. A first packet
X of another key is stored, and a first packet S of the waiting key
follows X's decision by d = 2 to 11 cycles. R1 must pull S, and S's
pulled data must go to R1's buffer. The signals of TC-OV-23 d=9 on
``rtl/`` (``build/trace/open/case13_fix.md``). Slot 0 is R1 and slot 1 is
R2, and the masks show slot 1 on the left:

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``c4_store``
     - ``probe_any`` (slot)
     - ``p4_hit_q``
     - ``post_query_waiting``
     - ``p4_convert``
     - ``pull_go``
     - ``slot_valid_q``
     - ``slot_trig_q``
   * - 134 (X stored)
     - 1
     - 0
     - 0
     - 1
     - 0
     - 0
     - 11
     - 00
   * - 136 (R1's recheck)
     - 0
     - 1 (0)
     - 0
     - 1
     - 0
     - 0
     - 11
     - 11
   * - 140 (R1 misses, stays)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 11
     - 10
   * - 143 (R2's recheck)
     - 0
     - 1 (1)
     - 0
     - 0
     - 0
     - 0
     - 11
     - 10
   * - 147 (S stored)
     - 1
     - 0
     - 0
     - 1
     - 1
     - 0
     - 11
     - 00
   * - 148 (R2 pulls S)
     - 0
     - 0
     - 1
     - 1
     - 0
     - 1
     - 11
     - 11
   * - 151 (R1's recheck)
     - 0
     - 1 (0)
     - 0
     - 1
     - 0
     - 0
     - 01
     - 11

With d=5 S is stored in cycle 143, the cycle in which R2's recheck takes
P0. R2 then hits S in P3 and pulls in cycle 147, and ``p4_convert`` stays
low. In every failing case the bench sees the pulled data at R2's buffer:
``DMA beat 0 of header #2: expected ... addr 0000785f5c2abda0 ..., saw ...
addr 0000f5cd99f6a080``. With d of 2 to 4, S is stored before R2's recheck
takes its slot, and the trigger lets R1 look up first. With d of 10 and
11, S is stored after R2's recheck has left P4.

A fix needs a recheck with an older waiting receive in its bucket
(``post_query_waiting`` for a recheck, which P4 already has) to leave
alone any header stored in the bucket from its P0 cycle on. Such a recheck
would neither pull nor convert. Instead, it returns to the queue with its
trigger bit set, so that the restart from the oldest decides. The mask of
such stores can be kept per stage as ``p1_stored_q`` to ``p4_stored_q``
are kept for new receives, counting a store in the P0 cycle. Using the
bucket instead of the key costs one more recheck round in rare cases and
needs no key compare against the queue.

Results before the fix
----------------------

Each case is one run on each design (``build/trace/open/cases.md``, log
in ``runs/2026-12-22_model_findings.log``). ``make queue_trace_open``
exits 0, because the failing cases are exactly the recorded ones.

.. list-table::
   :header-rows: 1

   * - Cases
     - Finding
     - Reached
     - Folded 1.2
     - ``rtl/``
   * - 0 to 2, TC-OV-22 count early=0, 1, 2
     - TAKEN_FREES_WAY
     - all, on both
     - early=0 fails (``POSTS_QUEUED`` read 3, expected 2), 1 and 2 pass
     - as 1.2
   * - 3 to 5, TC-OV-22 placement early=0, 1, 2
     - TAKEN_FREES_WAY
     - all, on both
     - early=0 fails (first packet of R3's key dropped, expected to hit
       R3), 1 and 2 pass
     - as 1.2
   * - 6 to 15, TC-OV-23 d=2 to 11
     - MEET_OLDEST_FIRST
     - all, on both
     - d=5 to 9 fail (pulled data at R2's buffer), the rest pass
     - as 1.2
   * - all, 16
     -
     -
     - 9 pass, 7 fail
     - 9 pass, 7 fail

With early=1 and 2, R3 joins in P4 in H's trigger cycle (147) or one cycle
before it, so R3's trigger bit is set. After S takes R1 in cycle 154, R3
looks up again in 157 and is inserted in 161. These cases are reached and
correct. ``make queue_trace`` still passes 22 of
22 on ``rtl/`` with the changed ``eco/trace/run_cases.py``. The twelve
runs of ``design.json`` pass on the trace build of ``rtl/``, which holds
the new tasks, and ``+test=overflow`` still reports 22 reached cases of
TC-OV-17 to TC-OV-21.

Fix
---

Both rules are now in ``rtl/tme_match.sv``. Nothing else in ``rtl/``
changes.

* ``post_trig_valid`` has a third term, ``p4_taken & p4_op_q.probe``. A
  first packet that takes a recheck in P4 triggers the bucket as a freed
  way does, so a receive that joined after the freeing header's trigger
  looks up again and takes the way that the take left free.
* P1 to P4 keep the unexpected ways of their bucket stored from the P0
  cycle on (``p1_fresh_q`` to ``p4_fresh_q``), the store in the P0 cycle
  included. A recheck with an older receive of its bucket waiting
  (``p4_behind``, from ``post_query_waiting``) does not convert, and does
  not pull a hit in such a way (``p4_yield``). It resolves as a receive
  that stays in the queue, with the trigger bit that the store set, so the
  restart from the oldest decides. The exit registers are not loaded,
  because the receive is still waiting.

With d=9 on the fix (``build/trace/open/case13_fix.md``), R2's recheck
takes P0 in cycle 143 and is in P4 when S is stored in cycle 147. It stays
(``p4_append``) instead of converting. Both trigger bits are set in 148,
R1's recheck takes P0 in 150 and pulls S in 154, and R2 looks up again in
157 and stays. With d=5 (``case9_fix.md``), S is stored in cycle 143,
the cycle in which R2's recheck takes P0. R2 hits S in P3, and in P4 in
cycle 147 it stays with ``p4_hit_q`` set and no pull. With TC-OV-22 early=0 (``case0_fix.md``), S takes R1 in
cycle 154 with ``post_trig_valid`` high, R3 looks up in 157 and is
inserted in 161.

A per-key check against the eight slots was not taken, because it needs
80-bit compares in P4. The bucket mask costs at most one more recheck round
when a header of another key is stored in the bucket. The new terms come
from registers and ``post_query_waiting``, which ``p4_join`` already
uses.

``make queue_trace_open`` now requires every case to pass on ``rtl/`` and
the folded 1.2 RTL to fail exactly cases 0, 3 and 9 to 13
(``--first-misses`` of ``eco/trace/run_cases.py``). TC-OV-22 and TC-OV-23
also run in ``+test=overflow``, which prints ``REACHED TC-OV-22 and
TC-OV-23: 16`` and fails on fewer.

.. list-table::
   :header-rows: 1

   * - Cases
     - Folded 1.2
     - ``rtl/`` before the fix
     - ``rtl/`` with the fix
   * - 0 and 3, TC-OV-22 early=0
     - fail
     - fail
     - pass
   * - 1, 2, 4 and 5, TC-OV-22 early=1 and 2
     - pass
     - pass
     - pass
   * - 6 to 8, 14 and 15, TC-OV-23 d=2 to 4, 10 and 11
     - pass
     - pass
     - pass
   * - 9 to 13, TC-OV-23 d=5 to 9
     - fail
     - fail
     - pass
   * - all, 16
     - 9 pass, 7 fail
     - 9 pass, 7 fail
     - 16 pass

Checks on the fix
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make queue_trace_open``
     - pass; 16 of 16 cases reached on both designs, none failing on the
       fix, 0, 3 and 9 to 13 failing on the folded 1.2 RTL
   * - ``make queue_trace``
     - pass; 22 of 22 cases reached and passing on the fix, 3 failing on
       the folded 1.2 RTL as before; post rate 1.000 a cycle with the
       queue empty and 0.681 with one receive waiting, on both designs
   * - ``signoff run signoff/tme.toml --only lock,design,bench``
     - pass, 16 of 16 bench items, twice; the runs take 5.14 and 6.25 s
       together, and the ``overflow`` run 0.72 and 1.04 s;
       ``bench_payload_gbps`` 230.42, ``bench_headers_per_cycle`` 1,
       ``bench_decision_cycles`` 4
   * - ``make regress``, seeds 1 to 6
     - 60 of 60 pass; ``REACHED TC-OV-22 and TC-OV-23: 16`` at every seed
   * - ``make ways`` (``tables`` at 4 and 6 ways), and ``overflow`` at 4 and
       6 ways
     - pass; ``overflow`` reaches all 16 open cases at both counts
   * - ``signoff run signoff/tme.toml --only bench,mutants,coverage``
     - pass; lines 99.57 % (1,402 of 1,408), branches 99.67 % (609 of
       611), the misses in ``tme_resume`` as before; mutants 30 of 30 and
       20 of 20 in control logic
   * - synthesis (``tools/synth.tcl``, SS), ``rtl/`` before against after
       the fix
     - 62,255 against 62,053 cells, 19,319 against 19,327 registers (the
       eight ``p*_fresh_q`` flops), 18,655.7 against 18,635.5 um2
   * - worst setup slack of that synthesis, ideal clocks, into registers
       the fix reaches
     - ``probe_valid_q`` -25.4 against -27.2 ps, ``c4_took_post_q`` -31.6
       against -26.1 ps, ``p4_valid_q`` -34.6 against +78.4 ps,
       ``slot_trig_q`` +127.8 against +224.3 ps, ``p4_fresh_q`` +280.6 ps,
       ``p1_fresh_q`` +60.9 ps

The cell count falls although logic is added, so the area difference is
within the run-to-run spread of synthesis. The two slacks below zero were
below zero before the fix, by about as much, and come before any repair.

Checks of the checks
--------------------

* On the fix, ``eco/trace/run_cases.py --first-misses`` exits 1 with a
  wrong list of the folded 1.2 RTL's misses (without 13: ``Recorded as
  misses of the folded 1.2: 0, 3, 9, 10, 11, 12, which differs``), and
  with the folded 1.2 bench in place of the fix it exits 1 on the seven
  unlisted misses.
* The new bench, built on ``rtl/`` as it was before the fix, fails
  ``+test=overflow`` at TC-OV-22: ``counter POSTS_QUEUED TC-OV-22 count
  early=0 after a waiting receive leaves the queue: read 149, expected
  148``.
* ``eco/trace/run_cases.py --misses`` exits 1 with a wrong list (14 for
  13: ``Recorded as misses but passing on the fix: 14`` and ``Failing on
  the fix but not recorded as misses: 13 (TC-OV-23 d=9)``) and with no
  list, and exits 0 with the list of ``tools/trace.mk``.
* The reach checks stop a case that misses its scenario, and such a case
  prints no ``CASE`` line. In trial builds, TC-OV-22 stopped with S 2
  cycles after H's decision, where R1's recheck met S in P4 (``did not hit
  the admitted receive ... (MT-08 stored and pulled by an insert on its
  way)``), and with S 4 cycles after it, 8 cycles after H (``did not hit
  the admitted receive 1 to 7 cycles after message 1 (MT-02 hit)``).
  TC-OV-23 stopped when X hit a posted receive instead of being stored
  (``... (MT-02 hit) and ... were not both stored with two receives
  waiting``). ``run_cases.py`` listed these cases as not reached and
  exited 1.

Not checked
-----------

* The pipeline model was not run against the fixed RTL's exact terms. It
  has the two rules, but not the bucket mask in place of a key compare.
* TC-OV-22 was run only with free-flowing lanes and one freed way. The
  held lanes of TC-OV-17 to TC-OV-21 and a take beside a second free way
  were not tried. TC-OV-23 was run with two waiting receives and a
  trigger by a store, not by a freed way.
* No directed case has a yield while the pull queue is full, or a header
  of another key stored in the bucket beside a yield, which costs one more
  recheck round by design.
* Layout and timing after layout. The slacks of the fix are from synthesis
  with ideal clocks and fan-out wires.
* The random runs at seeds 1 to 4 pass on both designs, so they do not
  show either fault.
