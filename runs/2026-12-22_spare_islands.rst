Spare-cell islands, and the outline with them
=============================================

Runs ``fold_no_spares`` (the flow of commit 2884936, before this work) and
``spare_islands`` (``runs.csv``), both on the folded 1.2 RTL of commit
2884936. Each layout was judged with ``signoff run signoff/tme.toml --only
slack,electrical``, and ``spare_islands`` also with ``equiv``,
``structure``, ``placement``, ``routing``, ``clocks`` and ``faults``,
``make checks``, ``make placed_checks``, ``make scan_links`` and
``make netsim``. All of them passed.

Cause
-----

A metal-only ECO of release 2.0 needs spare cells already in the layout,
and the flow placed none. The outline had to stay at 52% starting
utilization with the spares counted.

Fix
---

* A stage of its own, ``flow/4_spares.tcl`` between global placement and
  the scan stitch, adds 24 islands of 29 spare cells and a tie-low cell on
  a 6 x 4 grid over the core. ``doc/integration.rst`` ("Spare cells") gives
  the plan, the names and the ties. The gates and tie nets are dont_touch.
  The 72 spare flops are scan flops on ``core_clk`` and stay free, so that
  the stitch chains them and the tree clocks them.
* The floorplan sizes the core at 52% of the scan-mapped cells and the
  planned spare area (``spare_plan_area`` in ``flow/common.tcl``).
* ``make equiv-place`` stopped on the spare flops::

      Verdict: INCONCLUSIVE (exit 2): unmatched-registers a port or a register's pin rests on a register that has no partner
      diagnosis: 44 points rest on registers without partner and were not compared in full

  eqcheck refuses ``unread: spare`` with ``registers: paired``. The copy of
  the placed netlist now drops the spare cells and ties low the 45 scan
  inputs that they drove, and the job passes register by register. Sign-off's
  own equiv passed with the spares in, with no entry, on the placed and on
  the final layout. Its early checks passed on the placed layout (lock, taps,
  sdc, constrained and exceptions, 3.5 minutes).
* ``scripts/instance_counts.py`` stopped with ``ERROR 720 instances with
  names of no known kind`` and now counts them as a kind of their own.
  ``scripts/check_utilization.py`` reports their count and area.
* ``scripts/check_floorplan.py`` read 51.58% at the floorplan, within its
  tolerance but short of the plan, and now adds the planned spare area
  there (51.99%). A new part holds the placed layout to the plan. Two
  planted faults (``spare_missing``, ``spare_scattered``) fail it, in
  ``make cases`` and in sign-off's ``faults``.

Outline
-------

The scan-mapped netlist is 11,452.3 um2 and the planned spares 91.0 um2
(89.9 um2 of spare cells and 1.0 um2 of tie cells). At 52% the core is
223.61 x 138.24 um and the die 227.07 x 142.56 um (32,371.1 um2, 1.59:1).
The pin plan, the edges and the macro plan are unchanged, and the east
column moved 1.29 um east with the core edge. The die is 271 um2 over the goal of
32,100 um2 in the lock. Without spares the folded RTL alone gives
32,186.3 um2, 86 um2 over.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fold_no_spares``
     - ``spare_islands``
   * - Die (um2)
     - 32,186.3
     - 32,371.1
   * - Setup at SS, sign-off (ps)
     - +23.9
     - +51.3
   * - Hold at FF, sign-off (ps)
     - +14.7
     - +15.3
   * - Setup after routing, flow report (ps)
     - +25.5
     - +42.4
   * - Global-route overflow, DRC markers
     - 0, 0
     - 0, 0
   * - Placed cells
     - 72,294
     - 73,756
   * - Hold buffers
     - 2,056
     - 2,405
   * - Clock buffers
     - 1,513
     - 1,778
   * - Utilization after routing (%)
     - 56.8
     - 56.9

Setup is the sign-off figure of mode ``func``. The worst setup path of
``spare_islands`` is ``u_stage.head_seq[3]`` to ``u_stage.resolve_ptr[7]``,
and the worst hold at FF is ``u_match.u_uxs.entry_rec_q[0][6]`` into
``u_ux_way1``. The new layout has 1,462 more cells: the 720 spare and tie
cells, and the rest from repairs on a placement that changed as a whole.
About 70 of the 349 more hold buffers stand on scan links into or out of
a spare flop. The tree builder made 257 more buffers on ``core_clk`` and 8
more on ``fab_clk``, whose sinks did not change, so that difference comes
from the placement rather than from the 72 new sinks.

Detailed placement moved cells 0.2 um on average in both runs (largest
17.8 um before and 18.7 um with the spares). The islands did not crowd
the routes: over the gcells under them the global routes took 49% of the
tracks on average and 83% at most, against 42% over the whole die. Global
routing ended without overflow in both runs, and the router's tightest
area read 119% of what detailed routing can fill in both.

What was not checked here
-------------------------

No whole sign-off was run. Power, IR, the DRC and LVS decks, gatesim,
crossings, rtl and the record check were not run, and the views were not
rebuilt. Sign-off's goal ``die_area_um2`` (at most 32,100) will fail on
this outline. Every run was made at 4 threads, and the final RTL will move
every figure above.
