Count findings of the exit rule on the 2.0 RTL
==============================================

REQ-RG-06 counts a new receive in ``POSTS_QUEUED`` when, in acceptance
order, it finds its bucket full or receives of its bucket waiting. The 2.0
RTL decides this at P4 for each new receive from its freed mask F, its
stored mask U and its late flag L, and from the exit event (``exit_q``)
that a waiting receive registers when it leaves P4. A new receive is
counted when it is inserted while its bucket is full with F added, or when
it is inserted or pulls with L set (``post_res_queued`` in ``tme_match``).
Joins and queueing count as before.

The pipeline model with the RTL's rule (``EXIT_RULE`` in
``model/murphi/pipeline.m``) gave three counterexamples, each one count too
few. We wrote a directed case for each (TC-OV-24 to TC-OV-26,
``+test=count_open``) and ran them with ``make queue_trace_count_open``
on the folded 1.2 RTL and on ``rtl/``. All
three are reached on ``rtl/``. Each fails there with ``POSTS_QUEUED`` one
low, and the folded 1.2 RTL fails the same cases with the same count. The
reference checks the count against acceptance order, and reach is judged
from the stimulus and the reference alone.

In every case R1 and R2 are new receives of one bucket, R1 accepted first,
and a first packet H1 of R1's key accepted after R2 hits the oldest entry of
that key (R0) and lets R1 in. In acceptance order both R1 and R2 count.
The bucket is filled before the case, so its three ways stand in for the
one or two ways of the model.

We ran the target again on the 2.0 RTL freeze (commit 4ccf1d1, with the
queue fixes of R-08 and R-09). The same six cases fail with the same
count, on both designs, and every case is reached.

A counted insert registers no exit (TC-OV-24)
---------------------------------------------

The bucket is full and holds a stored header H0 of R2's key. R1 is
accepted in cycle 142, and R2 and H1 in cycle 143. H1 frees R0's way in C4
in the cycle in which R1 decides in P4, so R1 is inserted and counted
(``p4_order_full``, since the way is freed by a later header). Two cycles
later R2 hits H0 and pulls it. No receive waits in the queue and no exit
event was registered, because ``exit_q`` is set only for receives that
leave the queue, so R2 has L clear and is not counted. In acceptance order
R1 waited until H1, so R2 joined it.

The signals on ``rtl/`` (``build/trace/count/case0_fix.md``):

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``c4_pt_clear``
     - ``p4_valid_q``
     - ``insert_go``
     - ``pull_go``
     - ``exit_q``
     - ``p4_freed_q``
     - ``p4_late_q``
     - ``p4_order_full``
     - ``post_res_queued``
     - ``ev_posts_queued``
   * - 147 (H1 frees way 0, R1 inserted)
     - 1
     - 1
     - 1
     - 0
     - 0
     - 000
     - 0
     - 1
     - 0
     - 0
   * - 148
     - 0
     - 0
     - 0
     - 0
     - 0
     - 001
     - 0
     - 1
     - 1
     - 0
   * - 149 (R2 pulls H0)
     - 0
     - 1
     - 0
     - 1
     - 0
     - 001
     - 0
     - 1
     - 0
     - 1
   * - 150
     - 0
     - 0
     - 0
     - 0
     - 0
     - 001
     - 0
     - 1
     - 0
     - 0

``post_query_waiting`` stays low throughout. The count check reads
``counter POSTS_QUEUED TC-OV-24 gap=1 d=0 ... read 1, expected 2``. The
other five cases pass. In the one we traced (gap=1 d=1), R1 reaches P4
before H1's clear, finds the bucket full and is queued, and R2 joins it.

R1 takes the later-freed way (TC-OV-25)
---------------------------------------

