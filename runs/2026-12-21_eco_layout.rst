ECO layout ``eco_queue_hold``
==============================

The fix of ``eco/tme_eco.patch`` goes into the routed database of release
1.0 as an ECO (``make eco_layout``, ``tools/eco.mk``). The build first makes
the 1.0 database with the release's own rules and checks that
``build/tme/final.def`` has the sha256 of the final DEF of ``sixth_signoff``
(82893730dc8e...). It then works in ``build/eco`` in stages, each saving its
database and redone only when its inputs' content changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Output
   * - sources
     - ``eco/sources.py``
     - the patch applied to a copy of ``rtl/``, ``tb/`` and ``design.json``
       in ``build/eco/src``
   * - synthesis
     - ``tools/synth.tcl`` (the release's), ``eco/cones.py registers``
     - ``1_synth.v``, with the same 19,276 registers as 1.0
   * - cones
     - ``eco/cones.py cones``, ``eco/3_base_cells.tcl``, ``eco/3_cones.tcl``
     - ``3_cones.odb``: the changed cones in the 1.0 database, dead gates
       swept
   * - placement
     - ``eco/4_place.tcl``
     - ``4_place.odb``: new cells at the centroid of their pins, every start
       cell locked, the new cells alone sized
   * - route
     - ``eco/5_route.tcl``
     - ``9_route.odb``: the touched nets routed again
   * - fix
     - ``eco/6_timing.tcl``, ``eco/fix_report.py``, ``scripts/eco_fixes.py``,
       ``flow/10_eco.tcl`` (the release's)
     - ``10_eco.odb``, ``final.def``
   * - GDS
     - ``flow/11_gds.py``
     - ``final.gds``

Cones
-----

Synthesis of the patched RTL maps the flat netlist afresh, so a structural
comparison of the two netlists flags 11,492 of 43,261 endpoints. The cones
stage instead simulates both netlists with the same random values on
registers and ports. It reuses an old signal only where its values agree
and it reads the same leaves, and only at cells still present in the 1.0
database. The patch is then proved: eqcheck must find the old netlist with
the patch applied equal to the new netlist, register by register. The
first attempt found three endpoints and missed ``post_res_kind[1]``, which
the proof caught. The second found four and was proved::

    cones: attempt 1: 3 endpoints changed, 150 new cells
    cones: attempt 2: 4 endpoints changed, 152 new cells
    cones: eqcheck finds the patched old netlist equal to the new one

The four endpoints are the D pins of ``u_match.p4_valid_q``,
``post_res_valid`` and ``post_res_kind[1:0]``, as the RTL change gives: the
held receive stays in P4, and the queue's resolution follows it. No
register was added, so no scan flop, chain or clock sink changes.

First layout: reused signals of the wrong polarity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ECO layout (137 new cells) failed the whole sign-off run started
at 14:54 (``make record``): ``equiv`` and ``rtl`` found the four registers'
next states different, and ``gatesim`` failed ``tables``, ``overflow`` and
``messages`` on the final netlist::

    FAIL  equiv        5 of 6 items passed, 936 s
            fail registers: 4 of 19276 registers' next states differ from the synthesised netlist: u_match.p4_valid_q, u_match.post_res_kind[0], u_match.post_res_kind[1], u_match.post_res_valid
    FAIL  gatesim      21 of 24 items passed, 1477 s
            fail final/test=tables: fails from seed1, seed2, seed3, ones: BENCH FAIL: cycle 5651 (6283000): posted receive planned for cycle 5646 accepted at 5651 (post_ready low, REQ-PI-01)

The proof had compared the synthesised 1.0 netlist with the patch, not the
layout. Of the 244 signals that the patch read from the database, 10 are
the outputs of inverters that the 1.0 repair took into inverter pairs: it
put a new inverter between the flop and the kept one, moved the kept
inverter's loads to the new one, and let the kept one serve the flop's
other loads. The kept cell thus carries the complement of its synthesised
signal under the same name (for example ``_070669_``, fed from
``u_match.p4_op_q[90]`` through ``rebuffer2519``). The register functions
of 1.0 are unchanged by that, so the 1.0 sign-off could not see it.

The cones stage now writes the layout's own netlist from the 1.0 database
(``3_base.v``) and reuses a signal only where the layout's net at that pin
has the same values as the synthesised one. The patch then needs 152 cells.
Simulated with the same random values, the D inputs of the four registers
in the new ECO netlist equal those of the patched synthesis in all 12,288
patterns, where the first layout differed in 8 to 13.
Placement and route
-------------------

With the synthesis drive strengths the routed setup was -98.3 ps, which the
fix list's one-step sizing could not close. The placement stage therefore
runs ``repair_timing`` with only the new cells and their nets free (sizing
and Vt swaps), and stops if any start cell changes master. With 152 cells a
margin of 20 ps left the routed path into ``p4_valid_q`` at -27.9 ps
(``eco_cone_4``, an AND4x1 with 9.2 fF and 119 ps of slew), and the fix
stage's one round sized only the last gate (-24.3 ps). With 60 ps in hand
the placed repair sized 72 of the new cells, and the route met timing with
nothing left for the fix stage.

.. list-table::
   :header-rows: 1

   * - Stage (own extraction)
     - func SS setup / hold
     - func FF setup / hold
     - shift SS setup / hold
     - shift FF setup / hold
   * - release 1.0 database
     - 15.7 / 33.9 ps
     - 244.0 / 17.1 ps
     - 704.8 / 41.7 ps
     - 911.9 / 17.1 ps
   * - placed (placement estimate)
     - -28.0 / 31.6 ps
     - 233.0 / 15.4 ps
     - 706.9 / 39.6 ps
     - 913.4 / 15.4 ps
   * - routed and fixed
     - 15.4 / 33.5 ps
     - 244.0 / 17.1 ps
     - 704.8 / 41.5 ps
     - 911.9 / 17.1 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Layout ``eco_queue_hold``
   * - cells added
     - 137
     - 152 (``eco_cone_*``), 72 of them sized by the placed repair
   * - cells removed (swept)
     - 12
     - 12
   * - start cells moved or resized
     - 0
     - 0
   * - nets routed again (touched)
     - 391
     - 404
   * - router, antenna and wiring violations
     - 0, 0, 0
     - 0, 0, 0
   * - standard cells
     - 72,001
     - 72,016
   * - D inputs of the four registers against the patched synthesis
     - differ in 8 to 13 of 12,288 patterns
     - equal in all
   * - run time from the 1.0 build
     - 3 min 54 s
     - 3 min 56 s

Sign-off's figures of the layout are in ``runs/2026-12-21_release_1_1.rst``.
The project's routed checks (reserved M7 tracks, padding, SLVT share, clock
trunks) pass on its final DEF.

Not done
--------

* One fix round only. The release's fix stage always reads
  ``9_route.odb``, so a second round would need its own folder. A round
  that leaves a violation stops the build; here the list was empty.
* The DRT-1231 retry of the route stage was never needed, so it is
  untested.
* The flow stops on a change that reaches an output port, a clock pin or a
  scan pin, and on a new register; neither is handled.
* 152 new cells is more than the 51 that would do if every old gate could
  be reused. The 1.0 repair rebuilt or inverted many of those gates, so
  their signals are not matched in the layout.
* The reused signals are checked against the layout by random simulation,
  not proved. Sign-off's ``equiv`` and ``rtl`` prove the result.
