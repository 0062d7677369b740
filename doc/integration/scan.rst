.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 abbca85714f3), layout layout_2_3

.. list-table:: Scan chains of layout ``layout_2_3``
   :header-rows: 1

   * - Clock
     - Chains
     - Flops per chain
     - scan_out against scan_in
   * - ``core_clk``
     - 0, 2, 5, 7, 10, 12, 15, 17, 20
     - 828
     - true
   * - ``core_clk``
     - 1, 3 to 4, 6, 8 to 9, 11, 13 to 14, 16, 18 to 19, 21 to 22
     - 829
     - inverted
   * - ``fab_clk``
     - 23
     - 557
     - inverted
   * - all
     - 24 chains
     - 19,615 of 19,615 scan flops
     -
