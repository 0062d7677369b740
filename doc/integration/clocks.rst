.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 fa3186b83cfb), layout layout_2_0c; build/tme/reports/clock_tree.rst and build/signoff/tme/report.json

.. list-table:: Insertion delay by sink group, layout ``layout_2_0c``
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
     - 18,832
     - func, shift
     - slow
     - 256.5 to 294.2
     - 37.7
   * - ``core_clk``
     - registers
     - 18,832
     - func, shift
     - fast
     - 121.7 to 147.0
     - 25.3
   * - ``core_clk``
     - clock gates
     - 863
     - func, shift
     - slow
     - 142.7 to 211.2
     - 68.5
   * - ``core_clk``
     - clock gates
     - 863
     - func, shift
     - fast
     - 71.8 to 108.8
     - 37.0
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - slow
     - 266.7 to 292.7
     - 26.0
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - fast
     - 134.5 to 150.3
     - 15.8
   * - ``fab_clk``
     - registers
     - 557
     - func, shift
     - slow
     - 185.7 to 189.2
     - 3.5
   * - ``fab_clk``
     - registers
     - 557
     - func, shift
     - fast
     - 90.4 to 97.9
     - 7.5
   * - ``fab_clk``
     - clock gates
     - 1
     - func, shift
     - slow
     - 62.2 to 62.2
     - 0.0
   * - ``fab_clk``
     - clock gates
     - 1
     - func, shift
     - fast
     - 32.1 to 32.1
     - 0.0

.. list-table:: Skew between launch and capture, layout ``layout_2_0c``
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
     - 212.0 to 294.2
     - 187.2
     - 113.2
   * - ``core_clk``
     - func, shift
     - fast
     - 121.7 to 175.3
     - 119.0
     - 61.8
   * - ``fab_clk``
     - func, shift
     - slow
     - 154.4 to 189.2
     - 199.5
     - 100.7
   * - ``fab_clk``
     - func, shift
     - fast
     - 90.4 to 112.0
     - 149.8
     - 57.5

.. list-table:: Mean clock arrival at the registers, the port budgets' reference, layout ``layout_2_0c``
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
     - 245.0
     - 21.0
     - 55.6 (func), 500.0 (shift)
   * - ``core_clk``
     - func, shift
     - TT
     - 179.8
     - 15.8
     - 55.6 (func), 500.0 (shift)
   * - ``core_clk``
     - func, shift
     - FF
     - 143.7
     - 13.1
     - 55.6 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - SS
     - 171.9
     - 2.5
     - 125.0 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - TT
     - 125.8
     - 4.2
     - 125.0 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - FF
     - 99.9
     - 5.0
     - 125.0 (func), 500.0 (shift)
