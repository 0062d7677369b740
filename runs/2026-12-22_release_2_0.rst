Release 2.0
===========

Release 2.0 is layout ``layout_2_0d``: the RTL freeze 78566c4 in the fixed
outline of 227.99 x 142.56 um, with the spare islands and the ground straps
of the register-file channels (``runs/2026-12-22_ir_channel_straps.rst``),
laid out by ``make gds THREADS=8`` on commit 612b487 (final DEF
d35e93a7f260). No later commit changes an input of its stages, and the ECO
stage reads the committed ``flow/eco_fixes.txt``, which is empty and names
that routed DEF. The whole sign-off ``signoff_2_0d`` (``make record`` on
dd17b38, with the views of the layout) gave SIGNOFF PASS, and ``make
record`` wrote the final DEF's hash into ``runs/final_def.sha256``.

Release run
-----------

The release commit is 70ef69f (tag ``v2.0``). ``make release THREADS=8`` on
a clean clone of it, with no ``build/`` folder, took 38 min 4 s (21:47 to
22:25) and ended with exit 0. It synthesised ``rtl/``, laid the block out,
found the final DEF equal to the recorded one and went on to sign-off::

    wrote build/tme/final.def sha256=d35e93a7f260dd1993cc67802270fed3eaad44ec0256bcc24de8b035abb1ba87
    release: build/tme/final.def is the recorded layout (d35e93a7f260)
    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tme: 30 passed; not applicable: lock, frozen, antenna, levels

The clone stood where sign-off finds no locked limits beside it, so
``lock`` was not applicable there (N/A, with that reason). The same commit, cloned beside them,
passed ``signoff run signoff/tme.toml --only lock`` (2 of 2 items). Every
own check after the run passed, with the figures of ``signoff_2_0d``, and
``make eco_cases`` in the release clone then passed 20 of 20 in 220 s with
``build/eco_cases`` empty. CI (``.ci/run`` with an empty home folder) on a
clean clone of 70ef69f passed in 12 min 43 s::

    ci: signoff pass in 545 s
    ci: model pass in 0 s
    ci: flow pass in 23 s
    ci: equiv pass in 30 s
    ci: early pass in 145 s
    ci: floorplan pass in 20 s

Whole sign-off
--------------

::

    PASS  slack        36 of 36 items passed, 280 s
    PASS  ir           2 of 2 items passed, 1786 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1543 s
    PASS  gatesim      24 of 24 items passed, 1575 s
    figures: bench_payload_gbps=230.42 bench_headers_per_cycle=1 bench_decision_cycles=4 synth_cells=62092
      die_area_um2=32502 core_area_um2=31039 cell_area_um2=12699 wire_length_um=6.5343e+05 power_mw=83.907
      period_ns=1.111 setup_slack_ns=0.050433 hold_slack_ns=0.014508 timed_endpoints=81948 exceptions=22
      excepted_endpoints=2116 max_delays_ns=1.111
    SIGNOFF PASS tme: 30 passed; not applicable: frozen, antenna, levels, record

Items with their worst instance::

    setup/func/SS   0.050433 ns (at least 0), dma_tready to u_stage.u_ps_0.u_mem/ren_in
    hold/func/FF    0.014508 ns (at least 0), u_match.fi_data_q[122]$_DFFE_PP_/QN to u_match.u_ptab.u_pt_way1.u_mem/wd_in[122]
    setup/shift/SS  0.77433 ns (at least 0), u_regs.hold_write_seed$_DFFE_PP_/QN to u_regs.cfg_hash_seed[7]$_SDFFE_PP0P_/D
    drop/VDD        0.95371 % (at most 2), 6.68 mV at clkbuf_macro_16 (216, 34.29)
    drop/VSS        1.3704 % (at most 2), 9.59 mV at clkbuf_0__020707_ (59.994, 73.98)
    die_area_um2    32502 (at most 32570)
    port_skew/func/SS/core_clk  0.019502 ns (at most 0.05555), u_post_in.skid_q[1][49]$_DFFE_PP_/CLK

The worst setup path at SS is an input port path: ``dma_tready`` (610 ps
of input delay) through the port buffer, two gates and two hold delay cells
(``hold13158``, HB4, 98.6 ps) to the read enable of ``u_ps_0``. The hold
cells were added for the port's hold at FF, so this path trades between the
two corners::

    0.8747 v input external delay
    0.9049 v input10086/Y (BUFx6f_ASAP7_75t_L)
    0.9341 v remap9784/Y (OR2x2_ASAP7_75t_L)
    0.9617 v _078886_/Y (AND2x2_ASAP7_75t_L)
    1.0603 v hold13158/Y (HB4xp67_ASAP7_75t_R)
    1.0976 v hold13282/Y (HB1xp67_ASAP7_75t_R)
    1.1902 v rebuffer9758/Y (BUFx2_ASAP7_75t_R)
    1.2031 v u_stage.u_ps_0.u_mem/ren_in (fakeregfile_128x64)
    1.2536   data required time
    0.0504   slack (MET)

The worst hold path at FF runs from a match-stage register to the write
data of posted way 1, whose clock comes 43.9 ps after the launch clock
through the macro's own leaf buffer::

    0.1275 ^ u_match.fi_data_q[122]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    0.1746 ^ u_match.fi_data_q[122]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    0.2305 v u_match.u_ptab.u_pt_way1.u_mem/wd_in[122] (fakeram_256x128)
    0.1714 ^ u_match.u_ptab.u_pt_way1.u_mem/clk (fakeram_256x128)
    0.0500    0.2160   library hold time
    0.0145   slack (MET)

Own checks
----------

``make checks`` (M7 tracks, padding, SLVT 0%, clock trunks, supply
landings: 704 VDD and 602 VSS on 7 and 6 of the top's straps), ``make
view_checks`` (abstract, and each Liberty model within 1.40 ps at SS,
0.65 ps at TT and 0.54 ps at FF of our own timing), ``make skew``, ``make
scan_links`` (worst scan input hold 17.1 ps) and ``make netsim`` (24 of 24
chains, 19,389 flops; resets of the final and synthesised netlists) pass.
``make eco_cases`` passes 20 of 20 on this database in 112 s, with the
second case ECO's base hash renewed to the first case ECO of this layout
(d9158ca244dc).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_2_0c2`` (``layout_2_0c``)
     - ``signoff_2_0d`` (``layout_2_0d``)
   * - verdict
     - SIGNOFF OPEN, die goal pending
     - SIGNOFF PASS
   * - setup SS, hold FF
     - +57.2 ps, +13.9 ps
     - +50.4 ps, +14.5 ps
   * - IR VDD, VSS
     - 1.21%, 1.76%
     - 0.95%, 1.37%
   * - workload power at TT
     - 83.50 mW
     - 83.91 mW
   * - die (goal)
     - 32,502.0 um2 (32,100)
     - 32,502.0 um2 (32,570)
   * - wire
     - 656,006 um
     - 653,428 um
   * - placed cells
     - 73,572
     - 73,461

Not checked
-----------

Power rests on the macros' Liberty figures and the lock's macro power, so
it and IR drop are estimates. DRC ran the kit's deck on 69 of the die's
345 windows, with 34,309 markers in the 12 rules that stock blocks break
too, not judged.
