.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 abbca85714f3), layout layout_2_3; build/signoff/tme/report.json

.. list-table:: Power of layout ``layout_2_3`` on test=workload, mode func, corner TT
   :header-rows: 1
   :widths: 25 75

   * - Group
     - Power (mW)
   * - all
     - 84.17
   * - clock network
     - 8.56
   * - registers
     - 12.07
   * - logic
     - 4.72
   * - macros
     - 58.82, of which 16.0 assumed: 5 x 2 mW (``fakeram_256x128``), 6 x 1 mW (``fakeregfile_128x64``)

.. list-table:: Static IR drop of layout ``layout_2_3``, ideal supplies at the landings
   :header-rows: 1

   * - Rail
     - Drop (%)
     - Drop (mV)
     - Worst at
     - Landings fed
     - Limit (%)
     - Left for the top (%)
   * - VDD
     - 1.13
     - 7.93
     - ``clkbuf_macro_14`` at (219.348, 34.29) um
     - 731
     - 2
     - 0.87
   * - VSS
     - 1.19
     - 8.33
     - ``u_stage.u_ps_3.u_mem`` at (230.494, 18.72) um
     - 628
     - 2
     - 0.81
