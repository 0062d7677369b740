.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 b124adcbdd0b), layout layout_2_1b

.. list-table:: Scan chains of layout ``layout_2_1b``
   :header-rows: 1

   * - Clock
     - Chains
     - Flops per chain
     - scan_out against scan_in
   * - ``core_clk``
     - 0 to 3, 5 to 8, 10 to 12, 14 to 17, 19 to 21
     - 828
     - true
   * - ``core_clk``
     - 4, 9, 13, 18, 22
     - 829
     - inverted
   * - ``fab_clk``
     - 23
     - 557
     - inverted
   * - all
     - 24 chains
     - 19,606 of 19,606 scan flops
     -
