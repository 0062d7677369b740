.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 4d3091c336a3), layout layout_2_0b

.. list-table:: Scan chains of layout ``layout_2_0b``
   :header-rows: 1

   * - Clock
     - Chains
     - Flops per chain
     - scan_out against scan_in
   * - ``core_clk``
     - 0 to 3, 5 to 8, 10 to 12, 14 to 17, 19 to 21
     - 819
     - inverted
   * - ``core_clk``
     - 4, 9, 13, 18, 22
     - 820
     - true
   * - ``fab_clk``
     - 23
     - 557
     - inverted
   * - all
     - 24 chains
     - 19,399 of 19,399 scan flops
     -
