.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 d35e93a7f260), layout layout_2_0d; build/signoff/tme/report.json

.. list-table:: Power of layout ``layout_2_0d`` on test=workload, mode func, corner TT
   :header-rows: 1
   :widths: 25 75

   * - Group
     - Power (mW)
   * - all
     - 83.91
   * - clock network
     - 9.13
   * - registers
     - 11.82
   * - logic
     - 4.14
   * - macros
     - 58.81, of which 16.0 assumed: 5 x 2 mW (``fakeram_256x128``), 6 x 1 mW (``fakeregfile_128x64``)

.. list-table:: Static IR drop of layout ``layout_2_0d``, ideal supplies at the landings
   :header-rows: 1

   * - Rail
     - Drop (%)
     - Drop (mV)
     - Worst at
     - Landings fed
     - Limit (%)
     - Left for the top (%)
   * - VDD
     - 0.95
     - 6.68
     - ``clkbuf_macro_16`` at (216, 34.29) um
     - 704
     - 2
     - 1.05
   * - VSS
     - 1.37
     - 9.59
     - ``clkbuf_0__020707_`` at (59.994, 73.98) um
     - 602
     - 2
     - 0.63
