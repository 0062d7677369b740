.. Written by scripts/integration_tables.py from build/eco_1_2b/final.def (sha256 a28423aedcd7), layout eco12b_closed; build/signoff/tme-eco-1-2/report.json

.. list-table:: Power of layout ``eco12b_closed`` on test=workload, mode func, corner TT
   :header-rows: 1
   :widths: 25 75

   * - Group
     - Power (mW)
   * - all
     - 83.78
   * - clock network
     - 8.93
   * - registers
     - 11.76
   * - logic
     - 4.28
   * - macros
     - 58.81, of which 16.0 assumed: 5 x 2 mW (``fakeram_256x128``), 6 x 1 mW (``fakeregfile_128x64``)

.. list-table:: Static IR drop of layout ``eco12b_closed``, ideal supplies at the landings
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
