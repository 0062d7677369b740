.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 47e4c67a8b13), layout layout_2_0; build/signoff/tme/report.json

.. list-table:: Power of layout ``layout_2_0`` on test=workload, mode func, corner TT
   :header-rows: 1
   :widths: 25 75

   * - Group
     - Power (mW)
   * - all
     - 83.52
   * - clock network
     - 8.91
   * - registers
     - 12.00
   * - logic
     - 3.82
   * - macros
     - 58.79, of which 16.0 assumed: 5 x 2 mW (``fakeram_256x128``), 6 x 1 mW (``fakeregfile_128x64``)

.. list-table:: Static IR drop of layout ``layout_2_0``, ideal supplies at the landings
   :header-rows: 1

   * - Rail
     - Drop (%)
     - Drop (mV)
     - Worst at
     - Landings fed
     - Limit (%)
     - Left for the top (%)
   * - VDD
     - 1.06
     - 7.41
     - ``output9729`` at (222.777, 40.77) um
     - 691
     - 2
     - 0.94
   * - VSS
     - 1.30
     - 9.09
     - ``u_stage.u_ps_3.u_mem`` at (218.83, 18.72) um
     - 586
     - 2
     - 0.70
