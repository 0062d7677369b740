.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 4d3091c336a3), layout layout_2_0b; build/signoff/tme/report.json

.. list-table:: Power of layout ``layout_2_0b`` on test=workload, mode func, corner TT
   :header-rows: 1
   :widths: 25 75

   * - Group
     - Power (mW)
   * - all
     - 83.26
   * - clock network
     - 8.61
   * - registers
     - 11.84
   * - logic
     - 4.00
   * - macros
     - 58.82, of which 16.0 assumed: 5 x 2 mW (``fakeram_256x128``), 6 x 1 mW (``fakeregfile_128x64``)

.. list-table:: Static IR drop of layout ``layout_2_0b``, ideal supplies at the landings
   :header-rows: 1

   * - Rail
     - Drop (%)
     - Drop (mV)
     - Worst at
     - Landings fed
     - Limit (%)
     - Left for the top (%)
   * - VDD
     - 1.11
     - 7.80
     - ``clkbuf_2_0__f_core_clk`` at (59.292, 76.95) um
     - 704
     - 2
     - 0.89
   * - VSS
     - 1.90
     - 13.30
     - ``clkbuf_macro_5`` at (216, 137.7) um
     - 602
     - 2
     - 0.10
