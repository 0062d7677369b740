Release notes
=============

Release 1.1 of ``tme``
----------------------

Release 1.1 mends the one suspected fault that release 1.0 listed as not
traced, by an ECO on the signed-off database of 1.0. A receive accepted
after a first packet that frees a way of its full bucket was sent to the
overflow queue and counted in ``POSTS_QUEUED`` while that header still stood
in a held header lane, although in acceptance order the bucket had room
(REQ-RG-06). The receive was inserted from the queue a few cycles later, so
only the counter was wrong. 25 of 49 directed cases fail on the frozen RTL
(``runs/2026-12-21_posts_queued_trace.rst``, review row R-03).

The release commit is dc0e1ad (tag ``v1.1``). ``make release`` on a clean
clone of it gave SIGNOFF PASS ``tme-eco`` with 32 checks, the committed
views and the recorded figures among them, in 78 minutes
(``runs/2026-12-21_release_1_1.rst``).

Change
~~~~~~

* A new receive of a full bucket with no receives waiting goes to the queue
  only once no header of its bucket accepted before it is in C1 to C3 or in
  the header skid buffer (``queue_hold``, from the existing
  ``pull_hold_q``). It waits in P4 meanwhile, sees the older header's freed
  way and is inserted. REQ-PI-01 and REQ-RG-06 now say so.
* The frozen RTL, bench and flow scripts of 1.0 are unchanged, and make
  still rebuilds the 1.0 database byte-identical (sha256 82893730dc8e). The
  fix and the new tests TC-MT-11 to TC-MT-13, TC-OV-09 and TC-OV-10 are the
  patch ``eco/tme_eco.patch``, applied to a copy in ``build/eco/src``.
* The ECO (``make eco_layout``, ``runs/2026-12-21_eco_layout.rst``) brings
  the new cones of the four registers whose next state changed
  (``u_match.p4_valid_q``, ``post_res_valid``, ``post_res_kind[1:0]``) into
  the 1.0 database: 152 cells added, 12 swept, no start cell moved or
  resized, 434 nets routed again, no register added, scan
  chains unchanged. The cones read only signals that the layout itself
  carries, because the 1.0 repair left ten kept inverters carrying their
  complement (``runs/2026-12-21_eco_layout.rst``).
* The sign-off configuration of the shipped design is
  ``signoff/tme_eco.toml`` (``tme-eco``), with the locked limits, the
  patched copy as its design, the ECO layout's files, a ``[frozen]`` table
  from the 1.0 routed database and targets of its own. ``make signoff``
  runs it, and ``make signoff_base`` keeps the 1.0 sign-off.
* Chain 23's scan ports have their own port budget of 1.25 ns in func, on
  ``fab_clk`` as the SDC gives it, in both configurations.
* The Liberty models in ``views/`` are written again from the ECO database.
  The LEF abstract is unchanged.

Figures
~~~~~~~

