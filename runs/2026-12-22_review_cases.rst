Admission window, leaving receives and one verdict a run
========================================================

The review of the 2.0 layout left three questions in the bench, the
reference and the specification. REQ-MT-06 counted the window of a
receive admitted by a freed way from the freeing header's acceptance,
which does not hold when a hold keeps that header or the recheck back.
Four cases that ``runs/2026-12-22_queue_trace.rst`` and
``runs/2026-12-22_occupancy_count.rst`` listed as not checked had not been
built, and two parts of the store race rule had not been seen to fail
(``runs/2026-12-22_reference_checks.rst``). The listing runs of the trace
tests printed a failure and then a pass. The RTL is unchanged (freeze
78566c4).

Admitting cycle of REQ-MT-06
----------------------------

A waiting receive R1 is admitted when a first packet H hits the bucket's
oldest receive. The design starts R1's recheck from H's decision in C4,
and the recheck is inserted a few cycles later. When a full restart queue
holds the header lane, H decides long after its acceptance. A first
packet S of R1's key that follows H's decision by one or two cycles is
then stored while R1's recheck stands in P4, and R1 meets it
(``p4_convert``) and pulls it. S comes more than 7 cycles after H's
acceptance, so the old text required a hit, and the reference failed the
run. Both designs meet in the same way. A full pull queue that holds the
post lane delays the recheck in the same manner, up to the PULL that
frees the queue.

REQ-MT-06 now counts the window from an admitting cycle. It is the
freeing header's acceptance, or the fourth cycle before its decision when
the header lane held it, or the cycle in which a PULL frees the pull queue
when a full pull queue held the post lane at that decision, whichever is
latest. This is the reading that REQ-MT-08 already gives a held receive.
The reference computes the same cycle (``admit_cycle``): the decision less
the 4 cycles of REQ-HI-03, and, for a decision while 4 PULLs are owed, the
first PULL seen at the port after that. A PULL of a message whose header is
not yet judged now waits for that header, as an ACK already did. Without
this the PULL of a met first packet, which leaves ahead of the PULL of a
receive held behind the same header, was taken for the fixed PULL in
order.

TC-OV-29 sweeps S from 6 to 10 cycles after the admitting cycle behind a
held header lane, and TC-OV-30 from 2 to 8 cycles after the freeing PULL
behind a full pull queue, each with R2 hitting a stored header and
missing. The design meets S up to distance 6 behind the held lane and up
to 3 behind the pull queue, and takes R1's insert in P4 or hits its entry
from there on, so it is within the new text at every distance and needs
no change. In TC-OV-29 miss meet=2 (case 0), H is accepted in cycle 135
and decided in 231, so the admitting cycle is 227. S is accepted in 233
and stored in 237, while R1's recheck waits in P4 (``p4_convert``), from
the signal dump of ``make queue_trace_review``::

    cycle  c4_pt_clear  c4_store  probe_any  p4_valid_q  p4_convert  pull_go  insert_go  ev_posts_queued
    231    1            0         0          0           0           0        0          0
    233    0            0         1          0           0           0        0          0
    237    0            1         0          1           1           0        0          0
    238    0            0         0          1           0           1        0          0
    240    0            0         0          1           0           0        1          0
    242    0            0         0          0           0           0        0          1

H frees the way in 231, R1's recheck enters the post lane in 233, S is
stored in 237 and met by the recheck in P4, which pulls it in 238. R2 is
then inserted into the way in 240 and counted in 242.

Cases listed but not built
--------------------------

* TC-OV-31: two waiting receives leave in one pass of rechecks. In
  acceptance order one header lets at most one waiting receive leave (it
  frees one way or stores one header), so the case takes two headers,
  a first packet X of R1b's key and a first packet H that frees a way,
  which decide in consecutive cycles behind a held header lane. The design
  starts one pass of rechecks from them, in which R1b pulls X and R1 takes
  H's way.
* TC-OV-32: a new receive Rn ahead of R2 takes the earlier-freed way.
  With H1 freeing the highest way before Rn and H2 the lowest after R2,
  both while the post lane stands behind nine pulls, R1's recheck is
  inserted into way 0 (freed later, cycle 223) and Rn into way 2 (freed
  earlier, cycle 226) in ``first=highest d=1``.
