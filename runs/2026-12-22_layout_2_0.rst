Layouts of 2.0 and their whole sign-offs
========================================

Three layouts of 2.0 were signed off whole. ``layout_2_0`` is the first RTL
freeze (0d53924). The pipeline model then found two faults of the queue,
which were traced on that RTL and fixed (review rows R-08 and R-09), and
``layout_2_0b`` is the second freeze (4ccf1d1). The model and six directed
cases then showed the count of that freeze one too low (R-10), and
``layout_2_0c`` is the third freeze (78566c4), the one that stands. The
later layouts are described at the end; the sections before them are of
the first.

Layout ``layout_2_0`` is the 2.0 RTL freeze (commit 0d53924: the fold of
the 1.1 and 1.2 patches and the exit-event fix of ``POSTS_QUEUED``) laid out
from synthesis by the flow of commit dcf2987 at 8 threads, with the spare
islands. Floorplan, power grid, clocks, modes and SDC are those of 1.0 on
the new outline. The clock tree is built by the tree stage alone, with no
hand-added clock buffer, and no useful skew is planned. Hold is repaired at
FF in both modes by the flow's own stages. ``make record`` ran from 04:11
on commit dcf2987 with the views of the same layout committed first
(``signoff_2_0``, 33 minutes to the verdict, then the own checks).

Flow
----

The flow reached the GDS with no change to any stage script beyond the
spare stage. Global routing started with 4,134 tracks of overflow and
ended at none after three extra passes; detailed routing left no marker.
A run of the same sources in another work tree, also at 8 threads, gave
the same final DEF byte for byte (sha256 47e4c67a8b13).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization (scan-mapped)
     - core_clk setup WNS (own timing)
   * - floorplan
     - 62,244
     - 51.6% (52.0% with the planned spares)
     - -162.1 ps, ports only, before buffering
   * - detailed placement
     - 69,606
     - 54.3%
     - +51.9 ps
   * - clock tree
     - 72,933
     - 56.4%
     - +29.4 ps
   * - global route
     - 73,190
     - 56.5%
     - +12.4 ps
   * - detailed route
     - 73,251
     - 56.6%
     - +18.9 ps, hold +17.2 ps

Sign-off
--------