Release 1.0 from the whole sign-off ``sixth_signoff`` (layout
``margin_x_hold``), release 1.1 from the whole sign-off ``eco_signoff``
(layout ``eco_queue_hold``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup, worst (func, SS)
     - +24.0 ps
     - +23.6 ps
   * - Hold, worst (FF)
     - +15.2 ps
     - +15.1 ps
   * - Setup, shift (SS)
     - +709 ps
     - +709 ps
   * - Static IR drop, VDD and VSS
     - 1.07%, 1.23%
     - 1.07%, 1.23%
   * - Power on the workload (TT)
     - 83.26 mW
     - 83.30 mW
   * - Standard cells
     - 71,876
     - 72,016
   * - Hold buffers
     - 2,288
     - 2,288
   * - Die
     - 32,001.6 um2
     - 32,001.6 um2
   * - Wire length
     - 647,806 um
     - 651,260 um
   * - Throughput on the workload
     - 230.42 Gb/s, 1.000 headers a cycle
     - 230.42 Gb/s, 1.000 headers a cycle
   * - Coverage, lines and branches
     - 99.5%, 99.7%
     - 99.5%, 99.7%
   * - Mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Planted faults
     - 18 of 18
     - 19 of 19 (the moved start cell added)

Known weaknesses of 1.1
~~~~~~~~~~~~~~~~~~~~~~~

The weaknesses of 1.0 below still hold, apart from the untraced
``POSTS_QUEUED`` case, which 1.1 mends, and the scan port budget of chain
23, which now has its own row. These come with 1.1:

* A receive that joins waiting receives of its bucket is not held for an
  older header. If that header frees a way and the waiting receive then
  pulls a stored header instead of taking it, the joining receive is
  counted although the bucket had room in acceptance order. No test reaches
  the case.
* No case put the freeing header in the header skid buffer when the
  receive decides. The hold covers that position by the same flag.
* The ECO's cones reuse layout signals that agree with the synthesised ones
  on 12,288 random patterns. Sign-off's ``equiv`` and ``rtl`` prove the
  result, but the stage itself proves only the netlist patch.
* The ECO runs one fix round. A second would need its own folder, and a
  round that leaves a violation stops the build.
* The 152 new cells are named ``eco_cone_*`` without a unit, so the unit
  picture and ``make eco_instances`` count them apart from ``u_match``.
* The placed and congestion pictures are those of layout ``margin_x_hold``,
  since the ECO keeps no global route of its own.


Release 1.0 of ``tme``
----------------------

Release 1.0 is the block as handed to chip integration: the RTL frozen at
commit 1e0eed2, the flow that builds it to GDS on ASAP7, the hand-off views
and the sign-off configuration. The release commit is b16f67a. ``make
release`` on a clean clone of it gave SIGNOFF PASS with 31 checks, the
committed views and the recorded figures among them
(``runs/2026-12-21_release.rst``).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
     - Notes
   * - RTL
     - ``rtl/`` (``rtl/files.f``)
     - frozen at commit 1e0eed2, three posted ways
   * - Testbench and reference model
     - ``tb/``, ``model/``
     - 12 bench runs, the model's vectors among them
   * - Constraints
     - ``constraints/tme_func.sdc``, ``constraints/tme_shift.sdc``
     - ps and fF, port budgets from the mean register clock arrival
   * - Flow
     - ``flow/``, ``tools/``, ``Makefile``
     - one script a stage, from synthesis to the ECO stage and the GDS
   * - LEF abstract
     - ``views/tme.lef``
     - committed, rebuilt by ``make views``
   * - Liberty models at SS, TT and FF
     - ``views/tme_ss.lib``, ``tme_tt.lib``, ``tme_ff.lib``
     - committed, rebuilt by ``make views``
   * - Netlists, SPEF by corner, SDC by mode, DEF
     - ``build/tme/views/``
     - built by ``make views``, not committed
   * - GDS
     - ``build/tme/final.gds``
     - built by ``make gds``, not committed (120 MB)
   * - Specification and notes
     - ``doc/``
     - ``spec.rst``, ``interface.rst``, ``integration.rst``,
       ``microarchitecture.rst``, ``verification.rst``,
       ``design_review.rst``
   * - Sign-off configuration
     - ``signoff/``
     - the specification's limits, the pending list (empty)
   * - Run records
     - ``runs/``
     - the table of runs and a record of each run that decided something

Changes since the frozen RTL's sign-offs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The core stands 1.728 um inside the die in x (2.16 um before), so the die
  is 224.48 x 142.56 um = 32,001.6 um2 and meets the die area goal
  (review row R-01).
* The flow repairs input hold against a launch 8 ps earlier than sign-off's,
  which kept hold at FF above 10 ps (review row R-02).
* ``make views`` builds the hand-off views and checks the abstract and the
  timing models. ``make release`` runs the whole sign-off with the release
  bars, and ``make record`` renews ``runs/signoff.csv``.
* ``doc/integration.rst`` gives the pin map, supplies, clocks, crossing,
  resets, scan, port budgets, power and the rules for a later ECO, with
  tables generated from the final layout.

Figures
~~~~~~~

Figures of the whole sign-off ``sixth_signoff`` (layout ``margin_x_hold``,
``runs/2026-12-21_release.rst``), which gave SIGNOFF PASS with 29 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, worst (func, SS)
     - +24.0 ps
   * - Hold, worst (FF)
     - +15.2 ps
   * - Setup, shift (SS)
     - +709 ps
   * - Throughput on the workload
     - 230.42 Gb/s, 1.000 headers a cycle
   * - Header accept to decision
     - at most 5 cycles over every bench run
   * - Die
     - 224.48 x 142.56 um = 32,001.6 um2
   * - Standard cells
     - 71,876 (19,276 registers, 2,288 hold buffers)
   * - Static IR drop
     - VDD 1.07%, VSS 1.23%
   * - Power on the workload (TT)
     - 83.26 mW
   * - Coverage
     - 99.5% of lines, 99.7% of branches
   * - Mutants
     - 30 of 30, 20 of 20 in control
   * - Planted faults
     - 18 of 18 caught
   * - Timing models against our own timing
     - within 1.37 ps (SS), 0.60 ps (TT), 0.51 ps (FF)

Known misses
~~~~~~~~~~~~

No target of the specification is missed, and the pending list is empty.
Two figures differ from the plan of record and are accepted within the
specification:

* The posted table has three ways, not four (three to six are accepted),
  so the block has 11 SRAM macros rather than 12.
* The layout places 71,876 standard cells against the estimate of about
  50,000, within the limit of 100,000. The registers (19,276) and the
  repair and hold buffers account for the excess (the specification's
  "Size and sizing parameter").

Known weaknesses
~~~~~~~~~~~~~~~~

* The mirror of the ``POSTS_QUEUED`` case fixed in commit 1e0eed2 has not
  been traced. A younger receive that reaches P4 before an older first
  packet held in C3 frees a way may be queued and counted.
* The SRAM macros have typical timing views only, so every path that
  touches them is an estimate at SS and FF, in sign-off and in the
  Liberty models.
* No capture mode is timed. ``scan_en`` is a constant in both modes, so the
  tester changes it only with both clocks stopped.
* The input hold lead of the flow is a fixed 8 ps, set from one layout. It
  costs about 510 hold buffers. A lead measured on each layout would cost
  fewer.
* Most of the remaining scan hold buffers stand where a chain steps from
  one clock-gate group to the next.
* ``scripts/eco_fixes.py`` reads the routed stage's report. Sign-off's
  report names only each check's worst pin, so a fix list from sign-off
  alone would miss ends.
* One drive step up in the ECO can worsen a neighbouring path (seen on
  ``u_regs.counter[63]`` in an earlier layout).
* A band of 80 to 90% global-route use about 10 um above the south edge
  has not been traced to its nets.
* The three SPEF files are one extraction, because the kit's rules hold a
  single model.
* The Liberty models' clock-to-output arcs carry no derate. The top derates
  them as its own cells.
* We built and checked the block in orientation R0 only.
* ``signoff/tme.toml`` gives every ``scan_*`` port a budget of 555 ps in
  func, while the SDC gives chain 23 on ``fab_clk`` 1,250 ps. Sign-off's
  port check passes with both.

Check notes of sign-off
~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off states these notes. None is a failure, and each limits
what the check shows.

* ``rtl`` and ``equiv`` compare with ``scan_en`` at 0 and leave the
  ``scan_out`` ports out. The scan paths are covered by ``make netsim``.
* ``rtl`` is not a full proof: 145 of 59,921 compare points
  (``u_stage.rq_bytes``) rest on 20,000 random cycles.
* ``drc`` ran the kit's deck on 69 of the die's 345 windows. 33,925
  markers lie in 12 rules that stock blocks break too, and are not judged.
* ``lvs``: the kit has no LVS deck, so the GDS's metal and vias are traced
  to the cells' pins and no device is extracted. The macros are black
  boxes taken as their LEF pins.
* ``slack``: the macros' timing views are typical only, so paths that
  touch them are estimates.
* ``corners``: one set of RC rules serves the slow and the fast corner.
* ``crossings`` checks structure only, and does not search mode
  ``shift``.
* ``power`` and ``ir`` rest on the macros' Liberty figures and the assumed
  macro power, so they are estimates. Activity comes from a run without
  cell delays, so glitch power is left out.
* ``mutants`` set 15 mutants aside by rule, each changing only a RAM's idle
  pins, unused reads, the order of words or scan mode.
* ``faults`` ran on copies of the project without 280 built files of over
  1 MB, since the project is over 3 GB.
* ``sdc`` notes that the design's flow SDC names the shift-mode SDC, which
  the main mode does not list.
