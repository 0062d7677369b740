Sign-off and release of 1.2
===========================

Release 1.2 is the layout ``eco12b_closed``: the 1.1 database with the two
ECO steps of ``runs/2026-12-21_eco_1_2_flow.rst``. Its configuration is
``signoff/tme_eco_1_2.toml`` (``tme-eco-1-2``). Every run was at 8 threads.

Whole sign-offs
---------------

The first whole sign-off of the first step alone (``eco12_spot_signoff``)
failed ``frozen``, on an exception for a cell the stitch stage had added,
and ``goals``, on sign-off's own count of rerouted nets; both were in our
configuration and were mended before the second step was laid.

The first whole sign-off of the two-step layout (``eco12b_signoff``) failed
``clocks``::

    fail slew/func/TT: 109.66 ps (at most 60), u_match.insert_free_q[1]$_DFF_P_/CLK; 6 of 19298 pins over

The second step's flops had hung on the leaf clock nets of scan neighbours
up to 154 um away. They now take the leaf clock of the nearest kept flop,
and the layout was laid again (``eco12b_closed``).

The second whole sign-off (``eco12b_signoff_2``, ``make record`` from
00:39 on commit 279d005, 30 minutes) passed 30 checks and failed
``faults``::

    FAIL  faults       18 of 19 items passed, 251 s
            fail frozen_moved_earlier_cell: no item of frozen went from pass to fail
    SIGNOFF FAIL tme-eco-1-2 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

The planted fault moves a cell of the 1.1 cones, and picked ``eco_cone_0``,
which the second step's fix stage sized and the legaliser moved, so it is a
named exception of ``[frozen]`` and moving it again changes nothing that
``frozen`` keeps. ``tests/faults/frozen_moved_earlier_cell.py`` now picks
the first 1.1 cell that stands where the 1.1 DEF has it (``eco_cone_10``).
``signoff run --only faults`` on the same layout, with its own ``--out``,
then passed 19 of 19. Its other figures were written to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco12b_signoff_2``
   * - setup, worst (func, SS; TT; FF)
     - +16.7 ps; +182.1 ps; +251.3 ps
   * - hold, worst (FF; TT; SS)
     - +13.7 ps; +23.0 ps; +29.4 ps
   * - setup, shift (SS)
     - +709.3 ps
   * - clock slew, worst
     - 47.0 ps
   * - port skew
     - 26.4 ps
   * - IR drop, worse rail
     - 1.23% (8.6 mV)
   * - power on the workload (TT)
     - 83.78 mW
   * - ``frozen``
     - 1,936 added, 87 removed, 4 resized, 3 moved, 3,706 nets rerouted
   * - coverage; mutants
     - 99.6% of lines, 99.7% of branches; 100% of all and of control

Release run
-----------

The release commit is e614a87 (tag ``v1.2``). ``make release THREADS=8`` ran
on a clean clone of it beside the project, with ``build/`` a link to an
empty folder. It rebuilt 1.0 and 1.1 and both 1.2 steps, checking each
final DEF against its hash (the first 1.2 step's 8ca9a73640a7 among them),
built the views and ran the whole sign-off with the release bars, then the
own checks, in 2,573 s (42 min 53 s)::

    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  frozen       6 of 6 items passed, 243 s
    PASS  slack        36 of 36 items passed, 268 s
    PASS  clocks       16 of 16 items passed, 1376 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       19 of 19 items passed, 253 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tme-eco-1-2: 32 passed; not applicable: antenna, levels

Its final DEF is byte-identical to that of ``eco12b_signoff_2`` (sha256
a28423aedcd7), so the figures above are the release's. CI (``.ci/run`` on
another clean clone of the same commit, with an empty home folder) passed
beside it in 471 s: sign-off checks 229 s, model 1 s, flow 27 s,
equivalence 35 s, early checks 157 s, floorplan check 22 s.

Not checked
-----------

* ``make signoff_1_1`` and ``make signoff_base`` were not run at HEAD (see
  the README's "Older releases").
