.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 4d3091c336a3), layout layout_2_0b; build/tme/reports/clock_tree.rst and build/signoff/tme/report.json

.. list-table:: Insertion delay by sink group, layout ``layout_2_0b``
   :header-rows: 1

   * - Clock
     - Sinks
     - Clock pins
     - Mode
     - Corner
     - Insertion (ps)
     - Spread (ps)
   * - ``core_clk``
     - registers
     - 18,842
     - func, shift
     - slow
     - 256.5 to 302.5
     - 46.0
   * - ``core_clk``
     - registers
     - 18,842
     - func, shift
     - fast
     - 124.2 to 151.4
     - 27.2
   * - ``core_clk``
     - clock gates
     - 865
     - func, shift
     - slow
     - 147.6 to 202.8
     - 55.2
   * - ``core_clk``
     - clock gates
     - 865
     - func, shift
     - fast
     - 75.9 to 104.9
     - 29.0
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - slow
     - 265.6 to 299.0
     - 33.4
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - fast
     - 136.1 to 151.7
     - 15.6
   * - ``fab_clk``
     - registers
     - 557
     - func, shift
     - slow
     - 186.3 to 190.2
     - 3.9
   * - ``fab_clk``
     - registers
     - 557
     - func, shift
     - fast
     - 89.7 to 99.1
     - 9.4
   * - ``fab_clk``
     - clock gates
     - 1
     - func, shift
     - slow
     - 62.5 to 62.5
     - 0.0
   * - ``fab_clk``
     - clock gates
     - 1
     - func, shift
     - fast
     - 32.0 to 32.0
     - 0.0

.. list-table:: Skew between launch and capture, layout ``layout_2_0b``
   :header-rows: 1

   * - Clock
     - Mode
     - Corner
     - Earliest early to latest late arrival (ps)
     - Setup skew (ps)
     - Hold skew (ps)
   * - ``core_clk``
     - func, shift
     - slow
     - 212.0 to 302.5
     - 177.5
     - 94.3
   * - ``core_clk``
     - func, shift
     - fast
     - 124.2 to 179.5
     - 116.9
     - -54.9
   * - ``fab_clk``
     - func, shift
     - slow
     - 153.9 to 190.2
     - 200.4
     - 101.0
   * - ``fab_clk``
     - func, shift
     - fast
     - 89.7 to 113.9
     - 151.2
     - 58.8

.. list-table:: Mean clock arrival at the registers, the port budgets' reference, layout ``layout_2_0b``
   :header-rows: 1

   * - Clock
     - Mode
     - Corner
     - Mean arrival (ps)
     - Port register farthest from it (ps)
     - Limit (ps)
   * - ``core_clk``
     - func, shift
     - SS
     - 244.6
     - 15.8
     - 55.6 (func), 500.0 (shift)
   * - ``core_clk``
     - func, shift
     - TT
     - 179.9
     - 10.4
     - 55.6 (func), 500.0 (shift)
   * - ``core_clk``
     - func, shift
     - FF
     - 144.1
     - 8.4
     - 55.6 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - SS
     - 172.2
     - 3.0
     - 125.0 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - TT
     - 126.1
     - 5.5
     - 125.0 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - FF
     - 100.2
     - 6.3
     - 125.0 (func), 500.0 (shift)