R0 is the entry of way 0. R1 is accepted, then a header HX of way 1's key
(in R1's cycle or one later), then R2 one cycle after HX, then H1 with R2
or one cycle later. In acceptance order HX admits R1 into way 1, R2 finds
the bucket full and waits, and H1 admits R2 into way 0.

On ``rtl/`` HX frees way 1 in cycle 195 and H1 frees way 0 in cycle 196,
while R1 decides in P4. R1 takes the lowest free way (0) and is counted,
since both frees come from headers accepted after it (``p4_freed_q`` 010
and way 0 freed now). R2 decides in cycle 202 with ``p4_freed_q`` 001. Way
1 was freed by HX, which is older than R2, so it is outside F, and R2 is
inserted into it without a count (``p4_order_full`` 0). Three of the four
timings fail. With HX one cycle after R1 and H1 one cycle after R2, H1
frees way 0 only after R1 has decided. R1 then takes way 1, R2 takes way 0,
which is in its F, and both are counted.

A take of a new receive's insert never counts (TC-OV-26)
--------------------------------------------------------

R1 waits in the queue when the case starts. Ten receives that pull stored
headers of other buckets stand in the post lane while the responses are
held, so R2 (accepted in cycle 253) stands behind them. H0 frees R0's
way in cycle 258, so R1 looks up again ahead of R2. H1 is stored in cycle
259, and R1's recheck pulls it once the lane moves. A first packet H2 of
the same key follows the end of the hold by ``late`` cycles. In acceptance
order R2 joined R1 and is admitted by H1, and H2 hits R2.

On ``rtl/`` R1's recheck pulls H1 in cycle 309. The exit event of cycle
310 is a pull of a way stored by a header accepted after R2, so R2 reaches
P4 with the free way in F and L set (cycle 311, ``p4_freed_q`` 001,
``p4_late_q`` 1). H2 is in C3 in that cycle, holds R2's insert and takes
it (``p4_taken`` in cycle 312). ``post_res_queued`` has terms only for
``insert_go`` and ``pull_go``, so R2 is not counted although L is set. This
fails with H2 5 cycles after the hold for d=1 and 6 cycles for d=2. With
H2 one cycle or more later the count is right.

Two versions of the case did not reach the counterexample. Without the held
post lane, R2 reaches P4 while R1 still waits and joins it
(``p4_join``), which counts. With H2 earlier than the listed timings, H2 is
stored and R2 meets it in P4 (REQ-MT-08), so H2 does not hit R2. The bench
stops such a case as not reached, and the sweep starts at ``late = d + 4``
for that reason.

Results
-------

Each case is one run on each design (``build/trace/count/cases.md``, log
in ``runs/2026-12-22_count_findings.log``). ``make
queue_trace_count_open`` exits 0, because the failing cases are exactly
the six misses listed in ``tools/trace.mk``.

.. list-table::
   :header-rows: 1

   * - Cases
     - Counterexample
     - Reached
     - Folded 1.2
     - ``rtl/``
   * - 0 to 5, TC-OV-24 gap=1, 2 and d=0 to 2
     - counted insert, no exit
     - all, on both
     - gap=1 d=0 fails (read 1, expected 2), the rest pass
     - as 1.2
   * - 6 to 9, TC-OV-25 gap=0, 1 and d=0, 1
     - later-freed way
     - all, on both
     - gap=0 d=0, gap=0 d=1 and gap=1 d=0 fail (read 1, expected 2),
       gap=1 d=1 passes
     - as 1.2
   * - 10 to 21, TC-OV-26 d=1, 2 and late=d+4 to d+9
     - taken insert
     - all, on both
     - d=1 late=5 and d=2 late=6 fail (read 1, expected 2), the rest pass
     - as 1.2
   * - all, 22
     -
     -
     - 16 pass, 6 fail
     - 16 pass, 6 fail

The signals of case 10 are the same cycle for cycle on both designs
(``case10_base.md``, ``case10_fix.md``). The 1.2 late flag is set by R1's
pull in the same cycle as the 2.0 flag, and 1.2 has no term for a take
either. On the same benches the cases of ``make queue_trace`` still pass
22 of 22 and those of ``make queue_trace_open`` still fail exactly their 7
recorded misses (both run with ``run_cases.py`` alone, without the post
rate).

A count that is right by construction
-------------------------------------

The three faults share one cause. The RTL rebuilds the acceptance-order
state of a bucket at P4 from the ways it sees and from events that name
ways. That state is a number, and the rebuild goes wrong whenever the
pipeline takes another path than acceptance order:

* A new receive that counts stands for a receive that waited. Receives
  behind it must see it as waiting until the header that admits it in
  order, whether it was inserted, pulled or taken.
* Ways are interchangeable. The count must not depend on which way a
  receive takes, only on how many ways were taken in acceptance order.
* Every outcome of a new receive (insert, pull, convert or a take in P4)
  must read the same decision.

A count right by construction keeps, for every bucket with operations in
flight, the number of ways taken plus the number of receives waiting, in
acceptance order. Each receive would read that number at its sequence
number and add itself. Each header would change it at its own sequence
number when it decides (a freed way lowers it, and a waiting receive
admitted by it leaves it unchanged). A receive is counted when the number
at its turn shows a full bucket or a waiting receive. The existing holds
already keep a receive's P4 decision until every older header has
decided, so the remaining work is to apply younger headers after it rather
than before it. Since the lanes hold only a few operations, a small table
of such counts with sequence numbers would do, and the count no longer
depends on the way masks, the exit event or the outcome in P4.

Checks of the checks
--------------------

* ``eco/trace/run_cases.py --misses`` exits 1 with a wrong list (17 for
  16: ``Recorded as misses but passing on the fix: 17`` and ``Failing on
  the fix but not recorded as misses: 16 (TC-OV-26 d=2 late=6)``), and
  exits 0 with the list of ``tools/trace.mk``.
* The reach checks stop a case that misses its scenario. In trial builds,
  TC-OV-26 with H2 0 to 4 (d=1) or 0 to 5 (d=2) cycles after the hold
  stopped with ``header #13
  ... did not hit R2 (MT-08 stored and pulled by an insert on its way)``.
  Such cases print no ``CASE`` line.

Not checked
-----------

* No fix was tried, because ``rtl/`` is frozen. The count described above
  is not in the model or the RTL.
* ``make queue_trace_count_open`` was run with ``TRACE_JOBS=3`` and
  ``TRACE_VERILATOR`` set to the file's command with ``-j 1``, to keep the
  two bench builds within three threads. The default settings were not
  run.
* Only one freed way per header and one receive behind R1 were tried. More
  receives leaving by one header and a bucket of two free ways in TC-OV-24
  were not.
* ``make regress``, the sign-off bench build, coverage and the runs of
  ``design.json`` were not run.
