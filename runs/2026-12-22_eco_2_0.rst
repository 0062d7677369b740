ECO flow on the release 2.0 database
====================================

Runs ``layout_2_0c_repeat``, ``eco_case_hold``, ``eco_case_hold_2`` and
``eco_cases_2_0`` (``runs.csv``), on commit 45b3ee9 with the changes of
this record. The release layout was built with ``make gds THREADS=8`` from
an empty ``build/``, and every ECO stage ran at 4 threads.

Base
----

``make gds THREADS=8`` rebuilt ``layout_2_0c`` in 111 s, and its final DEF
has the hash of ``layout_2_0c``::

    fa3186b83cfbc91da3479a4acf2730038c97c287e4801c81221b6fa4314d4d68  build/tme/final.def

The ECO rules of ``v1.2`` came back in ``tools/eco.mk`` with this layout
as the base (``build/tme/10_eco.odb``, ``build/tme/final.def``, old netlist
``build/tme/1_synth.v``). The hash is held once, in ``release_sha256``.
Each ECO now also names the thread count of its base, and its base is
built only by the base rule, so an ECO run at 4 threads does not rebuild
the release at 4 threads. The base timing rule read the base database as
a file prerequisite before, which let the Makefile's stage rules rebuild
it at the ECO's thread count.

Case ECOs
---------

Two case ECOs stand in for a real patch. ``eco/cases/hold_ready.patch``
adds ``held_q`` to ``u_hdr_in`` (a header held by the staging hold) and
takes ``ready_q`` low for a cycle after it. ``eco/cases/hold_ready_2.patch``
drops ``hdr_valid`` from ``held_q`` and is laid on the layout of the first.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco_case_hold``
     - ``eco_case_hold_2``
   * - endpoints changed
     - 1 (``u_hdr_in.ready_q``)
     - 1 (``u_hdr_in.held_q``)
   * - cells added
     - 4 (``held_q`` as ``SDFHx1``, AND4, AND3, INV)
     - 1 (NOR2)
   * - cells swept
     - 1 (``_104003_``, AND3)
     - 2, both of the first case ECO
   * - nets rerouted
     - 10
     - 5
   * - new flop
     - chain 9 after ``u_hdr_in.seq_q[3]``, 3.67 um, 819 flops
     - none
   * - func SS setup, FF hold after the fix stage (ps)
     - 42.1, 17.2
     - 42.1, 17.2
   * - fixes, router and antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - time (s)
     - 130 from an empty folder
     - 112 after its cones stage
   * - final DEF
     - 26f004a08e37...
     - ecdf4f71693f...

The base layout gave func SS setup 42.2 ps and FF hold 17.2 ps on the same
extraction. ``eco_case_hold`` gave the same final DEF in three builds at 4
threads, so its hash is the base hash of ``eco_case_hold_2``. The routed
checks of ``make checks`` pass on its final DEF (``make eco_checks
ECO_BUILD=build/eco_cases/hold``).

Cause and fix
-------------

The first run of ``make eco_case_hold_layout`` stopped in the cones stage::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net hdr_valid
    Error: 3_cones.tcl, 95 ODB-0373

The placement holds the nets between the ports and their port buffers
with dont_touch, and the cone patch names an input port by the port
itself, since synthesis has no port buffer. ``eco/3_cones.tcl`` now takes
the output of the port's only load when the port net is held and that
load is a buffer, and stops otherwise.

The placement and stitch stages hold every kept cell with dont_touch
during their repair, then lifted dont_touch from every cell and net. On
2.0 that also cleared the spare islands' marks. Both stages now note the
database's own marks first and set them again. ``eco/4_place.tcl`` of
45b3ee9 was run on the cones database of ``eco_case_hold`` to see the loss.

.. list-table::
   :header-rows: 1

   * - Database
     - dont_touch cells (spare)
     - dont_touch nets
   * - release ``build/tme/10_eco.odb``
     - 648 (648)
     - 1,327
   * - ``4_place.odb``, ``eco/4_place.tcl`` of 45b3ee9
     - 0 (0)
     - 0
   * - ``4_place.odb``, ``4_stitch.odb``, ``10_eco.odb`` of
       ``eco_case_hold``
     - 648 (648)
     - 1,327

Cases
-----

``make eco_cases`` passed 20 of 20 in 290 s with ``build/eco_cases``
empty and the release built, and in 48 s with the case ECOs built. The
case of the second case ECO's base builds the first case ECO (163 s), and
the sweep case builds the second one to its cones stage (61 s). The
messages that the failing cases must give::

    Error: 4_stitch.tcl, 236 stitch: the 1 new flops cannot fill the chains' slots with neighbours within 0.2 um on ungated leaf clock nets
    Error: 3_cones.tcl, 168 cones: the sweep would remove u_hdr_in.eco_case_hold_cone_1 of an earlier ECO, whose cone the patch keeps
    eco: chains that differ from build/tme/reports/5_scan_chains.txt
    < 9 core_clk 818 u_regs.counter\[480\]$_SDFF_PP0_ u_regs.counter\[400\]$_SDFF_PP0_
    > 9 core_clk 819 u_regs.counter\[480\]$_SDFF_PP0_ u_regs.counter\[400\]$_SDFF_PP0_

Not checked
-----------

* No sign-off, IR check, netlist simulation, view or equivalence run of
  the routed netlist was made on a case ECO layout. The cones stage proves
  only the patched synthesis netlist against the new one.
* ``scripts/check_floorplan.py`` fails on ``build/tme/final.def`` itself at
  45b3ee9 (``setting aspect_ratio not found``, since the floorplan now
  takes a fixed outline). With ``--skip settings`` it finds no floorplan
  fault on the release and on ``eco_case_hold``, with 720 spare and tie
  cells in 24 islands in both, but a skipped part is no pass.
* The clock delay, routed skew and hold floor steps of 1.2 and a spare
  flop as a stitch neighbour were not reached by the case ECOs.
* ``make eco_layout`` stops for want of a patch, so the next ECO's own
  layout has not run.
