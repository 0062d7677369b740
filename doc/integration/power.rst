.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 82893730dc8e), layout margin_x_hold; build/signoff/tme/report.json

.. list-table:: Power of layout ``margin_x_hold`` on test=workload, mode func, corner TT
   :header-rows: 1
   :widths: 25 75

   * - Group
     - Power (mW)
   * - all
     - 83.26
   * - clock network
     - 8.69
   * - registers
     - 11.71
   * - logic
     - 4.05
   * - macros
     - 58.81, of which 16.0 assumed: 5 x 2 mW (``fakeram_256x128``), 6 x 1 mW (``fakeregfile_128x64``)

.. list-table:: Static IR drop of layout ``margin_x_hold``, ideal supplies at the landings
   :header-rows: 1

   * - Rail
     - Drop (%)
     - Drop (mV)
     - Worst at
     - Landings fed
     - Limit (%)
     - Left for the top (%)
   * - VDD
     - 1.07
     - 7.52
     - ``output11093`` at (222.507, 40.23) um
     - 687
     - 2
     - 0.93
   * - VSS
     - 1.23
     - 8.62
     - ``clkbuf_macro_10`` at (181.764, 34.02) um
     - 586
     - 2
     - 0.77
