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

``make queue_trace_count_open`` on the RTL freeze 78566c4 (table in
``runs/2026-12-22_occupancy_count.log``)::

    Failing on the fix: none
    Failing on the folded 1.2: 0, 6, 7, 8, 10, 16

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
   * - TC-OV-17 to TC-OV-21, 22 cases (``make queue_trace``)
     - 3 fail
     - 22 pass
     - 22 pass
   * - TC-OV-22 and TC-OV-23, 16 cases (``make queue_trace_open``)
     - 7 fail
     - 16 pass
     - 16 pass
   * - ``+test=overflow`` (TC-OV-01 to TC-OV-26)
     - fails at TC-OV-19
     - fails at TC-OV-24
     - pass, every case reached
   * - ``make regress``, seeds 1 to 6
     -
     - 60 of 60 (the bench without TC-OV-24 to TC-OV-26)
     - 60 of 60 (bench of 011c6ac)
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

Not checked
-----------

* No test reaches the saturation of a stage count at 7. It keeps both
  comparisons exact for ``PT_WAYS`` up to 6, since a count of 7 already
  puts the occupancy above ``PT_WAYS``.
* The model's check of the rule is in ``model/murphi/README.rst``; what it
  leaves out is listed there.
