Own checks and views on the ECO folder
======================================

The ECO targets of ``tools/eco_checks.mk`` were run on a stand-in of
``build/eco`` made of copies of the release outputs (``final.def``,
``final.gds``, ``10_eco.odb``, ``9_route.odb`` and ``1_synth.v`` of layout
``margin_x_hold``), with the stitch stage's chain report of the release
beside them. Every result of the stand-in must therefore equal the
release's wherever both are made from the same inputs. Each target ran once from an empty report and view folder, one
after the other, with ``make eco_views`` at 4 threads beside them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Threads
     - Time
     - Result
   * - ``make eco_scan_chains``
     - 1
     - 26 s
     - 24 chains, 19,276 of 19,276 scan flops; the report is byte-identical
       to the release's ``5_scan_chains.txt``
   * - ``make eco_final_checks``
     - 1
     - 105 s
     - reserved M7 tracks, padding, SLVT, clock trunks and
       ``check_floorplan`` pass (utilization 52.0% at the floorplan, 57.0%
       routed)
   * - ``make eco_skew``
     - 4
     - 35 s
     - func and shift at slow and fast pass, on the tool's extraction
   * - ``make eco_scan_links``
     - 4
     - 21 s
     - worst scan input hold slack 17.3 ps, 966 hold buffers on 955 links
   * - ``make eco_instances``
     - 1
     - 8 s
     - the release's counts (71,876 standard cells, 2,288 hold buffers)
   * - ``make eco_power_sources``
     - 1
     - 1 s
     - 687 VDD and 586 VSS landings; the file written equals
       ``signoff/tme.toml``
   * - ``make eco_netsim``
     - 3
     - 37 s
     - 24 of 24 chains shift, both reset runs pass
   * - ``make eco_picture``
     - 1
     - 26 s
     - routed and unit pictures
   * - ``make eco_views``
     - 4
     - 379 s
     - abstract check and the models' comparison pass; the LEF and the three
       Liberty models equal ``views/``, and the netlists, SPEF and SDC equal
       those of ``build/tme/views``
   * - ``make cases``
     - 1
     - 70 s
     - 0 misses, the chain report's passing and cut cases included

The chain report and the models' comparison gave::

    PASS scan_chain_report build/eco/final.def: 24 chains, 19276 of 19276 scan flops, written to build/eco/reports/5_scan_chains.txt
    eco: build/eco/reports/5_scan_chains.txt is the same as build/tme/reports/5_scan_chains.txt
    late: 1092 arcs, largest difference +1.37 ps at ahb_hrdata[24] (fab_clk, rise)
    PASS compare_liberty build/eco/views/tme_ss.lib

A second ``make eco_views`` kept every view (``inputs unchanged``) and ran
the checks again in 54 s.

No stage rule
-------------

For each ECO target, ``make -n -d`` lists the targets that make considers.
None of them is a layout stage or a file of ``build/tme`` (9 to 43 targets
a command). The netlist simulations run in a make that reads only
``tools/tools.mk`` and ``tools/netsim.mk``. No file under ``build/tme``
changed during the runs.

Failures
--------

Each target stops when a file that it reads is missing::

    eco: build/faults/none/final.def is missing, so eco_final_checks can't run
    eco: signoff/tme_eco.toml is missing, so eco_power_sources can't run

``tests/faults/scan_chain_cut.py`` cut the scan input of
``u_match.u_ptab.order_q[63]``, flop 407 of 813 on the chain of
``scan_in[0]``, from a copy of the final DEF. ``make eco_netsim`` on that
copy stopped at the chain report, which wrote no report::

    FAIL chain 0 is broken after 406 flops: u_match.u_ptab.order_q\[121\]$_DFFE_PP_ reaches no scan input or scan_out
    FAIL scan_chain_report build/faults/eco_cut/final.def: no report written

``make eco_skew`` with an empty SS SPEF and a cut FF SPEF in place of the
sign-off's failed at every mode and corner (STA-1670).

Not checked
-----------

* No ECO sign-off has run, so ``make eco_skew`` took the tool's extraction.
  Its SPEF branch was run once on the views' SPEF, which gave the same
  figures. The release's clock figures are on sign-off's SPEF and differ by
  up to 1.8 ps (``fab_clk`` registers at slow: 179.5 to 186.3 ps here,
  181.3 to 187.6 ps in the release).
* ``signoff/tme_eco.toml`` does not exist yet, so the IR sources were
  written into a copy of ``signoff/tme.toml``.
* The placed and congestion pictures need a placed DEF and a global route,
  which the ECO folder does not hold.
* ``check_floorplan`` reads the routed DEF, so its utilization bound (at
  most 58%) counts the tree, hold and repair buffers too.
