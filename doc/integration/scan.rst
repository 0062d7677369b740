.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 47e4c67a8b13), layout layout_2_0

.. list-table:: Scan chains of layout ``layout_2_0``
   :header-rows: 1

   * - Clock
     - Chains
     - Flops per chain
     - scan_out against scan_in
   * - ``core_clk``
     - 0, 7, 15
     - 818
     - true
   * - ``core_clk``
     - 1 to 6, 8 to 14, 16 to 22
     - 819
     - inverted
   * - ``fab_clk``
     - 23
     - 557
     - inverted
   * - all
     - 24 chains
     - 19,391 of 19,391 scan flops
     -
