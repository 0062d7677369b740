.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 cead33ab368d), layout fifth_signoff; build/signoff/tme/report.json

.. list-table:: Power of layout ``fifth_signoff`` on test=workload, mode func, corner TT
   :header-rows: 1
   :widths: 25 75

   * - Group
     - Power (mW)
   * - all
     - 83.18
   * - clock network
     - 8.65
   * - registers
     - 11.63
   * - logic
     - 4.10
   * - macros
     - 58.81, of which 16.0 assumed: 5 x 2 mW (``fakeram_256x128``), 6 x 1 mW (``fakeregfile_128x64``)

.. list-table:: Static IR drop of layout ``fifth_signoff``, ideal supplies at the landings
   :header-rows: 1

   * - Rail
     - Drop (%)
     - Drop (mV)
     - Worst at
     - Landings fed
     - Limit (%)
     - Left for the top (%)
   * - VDD
     - 1.20
     - 8.37
     - ``clkbuf_leaf_16_core_clk`` at (59.886, 62.37) um
     - 687
     - 2
     - 0.80
   * - VSS
     - 1.24
     - 8.71
     - ``clkbuf_macro_10`` at (182.196, 34.02) um
     - 586
     - 2
     - 0.76