Every check passed apart from the die area goal, which ``signoff/pending``
lists::

    PASS  equiv        6 of 6 items passed, 224 s
    PASS  bench        16 of 16 items passed, 248 s
    PASS  slack        36 of 36 items passed, 426 s
    PASS  gatesim      24 of 24 items passed, 1058 s
    PASS  ir           2 of 2 items passed, 1315 s
    PASS  clocks       16 of 16 items passed, 1625 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 32526 (at most 32100) [open: ...]
    PASS  faults       20 of 20 items passed, 77 s
    SIGNOFF OPEN tme (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

The own checks after it: ``make checks`` passed (padding, reserved M7
tracks, SLVT, clock trunks), ``make skew`` passed in both modes at SS and
FF, ``make scan_links`` gave a worst scan input hold of +17.2 ps, and
``make netsim`` shifted all 24 chains (19,391 flops with the 72 spare
flops) and passed the four-state resets of the final and synthesised
netlists. ``make view_checks`` failed on one model: the SS Liberty's early
clock-to-output of ``ahb_hrdata[18]`` on the rising ``fab_clk`` is
430.96 ps against 436.94 ps in our own timing (-5.98 ps), and that of
``ahb_hrdata[19]`` is 2.38 ps early, over the 2 ps limit. The model is
earlier than the netlist, so a hold check at the top is on the safe side,
but the miss stays in ``signoff/pending`` until it is traced. The TT and FF
models and the abstract passed.

Worst setup path at SS (func), 30.3 ps of slack, a counter compare in the
resume unit::

    Startpoint: u_resume.place_good$_DFF_P_ (core_clk)
    Endpoint:   u_resume.comp_done_q$_DFF_P_ (core_clk)
      0.2873 ^ u_resume.place_good$_DFF_P_/CLK
      0.4049 v u_resume.place_good$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      ... 17 gates (OR3, AO21, XOR2, a chain of OA331 and AO221) ...
      1.2748 ^ u_resume.comp_done_q$_DFF_P_/D
      1.3051   data required time
      0.0303   slack (MET)

Worst hold path at FF (func and shift), 15.2 ps of slack, into a posted
table macro::

    Startpoint: u_match.fi_data_q[19]$_DFFE_PP_ (core_clk, behind clockgate$_478)
    Endpoint:   u_match.u_ptab.u_pt_way1.u_mem/wd_in[19] (fakeram_256x128)
      0.1307 ^ u_match.fi_data_q[19]$_DFFE_PP_/CLK
      0.2034 v hold13834/Y (HB1xp67_ASAP7_75t_R)
      0.2380 v u_match.u_ptab.u_pt_way1.u_mem/wd_in[19]
      0.2228   data required time (clock at the macro 0.1738)
      0.0152   slack (MET)

Both paths touch no new logic. The macro path is an estimate, since the
macro's timing view is typical only.

Release 1.2 against 2.0
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (``eco12b_signoff_2``)
     - 2.0 (``signoff_2_0``)
   * - synthesised cells, registers
     - 61,607, 19,298
     - 62,244, 19,319
   * - placed standard cells
     - 73,865
     - 73,251 (720 spare and tie cells)
   * - die
     - 224.48 x 142.56 um, 32,001.6 um2
     - 224.75 x 144.72 um, 32,525.5 um2
   * - setup at SS, hold at FF
     - +16.7 ps, +13.7 ps
     - +30.3 ps, +15.2 ps
   * - flops clocked through hand-placed buffers
     - 75
     - 0
   * - hold buffers
     - 2,487 (with the ECO's delay cells)
     - 2,221
   * - wire length
     - 684,680 um
     - 661,720 um
   * - IR drop (worse rail)
     - 1.23%
     - 1.30%
   * - workload power at TT
     - 83.78 mW
     - 83.52 mW

Power by kind
-------------

Workload power at TT by kind, from sign-off's instance table of each run
(``make power_kinds``; the 1.2 table was made by the same script from the
instance table of ``eco12b_signoff_2``). Sign-off's own macro group is
58.8 mW in both runs, 16.0 mW more than the macros' rows of the instance
table, so the table's total is below sign-off's figure. The 16.0 mW are the
macros' assumed power of the lock's ``[power] macro_mw`` (see the power by
kind of ``layout_2_0c`` below). Clock tree counts the clock gates, the tree's buffers and
the 1.2 ECO's clock delay buffers. This is the baseline for a later power
recovery, not a goal of this layout.

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - 1.2 cells
     - 1.2
     - 2.0 cells
     - 2.0
   * - macros
     - 11
     - 42.808
     - 11
     - 42.790
   * - registers
     - 19,298
     - 11.761
     - 19,319
     - 11.917
   * - clock tree
     - 2,619
     - 8.842
     - 2,516
     - 8.912
   * - hold buffers
     - 2,487
     - 0.149
     - 2,221
     - 0.218
   * - repair buffers (setup, slew, ports)
     - 7,117
     - 2.191
     - 6,168
     - 1.580
   * - combinational logic
     - 42,344
     - 2.031
     - 42,307
     - 2.021
   * - spare cells
     - 0
     - 0
     - 720
     - 0.079
   * - instance table total
     -
     - 67.780
     -
     - 67.516
   * - sign-off's total
     -
     - 83.780
     -
     - 83.516

Second layout: layout_2_0b
--------------------------

Layout ``layout_2_0b`` is the RTL freeze 4ccf1d1 laid out by the same flow
at 8 threads (final DEF 4d3091c336a3; a trial run in another work tree
before a comment-only edit of the RTL gave the same DEF). Synthesis gave
62,042 cells against 62,244, and the scan-mapped area fell to 11,513.6 um2,
so the core came back to the height of 1.0 (138.24 um) at 224.42 um wide.
``make record`` ran from 06:14 on commit a99c568 with the views of this
layout committed first (``signoff_2_0b``)::

    PASS  slack        36 of 36 items passed, 348 s
    PASS  gatesim      24 of 24 items passed, 1186 s
    PASS  ir           2 of 2 items passed, 1611 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 32487 (at most 32100) [open: ...]
    PASS  faults       20 of 20 items passed, 76 s
    SIGNOFF OPEN tme (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

The own checks passed (``make checks``, ``make skew``, ``make
scan_links`` with +17.2 ps, ``make netsim`` with 24 of 24 chains) apart
from ``make view_checks``: the FF model's early clock-to-output of
``ahb_hrdata[12]`` on the falling ``fab_clk`` is 226.40 ps against 228.53 ps
in our own timing (-2.13 ps). The SS model passed this time. Both misses
lie on the AHB read data and on the safe side for the top's hold.

IR drop on VSS rose to 1.90% at ``clkbuf_macro_5`` (216.0, 137.7) um, the
clock leaf buffer of a resume register file in the north-east corner,
within the 2% limit and over our 1.8% aim (``layout_2_0``: 1.30%). That
corner lies above the last full VSS strap, and the wider core moved the
register files 3.4 um east. We have not changed the grid for it.

Worst setup path at SS, 53.5 ps of slack, the carry of a 32-bit event
counter (``u_regs.counter[97]`` to ``counter[127]``, behind
``clockgate$_10``). Worst hold path at FF, 14.7 ps of slack, from
``u_match.u_uxs.entry_rec_q[0][29]`` into the write data of
``u_ux_way1.u_mem``, an estimate since the macro's view is typical only.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``layout_2_0`` (0d53924)
     - ``layout_2_0b`` (4ccf1d1)
   * - synthesised cells, registers
     - 62,244, 19,319
     - 62,042, 19,327
   * - die
     - 224.75 x 144.72 um, 32,525.5 um2
     - 227.88 x 142.56 um, 32,486.6 um2
   * - placed cells, hold buffers
     - 73,251, 2,221
     - 73,826, 2,468
   * - setup at SS, hold at FF
     - +30.3 ps, +15.2 ps
     - +53.5 ps, +14.7 ps
   * - wire length
     - 661,720 um
     - 653,509 um
   * - IR drop VDD, VSS
     - 1.30% (worse rail)
     - 1.11%, 1.90%
   * - workload power at TT
     - 83.52 mW
     - 83.26 mW

Power by kind of ``signoff_2_0b`` (mW, cells): macros 42.818 (11),
registers 11.757 (19,327), clock tree 8.607 (2,400), hold buffers 0.185
(2,468), repair buffers 1.872 (6,989), combinational logic 1.940 (41,922),
spare cells 0.078 (720); instance table 67.258, sign-off's total 83.258.

Third layout: layout_2_0c
-------------------------

Layout ``layout_2_0c`` is the RTL freeze 78566c4 (the occupancy count of
R-10) laid out by the same flow at 8 threads, from synthesis, with no
change to any stage script (final DEF fa3186b83cfb). ``make gds`` took
about 6 minutes from an empty build folder and gave the same flow figures
as an earlier run of the same commit. Synthesis gave 62,092 cells and
19,317 registers (``layout_2_0b``: 62,042 and 19,327), so the fix costs 50
cells and saves 10 registers. The scan-mapped area is 11,518.7 um2, and the
core is 0.11 um wider.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization (scan-mapped)
     - core_clk setup WNS (own timing)
   * - floorplan
     - 62,092
     - 51.6% (52.0% with the planned spares)
     - -106.2 ps, ports only, before buffering
   * - global placement, spares
     - 68,967
     - 54.1%
     - +154.0 ps
   * - detailed placement
     - 69,943
     - 54.4%
     - +86.6 ps
   * - clock tree
     - 73,193
     - 56.6%
     - +8.6 ps
   * - global route
     - 73,518
     - 56.7%
     - +37.6 ps, no overflow after the extra passes
   * - detailed route
     - 73,572
     - 56.7%
     - +42.2 ps, hold +17.2 ps, no marker

``make record`` ran on commit 011c6ac (the freeze's RTL with the bench
that adds TC-OV-24 to TC-OV-26 to the overflow run) and gave its verdict
after 24 minutes (``signoff_2_0c``)::

    PASS  bench        16 of 16 items passed, 384 s
    PASS  coverage     3 of 3 items passed, 764 s
    PASS  gatesim      24 of 24 items passed, 1098 s
    PASS  mutants      2 of 2 items passed, 1116 s
    PASS  ir           2 of 2 items passed, 1343 s
    PASS  clocks       16 of 16 items passed, 1407 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 32502 (at most 32100) [open: the 2.0 RTL freeze (commit 78566c4) ...]
    PASS  faults       20 of 20 items passed, 106 s
    SIGNOFF OPEN tme (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

``make record`` ran again on commit 8e94b43, whose bench adds TC-OV-27 and
TC-OV-28 to the overflow run (``signoff_2_0c2``, 27 minutes to the verdict
beside a model run). It gave the same verdict and the same 16 figures, so
``runs/signoff.csv`` did not change, and the bench passed on the RTL and
on both netlists (``gatesim`` 24 of 24).

Every own check after each run passed: ``make checks`` (padding, reserved M7
tracks, SLVT, clock trunks), ``make view_checks`` (the abstract, and the
Liberty models within 1.50 ps at SS, 1.05 ps at TT and 0.61 ps at FF),
``make skew`` in both modes at SS and FF, ``make scan_links`` with a worst
scan input hold of +17.2 ps, and ``make netsim`` with 24 of 24 chains and
no unknown control output after the resets. The views committed in
``views/`` were built from this layout, and sign-off's ``rebuilt`` check
held them equal.

Worst setup path at SS (func), 57.2 ps of slack, from ``dma_tready`` to the
DMA command count, against the port budget from the mean register arrival::

    Startpoint: dma_tready (input port clocked by core_clk)
    Endpoint:   u_dma_out.queue_count[4]$_SDFF_PP0_ (core_clk)
      0.8792 ^ input external delay
      0.9187 ^ input9512/Y (BUFx5_ASAP7_75t_R)
      ... 10 gates (OA21, AO21, OA331, OAI22, NAND2, XOR2, AND2) ...
      1.2173 ^ u_dma_out.queue_count[4]$_SDFF_PP0_/D
      1.2744   data required time
      0.0572   slack (MET)

Worst hold path at FF (func and shift), 13.9 ps of slack, the same
endpoint as in ``layout_2_0b``::

    Startpoint: u_match.u_uxs.entry_rec_q[0][29]$_DFFE_PP_ (core_clk, behind clockgate$_672)
    Endpoint:   u_match.u_uxs.u_ux_way1.u_mem/wd_in[29] (fakeram_256x128)
      0.1266 ^ u_match.u_uxs.entry_rec_q[0][29]$_DFFE_PP_/CLK
      0.2272 v rebuffer6035/Y (BUFx2_ASAP7_75t_R)
      0.2341 v u_match.u_uxs.u_ux_way1.u_mem/wd_in[29]
      0.2202   data required time (clock at the macro 0.1673)
      0.0139   slack (MET)

Neither path touches the count of R-10. The macro path is an estimate,
since the macro's timing view is typical only. IR drop on VSS fell to
1.76% at the same clock leaf buffer as in ``layout_2_0b`` (216.0, 137.7) um,
under our 1.8% aim, and VDD rose to 1.21% at ``clkbuf_leaf_2_core_clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``layout_2_0b`` (4ccf1d1)
     - ``layout_2_0c`` (78566c4)
   * - synthesised cells, registers
     - 62,042, 19,327
     - 62,092, 19,317
   * - die
     - 227.88 x 142.56 um, 32,486.6 um2
     - 227.99 x 142.56 um, 32,502.0 um2
   * - placed cells, hold buffers
     - 73,826, 2,468
     - 73,572, 2,363
   * - setup at SS, hold at FF
     - +53.5 ps, +14.7 ps
     - +57.2 ps, +13.9 ps
   * - port skew, clock skew
     -
     - 21.0 ps, 35.9 ps
   * - wire length
     - 653,509 um
     - 656,006 um
   * - IR drop VDD, VSS
     - 1.11%, 1.90%
     - 1.21%, 1.76%
   * - workload power at TT
     - 83.26 mW
     - 83.50 mW
   * - own checks
     - FF Liberty arc 2.13 ps over the 2 ps limit
     - all pass

Power by kind
~~~~~~~~~~~~~

Workload power at TT by kind, from sign-off's instance table of each run
(``make power_kinds``). The difference between the table and sign-off's
total is the macros' assumed power of the lock's ``[power] macro_mw`` (5 x
2 mW for ``fakeram_256x128`` and 6 x 1 mW for ``fakeregfile_128x64``,
16.0 mW), which sign-off adds to its macro group and the instance table
does not hold. Clock tree counts the clock gates and the tree's buffers
(and in 1.2 the ECO's clock delay buffers).

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - 1.2 cells
     - 1.2 (``eco12b_signoff_2``)
     - 2.0 cells
     - 2.0 (``signoff_2_0c``)
   * - macros, instance table
     - 11
     - 42.808
     - 11
     - 42.812
   * - macros, assumed by the lock
     -
     - 16.000
     -
     - 16.000
   * - registers
     - 19,298
     - 11.761
     - 19,317
     - 11.700
   * - clock tree
     - 2,619
     - 8.842
     - 2,531
     - 8.784
   * - hold buffers
     - 2,487
     - 0.149
     - 2,363
     - 0.104
   * - repair buffers (setup, slew, ports)
     - 7,117
     - 2.191
     - 6,393
     - 2.141
   * - combinational logic
     - 42,344
     - 2.031
     - 42,248
     - 1.876
   * - spare cells
     - 0
     - 0
     - 720
     - 0.078
   * - sign-off's total
     -
     - 83.780
     -
     - 83.496

Not checked
-----------

* The Liberty misses of ``layout_2_0`` (SS) and ``layout_2_0b`` (FF) were
  not traced. The models of ``layout_2_0c`` pass.
* The whole sign-off ran once on each layout. ``make release`` was not
  run, since the die area goal is open.
* The power by kind rests on sign-off's instance table and the names that
  the flow gives; a repair buffer renamed by a later tool would fall into
  the logic row.
* The macros' power is an estimate: their Liberty figures and the lock's
  assumed 16.0 mW.
