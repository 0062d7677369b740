.. Written by scripts/integration_tables.py from build/tme/final.def (sha256 d35e93a7f260), layout layout_2_0d; build/tme/reports/clock_tree.rst and build/signoff/tme/report.json

.. list-table:: Insertion delay by sink group, layout ``layout_2_0d``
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
     - 253.8 to 293.6
     - 39.8
   * - ``core_clk``
     - registers
     - 18,832
     - func, shift
     - fast
     - 120.9 to 148.8
     - 27.9
   * - ``core_clk``
     - clock gates
     - 863
     - func, shift
     - slow
     - 127.4 to 208.3
     - 80.9
   * - ``core_clk``
     - clock gates
     - 863
     - func, shift
     - fast
     - 67.5 to 106.0
     - 38.5
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - slow
     - 268.4 to 288.4
     - 20.0
   * - ``core_clk``
     - macros
     - 17
     - func, shift
     - fast
     - 138.9 to 146.5
     - 7.6
   * - ``fab_clk``
     - registers
     - 557
     - func, shift
     - slow
     - 191.0 to 195.4
     - 4.4
   * - ``fab_clk``
     - registers
     - 557
     - func, shift
     - fast
     - 91.8 to 102.1
     - 10.3
   * - ``fab_clk``
     - clock gates
     - 1
     - func, shift
     - slow
     - 63.1 to 63.1
     - 0.0
   * - ``fab_clk``
     - clock gates
     - 1
     - func, shift
     - fast
     - 31.8 to 31.8
     - 0.0

.. list-table:: Skew between launch and capture, layout ``layout_2_0d``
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
     - 209.5 to 293.6
     - 176.9
     - 95.6
   * - ``core_clk``
     - func, shift
     - fast
     - 120.9 to 174.8
     - 114.4
     - -50.3
   * - ``fab_clk``
     - func, shift
     - slow
     - 158.7 to 195.4
     - 206.5
     - 106.4
   * - ``fab_clk``
     - func, shift
     - fast
     - 91.8 to 116.9
     - 152.9
     - 60.1

.. list-table:: Mean clock arrival at the registers, the port budgets' reference, layout ``layout_2_0d``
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
     - 242.1
     - 19.5
     - 55.6 (func), 500.0 (shift)
   * - ``core_clk``
     - func, shift
     - TT
     - 178.5
     - 12.9
     - 55.6 (func), 500.0 (shift)
   * - ``core_clk``
     - func, shift
     - FF
     - 143.3
     - 11.9
     - 55.6 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - SS
     - 177.4
     - 4.0
     - 125.0 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - TT
     - 129.3
     - 6.1
     - 125.0 (func), 500.0 (shift)
   * - ``fab_clk``
     - func, shift
     - FF
     - 102.1
     - 7.3
     - 125.0 (func), 500.0 (shift)
