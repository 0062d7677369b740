Fourth whole sign-off: the frozen RTL
=====================================

Layout of the RTL of commit 1e0eed2, frozen, built by the flow of commit
59a9a7b and signed off by ``make signoff`` from 2026-12-21 05:24
(``signoff run signoff/tme.toml --record``), with the testbench of the same
commit. The flow differs from the third whole run's in three ways: the scan
chains keep the flops of one clock gate together and hold repair fixes only
missed ends at measured margins (``runs/2026-12-21_hold.rst``), a VSS strap
runs along the top edge and one through each register-file pin channel
(``runs/2026-12-21_grid_eco.rst``), and an ECO stage follows the route
(its fix list was empty, so ``final.def`` equals the routed DEF). The run
took 85 minutes, 62 of them in the timing audit of ``exceptions`` and
``constrained``.

Results
-------

Passed: lock, design, size, structure, placement, bench, coverage, grid,
macros, crossings, equiv, electrical, parasitics, corners, lvs, slack,
rtl, mutants, drc, routing, power, ir, exceptions, constrained, clocks,
sdc and faults (18 of 18). Gate simulation passed every run on the
synthesised and final netlists, but failed on its two open rows, which had
nothing left to excuse. The die area goal stays open::

    FAIL  gatesim      24 of 26 items passed, 2015 s
            fail pending/*/test=messages: nothing fails under the pending row tme:gatesim:*/test=messages: remove the row
            fail pending/*/test=vectors: nothing fails under the pending row tme:gatesim:*/test=vectors: remove the row
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 32125 (at most 32100) [open: ...]
    SIGNOFF FAIL tme (not signed off): 27 passed; failed: gatesim; open: goals

The two rows were removed and the sign-off was run whole again on commit
2c9467f, the same layout (``fifth_signoff``, ``make signoff`` from 06:55,
67 minutes, 51 of them in the timing audit). Every check passed but the die
area goal, and ``make checks``, ``make skew`` and ``make netsim`` (24 of 24
chains, four-state resets of the final and synthesised netlists) passed
after it::

    PASS  gatesim      24 of 24 items passed, 1770 s
    PASS  ir           2 of 2 items passed, 2059 s
    OPEN  goals        3 of 4 items passed, 0 s
    PASS  faults       18 of 18 items passed, 109 s
    SIGNOFF OPEN tme (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

Its figures equal the fourth run's (``runs/signoff.csv``).

Worst paths
-----------

Both runs, the same layout:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ps)
     - Path
   * - func, SS, setup
     - +49.3
     - ``u_regs.counter[416]`` to ``u_regs.counter[447]`` (counter carry)
   * - func, FF, hold
     - +14.1
     - ``u_match.u_uxs.entry_rec_q[0][81]`` into ``u_ux_way1.u_mem``
   * - shift, SS, setup
     - +703.1
     - ``u_regs.hold_write_seed`` (``fab_clk``) to ``u_regs.cfg_hash_seed[2]``
       (``core_clk``), the crossing's ``set_max_delay`` of 1.111 ns
   * - shift, FF, hold
     - +14.1
     - the same macro input as in func

The same paths in the repeat run's reports (``timing/func/SS/setup.rpt``,
``timing/func/FF/hold.rpt``), trimmed::

    Startpoint: u_regs.counter[416]$_SDFF_PP0_
    Endpoint: u_regs.counter[447]$_SDFF_PP0_
                                            1.2309   data arrival time
                                  0.0104    1.3119   clock reconvergence pessimism
                                 -0.0317    1.2802   library setup time
                                            0.0493   slack (MET)

    Startpoint: u_match.u_uxs.entry_rec_q[0][81]$_DFFE_PP_
    Endpoint: u_match.u_uxs.u_ux_way1.u_mem
                                            0.2374   data arrival time
                                 -0.0052    0.1733   clock reconvergence pessimism
                                  0.0500    0.2233   library hold time
                                            0.0141   slack (MET)

The worst hold path ends at a macro input, whose 50 ps hold time the
repair meets with 14 ps to spare, and it is the same in both modes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - third_signoff
     - fourth_signoff
   * - setup slack, func SS (ps)
     - +39.7
     - +49.3
   * - hold slack, FF (ps)
     - +12.1
     - +14.1
   * - IR drop VDD / VSS
     - 1.11% / 2.02%
     - 1.20% / 1.24%
   * - power (mW, workload)
     - 82.99
     - 83.18
   * - placed standard cells
     - 78,857
     - 71,216
   * - hold buffers
     - 9,952
     - 1,778
   * - die (um2)
     - 32,040
     - 32,125
   * - checks passed
     - 28 (ir failed)
     - 27 (gatesim rows, goals open)

The die grew because the frozen RTL's scan-mapped cells take 11,357.7 um2
against 11,316, and the outline is sized for 52% of the core less the
macros. The die area goal (at most 32,100 um2) stands in
``signoff/pending`` with both figures. Utilization was not raised to fit.

Not checked in this run: DRC ran on 69 of the die's 345 windows, and
``rtl`` left 143 of 59,921 compare points to random cycles.
