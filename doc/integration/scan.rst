.. Written by scripts/integration_tables.py from build/eco_1_2b/final.def (sha256 a28423aedcd7), layout eco12b_closed

.. list-table:: Scan chains of layout ``eco12b_closed``
   :header-rows: 1

   * - Clock
     - Chains
     - Flops per chain
     - scan_out against scan_in
   * - ``core_clk``
     - 0 to 18
     - 815
     - inverted
   * - ``core_clk``
     - 19 to 22
     - 814
     - true
   * - ``fab_clk``
     - 23
     - 557
     - inverted
   * - all
     - 24 chains
     - 19,298 of 19,298 scan flops
     -
