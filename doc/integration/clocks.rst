.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 abbca85714f3), layout layout_2_3; build/tme/reports/clock_tree.rst and build/signoff/tme/report.json

.. list-table:: Insertion delay by sink group, layout ``layout_2_3``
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
     - 19,058
     - func, shift
     - slow
     - 253.6 to 291.7
     - 38.1
   * - ``core_clk``
     - registers
     - 19,058
     - func, shift
     - fast
     - 124.6 to 146.6
     - 22.0
   * - ``core_clk``
     - clock gates
     - 863
     - func, shift
     - slow
     - 122.7 to 214.9
     - 92.2
   * - ``core_clk``
     - clock gates
     - 863
     - func, shift
     - fast
     - 62.4 to 111.0
     - 48.6
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - slow
     - 265.6 to 270.5
     - 4.9
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - fast
     - 136.9 to 141.2
     - 4.3
   * - ``fab_clk``
     - registers
     - 557
     - func, shift
     - slow
     - 189.8 to 193.3
     - 3.5
   * - ``fab_clk``
     - registers
     - 557
     - func, shift
     - fast
     - 90.1 to 96.4
     - 6.3
   * - ``fab_clk``
     - clock gates
     - 1
     - func, shift
     - slow
     - 67.2 to 67.2
     - 0.0
   * - ``fab_clk``
     - clock gates
     - 1
     - func, shift
     - fast
     - 34.6 to 34.6
     - 0.0

.. list-table:: Skew between launch and capture, layout ``layout_2_3``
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
     - 211.8 to 291.7
     - 205.4
     - 123.5
   * - ``core_clk``
     - func, shift
     - fast
     - 124.6 to 171.9
     - 131.5
     - 67.8
   * - ``fab_clk``
     - func, shift
     - slow
     - 157.6 to 193.2
     - 199.1
     - 98.0
   * - ``fab_clk``
     - func, shift
     - fast
     - 90.0 to 111.2
     - 146.1
     - 53.3

.. list-table:: Mean clock arrival at the registers, the port budgets' reference, layout ``layout_2_3``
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
     - 246.2
     - 20.2
     - 55.6 (func), 500.0 (shift)
   * - ``core_clk``
     - func, shift
     - TT
     - 180.8
     - 14.3
     - 55.6 (func), 500.0 (shift)
   * - ``core_clk``
     - func, shift
     - FF
     - 144.6
     - 11.1
     - 55.6 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - SS
     - 175.5
     - 1.7
     - 125.0 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - TT
     - 127.3
     - 3.1
     - 125.0 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - FF
     - 100.1
     - 3.6
     - 125.0 (func), 500.0 (shift)