* TC-OV-33: the R-09 yield with the post lane behind a full pull queue.
  X of another key is stored before the pulls fill the lane and S of the
  waiting key while it stands. ``p4_yield`` is seen at x=0 and x=1 (cycle
  245, R2's recheck in P4 with R1 waiting), and not at x=2 to 9, where R1's
  recheck reaches S first.
* The stage counts (``skid_later_q``, ``p1_later_q`` to ``p4_later_q``):
  we did not build a case at the saturation of 7. Instead
  ``tb/tme_count_check.sv`` fails a run when a valid entry's count reaches
  7, and ``make refcheck`` shows it failing on an RTL copy whose skid entry
  keeps the count of the receive before it.
* TC-OV-34 and two mutations show the store race rule's free at the end of
  a hold and its 24-cycle window. A held receive pulls one of two stored
  headers of its bucket when its hold ends, and a first packet of a new
  key of the bucket comes 25 cycles after the latest end of the hold and
  is stored. Moved to 1 cycle (``race_hold_free``) or to exactly 24 cycles
  (``race_window``) after it, the reference calls the store a stimulus
  race.

One verdict a run
-----------------

``finish_run`` printed ``FIGURE decision_cycles`` and ``BENCH PASS`` in
the same time step as a failure, because a failure only ends the
simulation at the end of that step. A listing run (``+case=-1``) runs no
traffic, so it always failed the ``decision_cycles`` check and then
passed. Now a listing run prints its count and one ``BENCH PASS`` and no
figure, and ``finish_run`` prints neither figures nor a pass once the run
has failed. ``eco/trace/run_cases.py`` also requires the listing run to
pass. Every run was checked for the number of verdicts and figures on the
trace bench of ``rtl/``:

.. list-table::
   :header-rows: 1

   * - Runs
     - Verdicts
     - ``FIGURE`` lines
   * - ``workload``
     - one pass
     - 3
   * - ``tables``, ``overflow``, ``messages``, ``staging``,
       ``backpressure``, ``resets``, ``random`` at seeds 1 to 4,
       ``vectors``, ``queue``, ``queue_open``, ``count_open``, ``review``
       (case 0 each), ``post_rate`` (cases 0 and 1)
     - one pass
     - 1
   * - ``queue``, ``queue_open``, ``count_open``, ``review`` with
       ``+case=-1``
     - one pass (before the fix: a failure, then a pass)
     - 0 (before: 1)
   * - ``queue`` and ``review`` with ``+case=99``, ``vectors`` with a
       missing folder, an unknown ``+test``
     - one failure
     - 0

Results
-------

``make queue_trace_review`` runs each case alone on both designs
(``build/trace/review/cases.md``). Every case was reached on both.

.. list-table::
   :header-rows: 1

   * - Test
     - Cases
     - Folded 1.2 RTL
     - RTL (78566c4)
   * - TC-OV-29, held header lane, distance 6 to 10
     - 0 to 9
     - 8 pass, 2 fail one off in ``POSTS_QUEUED`` (miss meet=3 reads 1 for
       2, hit meet=2 reads 2 for 1)
     - 10 pass
   * - TC-OV-30, full pull queue, distance 2 to 8
     - 10 to 23
     - 13 pass, 1 fail (hit meet=4 reads 1 for 2)
     - 14 pass
   * - TC-OV-31, two leave in one pass
     - 24 to 29
     - 6 pass
     - 6 pass
   * - TC-OV-32, earlier-freed way taken by Rn
     - 30 to 35
     - 6 fail (reads 2 for 3 with H1 on the lowest way, 1 for 3 on the
       highest)
     - 6 pass
   * - TC-OV-33, yield behind a full pull queue
     - 36 to 45
     - 8 pass, 2 fail at x=0 and x=1 (S's pulled data goes to R2's buffer)
     - 10 pass
   * - TC-OV-34, store after a held pull
     - 46
     - pass
     - pass
   * - all
     - 47
     - 36 pass, 11 fail
     - 47 pass

The existing targets and sign-off's checks of the bench, on ``rtl/`` of
78566c4 with the bench of this change (uncommitted, on 7db12f1; lists in
``runs/2026-12-22_review_cases.log``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make regress``, seeds 1 to 6
     - 60 of 60 pass, with the stage-count check compiled in, before and
       after the last reference change
   * - ``make queue_trace`` (before the last reference change, as are the
       next two)
     - 22 of 22 pass on the RTL; the folded 1.2 RTL fails 3 as before
   * - ``make queue_trace_open``
     - 16 of 16 pass; the folded 1.2 RTL fails 0, 3 and 9 to 13, as listed
   * - ``make queue_trace_count_open``
     - 41 of 41 pass; the folded 1.2 RTL fails the 18 listed cases
   * - ``make queue_trace_review``
     - 47 of 47 pass; the folded 1.2 RTL fails 1, 5, 19 and 30 to 37,
       before and after the last reference change
   * - ``make refcheck``
     - 15 of 18 mutations seen on the first whole run (below); after the
       fix the three others seen (``REFCHECK_ONLY``, 4 builds in 8 min),
       the unmutated copy passing ``tables``, ``overflow`` and review cases
       0, 10 and 46
   * - ``make ways WAYS_COUNTS="4 5 6"`` (``tables``, with the stage-count
       check)
     - pass at 4, 5 and 6 ways (bench before the last reference change
       below)
   * - ``signoff run signoff/tme.toml --only bench -j 2 --out
       build/so_bench2`` (final bench)
     - pass, 16 of 16 items, 600 s; ``bench_payload_gbps`` 230.42,
       ``bench_headers_per_cycle`` 1, ``bench_decision_cycles`` 4
   * - ``signoff run signoff/tme.toml --only mutants,coverage -j 2 --out
       build/so_mc`` (before the last reference change)
     - pass; lines 99.57% (1,378 of 1,384), branches 99.67% (599 of 601);
       mutants 30 of 30, control 20 of 20

Sign-off's bench runs are those of ``design.json``, which did not change,
so the new cases add no run time to CI.

The first whole ``make refcheck`` (19 builds, 76 min 54 s two at a time)
saw 15 of its 18 mutations fail as expected and failed on three. The
reference counted every long hold of the post lane, held ACKs and restarts
included, as a full pull queue, so in TC-OV-29, whose header lane stands
because the responses are held, that term alone allowed the meet and
``admit_held_lane`` passed. The reference now opens such a hold only while
4 PULLs are owed. ``admit_pull_free`` failed as intended, but its pattern
missed the padded ``saw    drop`` of the message. ``pull_order`` still
failed, but with a PULL left unmatched at drain rather than a PULL
mismatch, because a PULL of a message with an unjudged header now waits.
Both patterns were corrected, and the three mutations were run again on
the final bench (``REFCHECK_ONLY``).

After the merge
---------------

On main at f82a68d (the bench above, committed) ``make queue_trace``,
``make queue_trace_open`` and ``make queue_trace_count_open`` passed again,
each with the listed failures of the folded 1.2 RTL. A whole ``make
refcheck REFCHECK_JOBS=3`` (19 builds, 48 min 14 s) saw all 18 mutations
fail as expected, but the unmutated copy's build was killed (``c++: fatal
error: Killed signal terminated program cc1plus``) while the release run
took the memory beside it, so its five runs did not run and the whole run
ended in FAIL. A second run with ``REFCHECK_ONLY`` set to one mutation of
each run (``race_wide``, ``pull_order``, ``reach_review``,
``admit_pull_free``, ``race_window``; 6 builds, 19 min 17 s) passed: the
unmutated copy passed all five runs and each of the five mutations failed
again. No single run has shown all 18 mutations and the unmutated copy
together on the final bench.

Not checked
-----------

* TC-OV-29 to TC-OV-34 are not in a run of ``design.json``, so sign-off's
  bench, coverage and mutants do not run them.
* S one cycle after H's decision or after the freeing PULL is not planned,
  since the stimulus sees those events only at the end of their cycle.
* The reference knows the pull queue only as the PULLs that it owes, and
  it adds a PULL when it judges the header that causes it, up to 8 cycles
  after the decision. Its full pull queue can therefore start later than
  the design's.
* No stimulus reaches a stage count of 7, and the check does not run in
  sign-off or on the netlists. At 5 ways the check ran only in ``make
  ways``.
* TC-OV-33 reaches the yield at two of its ten offsets, seen in the signal
  dump, not by the reach check, which judges the stimulus and the
  reference only.
* The pipeline model was not run.
