.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 d35e93a7f260), layout layout_2_0d

.. list-table:: Scan chains of layout ``layout_2_0d``
   :header-rows: 1

   * - Clock
     - Chains
     - Flops per chain
     - scan_out against scan_in
   * - ``core_clk``
     - 0, 4, 9, 13, 18
     - 818
     - true
   * - ``core_clk``
     - 1 to 3, 5 to 8, 10 to 12, 14 to 17, 19 to 22
     - 819
     - inverted
   * - ``fab_clk``
     - 23
     - 557
     - inverted
   * - all
     - 24 chains
     - 19,389 of 19,389 scan flops
     -
