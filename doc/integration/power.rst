.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 4b6ef3446197), layout layout_2_2b; build/signoff/tme/report.json

.. list-table:: Power of layout ``layout_2_2b`` on test=workload, mode func, corner TT
   :header-rows: 1
   :widths: 25 75

   * - Group
     - Power (mW)
   * - all
     - 84.15
   * - clock network
     - 8.72
   * - registers
     - 12.09
   * - logic
     - 4.51
   * - macros
     - 58.84, of which 16.0 assumed: 5 x 2 mW (``fakeram_256x128``), 6 x 1 mW (``fakeregfile_128x64``)

.. list-table:: Static IR drop of layout ``layout_2_2b``, ideal supplies at the landings
   :header-rows: 1

   * - Rail
     - Drop (%)
     - Drop (mV)
     - Worst at
     - Landings fed
     - Limit (%)
     - Left for the top (%)
   * - VDD
     - 1.09
     - 7.66
     - ``clkbuf_macro_14`` at (219.348, 34.29) um
     - 731
     - 2
     - 0.91
   * - VSS
     - 1.19
     - 8.33
     - ``u_stage.u_ps_3.u_mem`` at (230.494, 18.72) um
     - 628
     - 2
     - 0.81
