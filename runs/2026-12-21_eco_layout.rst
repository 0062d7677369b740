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

    cones: attempt 1: 3 endpoints changed, 135 new cells
    cones: attempt 2: 4 endpoints changed, 137 new cells
    cones: eqcheck finds the patched old netlist equal to the new one

The four endpoints are the D pins of ``u_match.p4_valid_q``,
``post_res_valid`` and ``post_res_kind[1:0]``, as the RTL change gives: the
held receive stays in P4, and the queue's resolution follows it. No
register was added, so no scan flop, chain or clock sink changes.

Placement and route
-------------------

With the synthesis drive strengths the routed setup was -98.3 ps, which the
fix list's one-step sizing could not close. The placement stage therefore
runs ``repair_timing`` with only the new cells and their nets free (sizing
and Vt swaps, 61 cells resized), and stops if any start cell changes master.
The incremental route then rerouted 391 touched nets with no router or
antenna violation, and the fix stage found nothing to fix in either mode.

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
     - -28.1 / 31.6 ps
     - 233.0 / 15.4 ps
     - 706.9 / 39.6 ps
     - 913.4 / 15.4 ps
   * - routed and fixed
     - 15.2 / 33.2 ps
     - 244.0 / 17.1 ps
     - 704.8 / 41.2 ps
     - 911.9 / 17.1 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 137 (``eco_cone_*``)
   * - cells removed
     - 12 swept gates
   * - start cells moved or resized
     - 0
   * - nets routed again
     - 391 touched (sign-off's ``frozen`` counts 419 rerouted)
   * - router, antenna and wiring violations
     - 0, 0, 0
   * - run time from the 1.0 build
     - 3 min 54 s at 8 threads

Two builds from the same 1.0 database, one in another work tree, gave
byte-identical ECO DEFs (sha256 dca9fe83b60b...). Sign-off's ``slack`` and
``electrical`` alone on this layout gave setup +23.4 ps and hold +15.2 ps
(1.0: +24.0 and +15.2). The project's routed checks (reserved M7 tracks,
padding, SLVT share, clock trunks) pass on its final DEF.

Not done
--------

* One fix round only. The release's fix stage always reads
  ``9_route.odb``, so a second round would need its own folder. A round
  that leaves a violation stops the build; here the list was empty.
* The DRT-1231 retry of the route stage was never needed, so it is
  untested.
* The flow stops on a change that reaches an output port, a clock pin or a
  scan pin, and on a new register; neither is handled.
* 137 new cells is more than the 51 that would do if every old gate could
  be reused. The 1.0 repair rebuilt many of those gates, so their signals
  are not matched in the database.
