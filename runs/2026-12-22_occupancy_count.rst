POSTS_QUEUED by occupancy in acceptance order
=============================================

The first 2.0 freeze (4ccf1d1) counted a new receive in ``POSTS_QUEUED``
from a freed mask, a stored mask, a late flag and a registered exit of a
waiting receive. The pipeline model with that rule (``EXIT_RULE``) gave
three counterexamples, and the RTL read one too low in 6 of the 22 directed
cases TC-OV-24 to TC-OV-26 (``runs/2026-12-22_count_findings.rst``). The
folded 1.2 RTL fails the same six. Each error was a case that the way
numbers did not describe: an insert that counts but is no exit, a way freed
later taken by the older receive, and a take in P4, which had no term.

Cause and fix
-------------

REQ-RG-06 asks whether, in acceptance order, a new receive found its bucket
full or receives of its bucket waiting. That is a question about the
bucket's occupancy (ways taken plus receives waiting) at the receive's
acceptance, not about which way was freed by whom. The holds of the post
lane already let every header accepted before the receive decide before it,
and the rechecks that those headers start pass it at P0. In P4 the table and
the queue therefore show acceptance order less what later headers did since,
and each later header lowers the occupancy by at most one: it frees a way,
a lookup in P4 pulls a header that it stored, or it takes an insert in P4.

The fix (commit 78566c4) counts those events for each receive from the skid
buffer to P4 (``skid_later_q``, ``p1_later_q`` to ``p4_later_q``, three bits,
saturating) and adds the count back in P4 to the valid ways and to the
receives waiting (``post_query_count``). An insert or a take counts at an
occupancy of at least ``PT_WAYS``, a pull above it. Pull and take events are
registered first (``leave_q``), so the P4 decision stays off the stage
counts. The freed masks, late flags and exit registers go. The decisions of
the lane do not change, and no hold is added. REQ-RG-06 and the
microarchitecture's "Fullness in acceptance order" give the count in these
terms (commit d17ad4a).

In TC-OV-24 gap=1 d=0 (case 0), R1 reaches P4 in cycle 147 as H1 frees
R0's way. The way is free, but H1 is later than R1, so the occupancy is two
valid ways plus one event, and R1's insert counts. R2 pulls its stored
header in cycle 149 with three ways valid and H1's event, an occupancy of
four, so it counts too (``build/trace/count/case0_fix.md``)::

    cycle  c4_pt_clear  insert_go  p4_later  p4_full_then  p4_waited_then  post_res_queued
    147    1            1          001       1             0               0
    148    0            0          001       1             1               1
    149    0            0          001       1             1               0
    150    0            0          001       1             1               1

In TC-OV-26 d=1 late=5 (case 10), R1's recheck pulls H1 in cycle 309, and
R2 counts that pull and the later take of its own insert by H2
(``p4_later`` 010, then 011) and is counted in cycle 313.

Results
-------

``make queue_trace_count_open`` on the RTL freeze 78566c4 with the bench
of 7db12f1, which adds TC-OV-27 and TC-OV-28 (cases 22 to 40, below; table
in ``runs/2026-12-22_occupancy_count.log``)::

    Failing on the fix: none
    Failing on the folded 1.2: 0, 6, 7, 8, 10, 16, 22, 25, 28, 31, 32, 33, 34, 35, 36, 37, 38, 39

.. list-table::
   :header-rows: 1

   * - Check
     - Folded 1.2 RTL
     - First freeze 4ccf1d1
     - Freeze 78566c4
   * - TC-OV-24 to TC-OV-26, 22 cases
     - 6 fail one low
     - 6 fail one low
     - 22 pass
   * - TC-OV-27 and TC-OV-28, 19 cases
     - 12 fail one low
     - not run
     - 19 pass
   * - TC-OV-17 to TC-OV-21, 22 cases (``make queue_trace``)
     - 3 fail
     - 22 pass
     - 22 pass
   * - TC-OV-22 and TC-OV-23, 16 cases (``make queue_trace_open``)
     - 7 fail
     - 16 pass
     - 16 pass
   * - ``+test=overflow`` (TC-OV-01 to TC-OV-28)
     - fails at TC-OV-19
     - fails at TC-OV-24
     - pass, every case reached (41 count cases)
   * - ``make regress``, seeds 1 to 6
     -
     - 60 of 60 (the bench without TC-OV-24 to TC-OV-26)
     - 60 of 60 (bench of 7db12f1)
   * - synthesised cells, registers
     - 61,607, 19,298 (1.2 netlist)
     - 62,042, 19,327
     - 62,092, 19,317
   * - setup at SS, hold at FF in the whole sign-off
     - +16.7 ps, +13.7 ps (``eco12b_signoff_2``)
     - +53.5 ps, +14.7 ps (``signoff_2_0b``)
     - +57.2 ps, +13.9 ps (``signoff_2_0c``)

The post rate of ``+test=post_rate`` is the same on the folded 1.2 RTL and
on the fix (1.000 receives a cycle with the queue empty, 0.681 with one
receive waiting), as the fix adds no hold. ``make ways`` passed at 4 and 6
posted ways, and sign-off's bench, coverage and mutant checks passed on the
fix (``build/signoff_func``: coverage 99.57% of lines and 99.67% of
branches, 100 of 100 control mutants, 230.42 Gb/s at one header a cycle).

The model's replay
------------------

The pipeline model with the occupancy rule (``OCCUPANCY_RULE``) first
failed all 8 of its design runs, each one count too many, in two kinds of
trace. In one, a receive R1 finds its bucket full, a header accepted after
it frees a way, R1 is inserted into it and a later header takes the insert
in P4. In the other, a receive R2 is accepted between a receive R1 that
takes the last way and the header that R1 then meets. The RTL counts R1 in
the first trace and R2 in the second. The model's replay counted neither,
because it took the take for a meet and gave a meeting receive no way.

REQ-RG-06 counts both: a receive that counts "is then inserted, pulls, or
is taken on its way into the table", and the exception for a meet is the
meeting receive's own. The bench's reference handles every receive at its
acceptance and only takes back the meeting receive's own count, so it
counts both too. We wrote the two traces as directed cases, TC-OV-27 (a
take after a later-freed way, gap 1 to 3, H2 4 to 6 cycles after the hold)
and TC-OV-28 (R2 between R1 and the header it meets, held and open). Every
one of the 19 is reached on both designs; the RTL passes all of them and the
folded 1.2 RTL reads one low in 12. The replay was corrected to the same
reading and REQ-RG-06 got a sentence of its own for it (review row R-11).
With the replay corrected, the model still failed in one more trace, in
which a receive moved into P4 beside an insert that waited there for its
slot and met a header that the insert should have seen first. The RTL never
does this: P3 moves on only behind an empty P4 or a pull (``p4_free``). With
the model's P3 held the same way, ``make model`` passed all 45 runs in
25 min 53 s at 4 threads, with the 7 ``OCCUPANCY_RULE`` runs passing and
each of ``OCC_CLEARS``, ``OCC_PULLS``, ``OCC_TAKES`` and ``MEET_IN_ORDER``
failing when false (``model/murphi/README.rst``).

Not checked
-----------

* No test reaches the saturation of a stage count at 7. It keeps both
  comparisons exact for ``PT_WAYS`` up to 6, since a count of 7 already
  puts the occupancy above ``PT_WAYS``.
* The model's check of the rule is in ``model/murphi/README.rst``; what it
  leaves out is listed there.
