Clock gating in synthesis
=========================

Runs ``place_before_gating`` and ``gating_16_place`` (``runs.csv``), and three
synthesis trials on the same RTL.

Synthesis now infers the kit's clock gate (``ICGx1_ASAP7_75t_R``) for each
enable group. We tried three least group sizes and kept 16:

.. list-table::
   :header-rows: 1

   * - ``-min_bits``
     - gates
     - gated bits
     - cells
     - area (um2)
   * - 4
     - 2670
     - 14651
     - 64874
     - 20775.0
   * - 8
     - 1689
     - 12934
     - 63506
     - 20424.1
   * - 16
     - 870
     - 12849
     - 64410
     - 20373.1

From 8 to 16 the gated bits fall by 85 while the gates halve, and area falls
too, so 16 gives the fewest trunk ends at the least area. The gates' test
enables come out of synthesis tied low; the scan swap stage moves all of them
to ``scan_en`` (870 moved, the tie cells removed), and the stitch stage's
case-port repair then buffers ``scan_en`` over them.

.. list-table::
   :header-rows: 1

   * - Figure (placed, slow corner)
     - without gates
     - with gates
   * - standard cells
     - 85044
     - 70808
   * - cell area (um2)
     - 13715.3
     - 12424.5
   * - core_clk WNS (ps)
     - +56.5
     - +52.1
   * - fab_clk WNS (ps)
     - +655.4
     - +585.3

Placed timing stays above the stage target (-56 ps on core_clk, -125 ps on
fab_clk). The synthesis trials were run by hand from copies of
``tools/synth.tcl`` with only ``-min_bits`` changed.
