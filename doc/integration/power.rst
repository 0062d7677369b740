.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 fa3186b83cfb), layout layout_2_0c; build/signoff/tme/report.json

.. list-table:: Power of layout ``layout_2_0c`` on test=workload, mode func, corner TT
   :header-rows: 1
   :widths: 25 75

   * - Group
     - Power (mW)
   * - all
     - 83.50
   * - clock network
     - 8.78
   * - registers
     - 11.78
   * - logic
     - 4.12
   * - macros
     - 58.81, of which 16.0 assumed: 5 x 2 mW (``fakeram_256x128``), 6 x 1 mW (``fakeregfile_128x64``)

.. list-table:: Static IR drop of layout ``layout_2_0c``, ideal supplies at the landings
   :header-rows: 1

   * - Rail
     - Drop (%)
     - Drop (mV)
     - Worst at
     - Landings fed
     - Limit (%)
     - Left for the top (%)
   * - VDD
     - 1.21
     - 8.49
     - ``clkbuf_leaf_2_core_clk`` at (59.67, 81.81) um
     - 704
     - 2
     - 0.79
   * - VSS
     - 1.76
     - 12.30
     - ``clkbuf_macro_5`` at (216, 137.7) um
     - 602
     - 2
     - 0.24
