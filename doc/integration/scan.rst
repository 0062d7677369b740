.. Written by scripts/integration_tables.py from build/eco/final.def (sha256 c7d5c7d8b007), layout eco_queue_hold

.. list-table:: Scan chains of layout ``eco_queue_hold``
   :header-rows: 1

   * - Clock
     - Chains
     - Flops per chain
     - scan_out against scan_in
   * - ``core_clk``
     - 0, 7, 15
     - 813
     - inverted
   * - ``core_clk``
     - 1 to 6, 8 to 14, 16 to 22
     - 814
     - true
   * - ``fab_clk``
     - 23
     - 557
     - inverted
   * - all
     - 24 chains
     - 19,276 of 19,276 scan flops
     -
