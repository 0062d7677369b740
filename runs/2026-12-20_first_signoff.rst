First whole sign-off
====================

Layout ``routed_padding`` (``runs.csv``), signed off by ``make signoff``
(``signoff run signoff/tme.toml --record``, then ``make checks`` and
``make skew``), 88 minutes on 8 threads beside other work. Verdict::

    SIGNOFF FAIL tme (not signed off): 24 passed; failed: mutants, rtl, ir, electrical

Passed: lock, size, design, structure, placement, bench, coverage, grid,
crossings, equiv, macros, lvs, parasitics, corners, slack, gatesim, drc,
routing, power, exceptions, constrained, clocks, sdc, goals. The recorded
figures (``runs/signoff.csv``) include setup slack +21.6 ps, hold slack
+11.9 ps, 90.3 mW, 13,781 um2 of cells and 673,948 um of wire. The own
checks on the final DEF passed: no reserved-track shape, no padding gap,
0% SLVT (4.2% LVT), no trunk wire below M6 (124 trunk nets reaching 867
clock gates). Skew at the slow corner, as ``check_clock_skew.tcl`` reads it
on sign-off's parasitics: insertion 177 to 286 ps on core_clk.

Before this run the configuration got entries of its own: three
``[[allow]]`` lists of unread inputs (146 bits: reserved header fields,
AHB write data above bit 7, ``ahb_htrans[0]``), each with the
specification's reason, and the crossings of the resets (scheme reset,
func), the two handshakes (synchroniser) and the held data (qualified). A
shift-mode reset entry was tried and failed as "matches no crossing":
sign-off searches shift mode for the chains alone.

Failures and what followed
--------------------------

electrical
    ``slew/func/SS`` and ``slew/shift/SS``: 13 pins of the ``scan_en``
    tree at 0.348 ns against Liberty's 0.32 ns. Under the mode's case
    analysis the net is constant, so the timer gave it no slew, and the
    repairs with ``-case_ports`` left it as it was. The stages after the
    tree now run ``repair_design`` with ``scan_en`` free
    (``with_scan_enable_free``). The next layout (``regfile_straps``)
    passed electrical, 13 of 13.

ir
    VDD 4.12% (28.8 mV at ``u_resume.u_rs_lo.u_mem``), VSS 6.11% (42.8 mV
    at ``u_stage.u_ps_0.u_mem``), against 2%. Away from the register files
    the drop was 4 to 13 mV. Each register file draws 5.0 mW in the power
    report and 1 mW more by the IR assumption, and one pair of core M5
    straps crossed it, whose via to M6 carried 4.5 mA. The register files
    now have a grid of their own: seven M5 pairs at 0.96 um, 0.94 um clear
    of both edges, joined to M4 and M6. The next layout read VDD 2.10% and
    VSS 4.25%; its worst VSS landings, on the strap at y = 16.2 um beside
    the staging files, carried 7.5 and 7.2 mA against about 0.9 mA
    elsewhere. The landings are now four in each 10.8 um (588 for each
    net). The layout after that (``dense_landings``) read VDD 1.08% and
    VSS 1.97% (13.8 mV at ``u_stage.u_ps_2.u_mem``), which passes with
    little to spare.

mutants
    19 of 30 and 13 of 20 caught. The survivors lie in the table logic of
    ``u_match.u_ptab`` and ``u_match.u_uxs``, ``u_resume.gen_q`` and
    ``u_dma_out.take_b``. This is the bench's, and is listed in
    ``signoff/pending``.

rtl
    The reader failed: read_slang's Yosys was killed (-9) with no output,
    and the fallback read_verilog stops at ``rtl/tme_pkg.sv:143``. Not run
    again yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - routed_padding (whole run)
     - regfile_straps
     - dense_landings
   * - setup slack (ns)
     - 0.0216
     - 0.0460
     - 0.0498
   * - hold slack (ns)
     - 0.0119
     - 0.0091
     - 0.0050
   * - electrical
     - 11 of 13
     - 13 of 13
     - 13 of 13
   * - IR drop VDD / VSS (%)
     - 4.12 / 6.11
     - 2.10 / 4.25
     - 1.08 / 1.97
   * - power (mW)
     - 90.3
     - 90.3
     - 90.0

The last two layouts were signed off for slack, electrical, power and ir
only (``--only slack,electrical,power,ir``, 28 to 31 minutes each); no
whole run has been made on ``dense_landings`` yet, so its other checks,
drc and lvs among them, are not known. Its hold slack (+5.0 ps at the
fast corner, ``post_data[27]`` to ``u_post_in.skid_q[1][111]``) is the
smallest margin so far.

The RTL then changed (commit 9d3188f, packed arrays). The same flow on it
(``rtl_9d3188f``) routed with no marker, 82,485 cells and 13,811.6 um2,
and passed slack and electrical (setup +39.1 ps, hold +11.4 ps); its power
and IR were not run, and its landings are the same 588 for each net.
